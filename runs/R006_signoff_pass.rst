==============================
R006 Whole sign-off run passes
==============================

1. Purpose
==========

The second whole run of the sign-off command judged the same layout as
R005, rebuilt from the frozen outline (the rebuilt final DEF is identical
to R004's), after the constant read response and the relation of the two
clocks were declared (6658085). It ran with --record, so it also wrote
runs/signoff.csv, the record that later runs are held to.

2. Result
=========

The verdict was SIGNOFF PASS with 29 checks passed, none failed, and
frozen, rebuilt, levels, faults and record not applicable (record is
written, not judged, by this run). It took 25 minutes on eight cores.

::

    PASS  structure    7 of 7 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 193 s
    SIGNOFF PASS npusch_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures did not move from R005: setup slack +0.178 ns at the slow
corner, hold slack +0.071 ns at the fast corner, 68.8 mW in the workload,
192,886 drain cycles.

3. What stays open
==================

The project's own clock-tree check still fails on the OCV share of the clk
skew at the slow corner (0.150 ns against the plan's 0.1 ns; the total skew
of 0.486 ns is within the 0.6 ns limit), so the design is not signed off as
a whole. The kit's extra DRC rules and the density rules were not run.
