===================================
R009 Second late change (ECO 2)
===================================

1. Purpose
==========

HOLD_THRESHOLD is added in LOOP_CONTROL[21:12], and an allocation's
frequency-loop integrator holds for a slot whose CORRELATION is below it
(plan section 12.2). The change is made by the scripted stage
flow/eco_hold.tcl on the database that carries the first change, with the
RTL, model and test changes as patches in eco/eco2.

2. What was done
================

No tool computes a functional patch, so the stage writes it on the routed
database and finds every object by name. Ten threshold flops (the flow's
scan flop, named as synthesis names the field) take their clock from the
two leaf nets of the LOOP_CONTROL clock gate, which then drive 8 and 7
sinks, their reset from the register reset net and their data from the
write path's byte merge. They are stitched into chain 15 on axil_clk next
to the nearest flop, which grows from 1,388 to 1,398 flops. Two patch
cones, which synthesis maps alone from eco/eco2/cones.sv under a 1.5 ns
budget, give the threshold's write and read paths (36 cells) and the
comparator with the 16-bit hold multiplexer ahead of finish_frequency (52
cells). The comparator reads CORRELATION from the CORDIC magnitude rather
than from the correlation flops, whose enable arrives too late for the
hold (the first attempt missed setup by 2.1 ns there); both are proved
equal. The new cells are placed by their loads with every start cell
locked, routed with the touched nets, and repaired on the change's nets
alone. A threshold flop drove 305 fF against 300 fF after the first
attempt, so the repair now keeps a 10% margin (4 buffers).

The figures of the change are given in the following table (sign-off's
frozen comparison against the database of the first change).

=============================== ==========
Figure                          ECO 2
=============================== ==========
Cells added                     104
Cells removed                   0
Cells resized                   0
Cells moved                     0
New clock sinks (excepted)      10
Chain 15 length                 1,398
Router DRC violations           0
=============================== ==========

The worst paths through the change, from the stage's own extraction, are
listed below.

================ ============================================ ==========
Check            Path                                         Slack
================ ============================================ ==========
Setup, slow      ki_shift[3] to finish_frequency[2]           +0.295 ns
Setup, slow      threshold to finish_frequency                +0.548 ns
Setup, slow      read_address[4] to s_axil_rdata[12]          +1.475 ns
Hold, fast       hold_threshold[3] to hold_threshold[1] (scan) +0.180 ns
================ ============================================ ==========

3. Result
=========

On the rebuilt database the sign-off command passed electrical (19 of
19), slack (42 of 42, setup +0.178 ns slow, hold +0.070 ns fast), frozen
(6 of 6, with the ten new sinks excepted), routing, antenna, structure,
crossings, placement, clocks, sdc, constrained, exceptions, coverage,
mutants and equiv. The route check passed 22 of 22 rules, the supply
wires equal the start's, and the own equivalence proofs passed (the
changed RTL against its synthesis, and that against the layout with clock
gates taken as enables, because the new synthesis groups the gates
anew). The scan-shift check passed through all 16 chains.

The whole sign-off run of this revision in the clean run R011 gave
SIGNOFF PASS with 29 checks passed, with setup +0.178 ns at the slow corner
and hold +0.070 ns at the fast corner. Its mutants caught 28 of 30, with
the same survivors as the draw on the first change's RTL (plan section 13).

The bench first held 17 runs, over the sign-off's limit of 12, so the
changed testbench plays several cases in one run from both resets, and
the five hold cases are paired with base cases. The hold's qualification
by s > 0 cannot be seen at the ports, because the estimator already sets
F to 0 at slot 0; a test with the stored F routed to the multiplexer
shows that the run would catch it. A correlation one below the threshold
is tested in the model's tests only. The NCO phase that the held F drives
is not visible at the ports, and rests on the RTL review of the
multiplexer's place and on the equivalence proofs.
