======================================
R015 Clock trim of the routed clk tree
======================================

1. Purpose
==========

In the clean run of release 1.1 (R014) the own clock-tree check failed on
clk at the slow corner: skew with OCV 0.613 ns against 0.6 ns, and leaf
spread 0.302 ns against the plan's share of 0.25 ns. This run finds the
cause and closes both figures on the same placement.

Every trial below started from the placed database of R014 (commit
bc791df, stages up to detail_place copied, so that each trial redid only
the stages from the clock tree on), at 4 threads, and was judged with
make route check_clock_tree on the extracted design.

2. Where the spread comes from
==============================

Register and macro clock pins of clk in R014, slow corner, by the number
of clock gates between the sink and the clock port (nominal arrivals, ns):

=========== ====== ======= ======= =======
Gates       Sinks  Minimum Median  Maximum
=========== ====== ======= ======= =======
0           38     2.187   2.360   2.504
1           4,042  2.392   2.482   2.623
2           14,904 2.364   2.513   2.622
=========== ====== ======= ======= =======

The spread is not a gate level that comes late. Both gated levels end at
2.62 ns, and the 997 registers directly behind the combiner's root gate
alone spread from 2.408 to 2.623 ns. The earliest pins are the 38 sinks
without a gate (SRAM clock pins, read_issued flops and the reset
synchronizers) and the small gated groups of the SRAM wrappers.

After the tree was built, the tree builder's estimate put the registers
within 0.197 ns (2.382 to 2.752 ns with the macros). The routed arrivals
are 0.163 ns earlier on average, but the shift ranges from 0.072 to 0.310 ns
with a standard deviation of 0.033 ns. The sinks that gained most hang on
long wires: the channel estimator's status registers, fed across 800 um,
estimated at 2.715 ns, routed at 2.405 ns. By report_wire_length on the
routed clock nets, 82% of the
clock wire lies on Metal4 and Metal5 (977 mm in all: Metal2 8.6%, Metal3
9.7%, Metal4 39.1%, Metal5 42.6%). That gives a mean resistance of
0.91 ohm/um, against the 2.49 ohm/um of the kit's clock estimate.

3. Trials
=========

================================================ =========== ====== ======================================
Trial                                            Leaf spread Skew   Reading
================================================ =========== ====== ======================================
R014 as built                                    0.302       0.613
Evening-out after the tree, no timing, 0.15 ns   0.302       0.613  round undone by the builder, no change
Slew aim 0.10 ns in place of 0.15 ns             0.305       0.665  earlier tree, macros 0.172 ahead
Both of the above                                0.305       0.665  as the slew aim alone
Clock wire value of Metal3, Metal4 or Metal5     0.302       0.613  the builder keeps its own estimate
Evening-out of the routed tree, no timing        0.302       0.613  skew 432 to 380 ps, undone: hold -26 ps
Evening-out of the routed tree, with timing      0.302       0.613  skew 432 to 431 ps
Trim of the routed tree (kept)                   0.200       0.467
================================================ =========== ====== ======================================

A wire value set for the clock changed no arrival in the builder's own
estimate, so the builder cannot be steered to the routed wires. Its
evening-out of the routed tree judges each round against every check that
passed before. The one round that narrowed clk was taken back because hold
then failed by 26 ps, which the repair after it would have mended.

4. The trim
===========

flow/clock_trim.tcl runs in the ECO stage, on the extraction of the routed
design at both corners, before the repair. For each leaf of clk whose
registers arrive more than 0.20 ns before the latest register, or whose
macro clock pin arrives more than 0.10 ns before that floor, it puts a
sg13g2_buf_2 before the leaf's driver and measures again. It stops when no
leaf is early. A buffer that would push a leaf's latest sink past the
latest register is taken back. Leaves whose driver also drives non-sinks
are left alone, and none were. The repair, the placement and the
incremental routing of the ECO stage follow.

::

    clock_trim: clk registers from 2.321 to 2.623 ns, floor 2.423 ns, macro floor 2.323 ns
    clock_trim: round 1, 93 buffers
    clock_trim: round 2, 25 buffers
    clock_trim: round 3, 6 buffers
    clock_trim: round 4, 3 buffers
    clock_trim: round 5, 2 buffers
    clock_trim: round 6, 0 buffers
    clock_trim: clk 129 buffers, registers from 2.423 to 2.623 ns

5. Result
=========

make check_clock_tree on the extracted final design:

=============================== ======= ======= ======= ======= =======
clk figure, ns                  Limit   R014    R015    R014    R015
                                        slow    slow    fast    fast
=============================== ======= ======= ======= ======= =======
Insertion                       3.0     2.754   2.754   1.106   1.106
Leaf spread                     0.25    0.302   0.200   0.121   0.108
Macro offset                    0.15    0.134   0.082   0.067   0.028
OCV on unshared branches        0.2     0.177   0.185   0.074   0.076
Skew with OCV                   0.6     0.613   0.467   0.262   0.212
=============================== ======= ======= ======= ======= =======

The trim's own reading on the extraction (0.200 ns) held through the
repair and the routing after it. axil_clk is unchanged (skew 0.272 ns,
balance to clk 0.114 ns). The flow's route check passes 22 of 22, with
setup +0.102 ns and hold +0.218 ns at the slow corner, as in R014.
signoff run --only slack,electrical passed 42 and 19 items: setup
+0.186 ns, hold +0.074 ns (R014: +0.186, +0.078). Both late changes ran on
the trimmed base with the same counts as in R013: 102 added and 60 removed,
then 99 added, with 0 resized and 0 moved in each.

6. Decision
===========

The trim is kept in the ECO stage, with settings clock_trim_spread_ns
0.20 and clock_trim_macro_ns 0.10. The plan's split of the 0.6 ns and the
3.0 ns limit are unchanged. Plan 10.1 gives the reason. The clean run of
release 1.1 is made again from the commit that carries the trim.
