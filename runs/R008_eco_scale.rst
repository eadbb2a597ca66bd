================================
R008 First late change (ECO 1)
================================

1. Purpose
==========

The extrinsic scaling of the SISO changes from sat(sra(3 e, 2), 127) to
sat(sra(11 e + 8, 4), 127) (plan section 12.1). The change is made by the
scripted stage flow/eco_scale.tcl on the routed base database, with the
RTL, model and test changes as patches in eco/eco1 that make applies to a
copy of the tree in build/eco1/src.

2. What was done
================

The stage finds the cells of each SISO's extrinsic_scale instance by name
(one at SISO_COUNT = 1), traces the cone's 14 input bits back to the
lambda_extrinsic register and identifies its 7 output nets by evaluating
the old cone on all 16,384 inputs. It checks that the new cone, which
synthesis maps from the changed module alone, computes the new formula on
all inputs, removes the 61 old cells (60 of the cone and one repair
inverter inside it), inserts the 95 new ones around the old centroid and
legalizes them with every other cell locked. The new cone reads six of the
extrinsic bits more often than the old one, which put their flops at a
fanout of up to 11 against the limit of 8, so the new cone's loads of each
such net move behind a buffer of their own (6 buffers). The touched nets
are routed incrementally, and the stage checks the slew, capacitance and
fanout of every net of the change at both corners before it saves. No
timing repair was needed.

The figures of the change are given in the following table (sign-off's
frozen comparison against the base).

=============================== ==========
Figure                          ECO 1
=============================== ==========
Cells added                     101
Cells removed                   61
Cells resized                   0
Cells moved                     0
Nets rerouted                   178
Router DRC violations           0
=============================== ==========

The worst paths through the cone, from the stage's own extraction, are
listed below.

================ =========================================== ==========
Check            Path                                        Slack
================ =========================================== ==========
Setup, slow      lambda_extrinsic[2] to extrinsic[1], before +4.415 ns
Setup, slow      lambda_extrinsic[2] to extrinsic[4], after  +2.413 ns
Hold, fast       lambda_extrinsic[13] to extrinsic[6], before +0.360 ns
Hold, fast       through the cone, after                     +0.398 ns
================ =========================================== ==========

3. Result
=========

On the rebuilt database the sign-off command passed electrical (19 of
19), slack (42 of 42, setup +0.178 ns slow, hold +0.071 ns fast),
frozen (5 of 5), routing, antenna, equiv (6 of 6) and rtl (7 of 7; 648
of 69,100 compare points, all in the channel estimator, rest on random
cycles). The route check passed 22 of 22 rules, and the supply wires of
VDD and VSS equal the start's. The bench passed 12 of 12 runs on the
changed RTL, the unit bench of the scaler compares all 16,384 inputs with
the formula, and the own checks passed on the database (scan shift, both
four-state runs, clock gating at 98.5%, idle power at 10.7%, equivalence
of the changed RTL with its synthesis and of that with the layout).

The first stage left the six fanout violations, which only the sign-off
command's electrical check showed; the buffers above were added for them.

The whole sign-off run of this revision in the clean run R011 gave SIGNOFF
PASS with 29 checks passed. Its mutants caught 28 of 30. The new survivor,
number 17, holds bit 9 of the shifted value at 1 in the comparison against
-127, which changes the output only for extrinsics of about -746 to -930,
a range that the top-level bench does not reach. The scaler's unit bench
catches it: with the mutated comparison it fails 183 of the 16,384 inputs.
