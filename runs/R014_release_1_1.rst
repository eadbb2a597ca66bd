=====================================
R014 Clean run of release 1.1
=====================================

1. Purpose
==========

make -j 2 signoff SIGNOFF_FLAGS=--record was run on a clone of commit
bc791df with an empty build folder, beside the locked folder so that the
lock check is judged. It builds the 1.1 base and both late changes to GDS,
runs every own check on each database and the sign-off command whole on
each configuration.

2. Earlier attempts
===================

Three clean runs before this one were stopped. The first sign-off run of
the base stopped in the rtl check on stores that read as memories with a
write port per gated clock, fixed by packed arrays (R012). The second was
stopped because the flow's route check read +0.002 ns of setup, fixed by
a repair margin of 0.1 ns on extracted wires (bc791df). In the third the
sign-off run of the base was stopped by the kernel for want of memory,
while two kit DRC runs and a tiled DRC trial shared the machine:

::

    Out of memory: Killed process 19186 (python3) total-vm:17433824kB, anon-rss:12186384kB

This run had the machine to itself.

3. Result
=========

The base gave SIGNOFF PASS with 29 checks passed (lock included) and
runs/signoff.csv was recorded:

::

    SIGNOFF PASS npusch_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of the base passed except the clock-tree check, which
fails on the clk tree at the slow corner:

::

    FAIL  slow   clk leaf spread   0.302 ns, limit 0.250 ns, registers from 2.321 to 2.623 ns
    PASS  slow   clk ocv           0.177 ns, limit 0.200 ns
    FAIL  slow   clk skew          0.613 ns, limit 0.600 ns, 0.436 ns nominal

The figures of the base are compared with 1.0 (R011) in the following
table.

=================================== ============ ============
Figure                              1.0          1.1
=================================== ============ ============
Power of the workload (mW)          68.84        26.46
Idle standard-cell power (mW)       5.93 (10.7%) 1.96 (8.6%)
Load standard-cell power (mW)       55.13        22.73
Setup, func, slow (ns)              +0.178       +0.186
Hold, func, fast (ns)               +0.071       +0.078
Setup, shift, slow (ns)             +20.106      +22.903
IR drop, VDD (%)                    0.13         0.06
clk insertion, slow (ns)            2.348        2.754
clk leaf spread, slow (ns)          0.203        0.302
clk skew with OCV, slow (ns)        0.486        0.613
Flops behind gates                  98.5%        99.9%
Mutants caught, all and control     29/30, 19/20 93.3%, 90%
Placed cells                        152,776      153,168
Drain (cycles)                      192,886      192,886
=================================== ============ ============

4. Clock tree
=============

The late sinks sit behind two gates, the unit's root gate and a gate of
1.1 below it, and the tree builder balances gated branches against free
ones only coarsely. Four changes were tried on the same base, each through
routing, and each moved the latest sink without bringing the skew within
0.6 ns: a tree skew bound of 0.2 ns (leaf spread 0.409 ns, skew 0.602 ns,
latest the SRAM wrappers' read data), gate cloning in the tree builder (no
change), no synthesis gates behind instantiated ones (insertion 3.17 ns)
and the combiner's stage gates removed (skew 0.645 ns, latest alpha_lifo).
None was kept. The cause is the depth of the gated branches, so the next
step is a designed placement of the nested gates at their sink clusters.

5. Late changes and what was not finished
=========================================

The bench runs of both late changes failed, so make skipped their own
checks (floorplan, clock tree, A_DOUT load, scan shift, unknowns, gating,
idle power, equivalence):

::

    stores_combiner: commit 0ecfbd7 (release 1.0) is not in /work/release11/build/eco1/src
    FAIL at 29269.0 ns: gated clock runs in scan shift

The store benches take release 1.0 from git, which the changed copies do
not carry, and they hold the base's units to 1.0, whose function a late
change alters on purpose; the copies now skip them. The second change's
bench patch named the register file's ports as in 1.0 and left scan_en
open; it now connects it. With both fixes (518797b) eco2_tests passes.
The sign-off runs of npusch_rx-eco1 and npusch_rx-eco2 were still running
when this record was written, the release bars were not applied, and the
kit DRC with every rule was not run on the 1.1 GDS of either stepping.
