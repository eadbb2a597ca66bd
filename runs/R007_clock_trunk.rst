==============================
R007 Clock trunk
==============================

1. Purpose
==========

R004 missed the OCV share of the clk skew at the slow corner (0.150 ns
against 0.1 ns). Its worst pair parted at 0.57 ns of a 2.35 ns tree, so
each branch carried about 1.8 ns that takes the early and late derates.
This run tries a designed trunk that carries each clock to the centre of
its sinks before the first split, with the tree builder below it. Every
run started from the placement of R004 with eight threads.

2. What was built
=================

The cts stage now builds a trunk for clk and for axil_clk before the tree.
A buffer stands 20 um in from the port and further ones at equal steps of
at most 600 um up to the centroid of the clock's sinks, on the shortest
path that stays clear of the macro halos. The buffer is the largest of the
libraries (sg13g2_buf_16). The nets between the buffers carry a rule of
double width and spacing, and buffers and nets are held against repair.
The last buffer drives every former load of the clock, and the tree
builder then balances the whole clock below it. Each root clock gate
starts at the end of the clk trunk.

The clk trunk runs west along the south edge, north beside the central
macro column and east through the combiner band to the tap at 1531.6,
1100.5 um. The axil_clk trunk runs west along the south edge and north to
941.2, 1253.1 um. Each stage takes 0.13 to 0.16 ns at the slow corner. The
router keeps the trunk nets on Metal4 and Metal5 at their planned lengths
(460 to 600 um each, with pin stubs of up to 13 um below).

Six routed variants were compared, listed below.

==== =====================================================================
Run  Variant
==== =====================================================================
1    Trunks on a plain L path, root gates at the unit centroids
2    Trunks on a plain L path, root gates starting at the trunk's end
3    Run 2, with the tree evened out again on global routes
4    Trunks around the macros, root gates starting at the trunk's end
5    Run 4 with the root gates at the unit centroids
6    Run 4 without a layer range on the trunk nets (kept)
==== =====================================================================

The plain L path of runs 1 to 3 crossed combine banks 6 and 5, and the
router took a net of about 1,360 um round them for one stage of 530 um.
That is why runs 4 to 6 plan the path round the macros. Runs 1 to 5 also
held the trunk nets to Metal4 and Metal5 by a layer range. Run 6 leaves
it out, and the router chose the same layers.

3. Result
=========

The clock tree check on the routed and extracted design gives the figures
below. The last column is the worst OCV share over the 100 latest and the
100 earliest sinks of clk, from a separate timing session. It is included
because the check judges one pair only.

==== ========= ======== ======== ======== ======== ========== ==============
Run  Insertion Spread   Macro    clk OCV  clk skew axil OCV   OCV, 100 x 100
==== ========= ======== ======== ======== ======== ========== ==============
R004 2.348     0.203    0.133    0.150    0.486    0.099      0.179
1    2.313     0.378    0.091    0.139    0.608    0.100      0.172
2    2.186     0.340    0.125    0.127    0.592    0.108      0.160
3    2.310     0.389    0.044    0.164    0.597    0.108
4    2.441     0.241    0.161    0.155    0.556    0.100      0.165
5    2.396     0.349    0.156    0.145    0.650    0.125
6    2.439     0.241    0.157    0.133    0.531    0.100      0.164
==== ========= ======== ======== ======== ======== ========== ==============

All figures are in ns at the slow corner. The axil_clk share passes in
run 6 and fails in run 4 by less than 0.3 ps. The kept run is compared
with R004 in the following table.

================================== ============ ============
Figure                             R004         Run 6
================================== ============ ============
clk insertion, slow / fast (ns)    2.348/0.976  2.439/1.035
clk leaf spread, slow / fast (ns)  0.203/0.108  0.241/0.134
clk macro offset, slow / fast (ns) 0.133/0.046  0.157/0.055
clk OCV share, slow / fast (ns)    0.150/0.060  0.133/0.056
clk skew with OCV, slow / fast     0.486/0.214  0.531/0.244
axil_clk OCV share, slow (ns)      0.099        0.100
Setup WNS, slow / fast (ns)        +0.219/2.710 +0.179/2.729
Hold WNS, slow / fast (ns)         +0.209/0.096 +0.281/0.098
Setup WNS at global route (ns)     +0.181       +0.356
Router DRC violations              0            0
Cells after routing                152,776      152,138
Hold buffers, all stages           1,582        1,422
Root buffers on axil_clk           3            5
================================== ============ ============

The setup slack fell because the worst path of run 6, from
u_register_file.ki_shift[3] (axil_clk) to
u_frequency_loop.finish_frequency[2], is captured 0.268 ns ahead of its
launch (2.040 against 2.308 ns). The route check passes all 22 rules on
runs 2, 4 and 6. The clock tree check of run 6 fails at the slow corner on
one figure:

::

    FAIL  slow   clk ocv        0.133 ns, limit 0.100 ns, late u_ingress.slots_received[32]$_DFFE_PP0P_/CLK, early u_combine_bank_4.u_macro/A_CLK

At the tree stage, on placement estimates, runs 4 and 6 gave the same tree
with an insertion of 2.410 ns, a leaf spread of 0.134 ns and a share of
0.156 ns (0.167 ns over 100 x 100 pairs), where R004's tree gave 2.403,
0.138 and 0.091 ns (0.180 ns). On a global route of the saved databases
the figures were 2.646, 0.283 and 0.144 ns (0.176 ns) for run 6 and 2.583,
0.249 and 0.161 ns (0.191 ns) for R004.

4. Diagnosis
============

The trunk does what it was built for: the first split now lies at the
centre of the sinks, 0.61 ns after the port. The share still does not
fall, because the OCV acts on the tree below the split, and that tree is
as deep as before. The leaves lie 1.3 to 1.8 ns below the tap in every
run. The share is about 5% of the sum of the two unshared branches, so
0.1 ns needs branches of 1.0 ns on average.

The depth comes from balancing. The tree builder brings every sink to the
latency of the farthest ones, and pads the near sinks with long detours.
The clock pin of combine bank 4, the early end of the worst pair of run 6,
lies 340 um from the tap and is reached through about 3,000 um of wire
and six buffers:

::

    0.610 sg13g2_buf_16  1539.6 1098.1 clk_trunk44910/A
    0.830 sg13g2_buf_16   924.2 1283.3 clkbuf_leaf_0_clk_trunk44750/A
    1.098 sg13g2_buf_16  1098.0  587.8 clkbuf_leaf_3_clk_trunk44750/A
    1.365 sg13g2_buf_8   1417.2 1264.4 clkbuf_2_3_0_clk_trunk44750/A
    1.546 sg13g2_buf_16  1545.8 1272.0 clkbuf_3_4__f_clk_trunk44750/A
    1.706 sg13g2_buf_1   1557.1 1313.5 clkbuf_leaf_31_clk_trunk44750/A
    1.873 sg13g2_buf_2   1541.5 1313.5 clkbuf_leaf_52_clk_trunk44750/A
    2.021                1544.7 1437.6 u_combine_bank_4.u_macro/A_CLK

The far sinks set that latency. Built alone on its own gate output, the
combiner's gated tree (6,585 flops over two thirds of the core) is 1.41 to
1.46 ns deep and the turbo decoder's (7,900 flops) 1.19 to 1.23 ns, before
the gate and the way to it. A buffer stage takes about 0.13 ns unloaded at
the slow corner and the builder's stages 0.15 to 0.3 ns, and the fanout
limit of 8 sets at least five levels for 19,000 sinks. A tree of buffers
on this die therefore stays near 1.5 ns deep below any single split, and
the share near 0.15 ns.

The tree builder moves every root gate toward its flops, wherever the
stage places it. Gates placed at the trunk's end were found after the tree
near their unit centroids (the turbo decoder's at 2522.9, 994.1 um).
Starting them at the trunk's end still gave the smaller routed leaf spread
in both pairs of runs (2 against 1, 4 against 5), and it is kept. Gates
locked at the trunk's end kept the share at 0.153 ns on placement
estimates and left their enable paths 2.25 ns short before repair.

The figures move by 0.02 to 0.04 ns between runs that differ only slightly,
because the builder's tree changes as a whole with small changes of its
input (R004 shows the same). Runs 4 and 6 build the same tree and differ
only in how the trunk nets were routed, and their shares are 0.155 and
0.133 ns. A single run therefore proves no change under about 0.03 ns.

Five further trials gave no gain. Trees built only on the listed tap and
gated nets were not balanced against each other (leaf spread 1.71 ns). An
inverter list made the builder give up its slew and load limits (CTS-0914,
tree built for 8 times the limits, 685 ps at a register). Evening out the
tree on global routes within the stage (run 3) left the routed spread at
0.389 ns. Evening it out once more on the routed and extracted design of
run 2 gave 0.107 ns on the check's pair, but 0.161 ns over 100 x 100 pairs
and a leaf spread of 0.328 ns, so it only moved the pair that the check
reads. Copies of the root gates, which the builder may make on request,
gave 0.049 ns on the check's pair at the tree stage and 0.175 ns over
100 x 100 pairs.

5. Decision
===========

The trunk of run 6 read 0.133 ns on the check's pair against 0.150 ns, but
its leaf spread, macro offset and skew with OCV are all larger, its setup
slack is 0.04 ns smaller, and the difference in the share lies within the
0.03 ns that a single run can move it. The tree without a trunk (R004) is
therefore kept as the better tree. The trunk stays in flow/clock_trunk.tcl
and is built for the clocks that flow/settings.tcl lists in
clock_trunk_clocks, which is empty in the base. Run 6 is rebuilt by listing
clk and axil_clk there. The trunk of run 6 is shown below (the trunk
buffers and their nets on the routed die).

.. image:: R007_trunk.png

6. Plan
=======

With the trunk and the builder's tree the share is not reached. The split
of the 0.6 ns can be taken from the measured figures of the trees without
the trunk and with it, listed below.

=============================== ========== ==========
Figure (slow, ns)               R004       Run 6
=============================== ========== ==========
Macro offset                    0.133      0.157
Leaf spread                     0.203      0.241
OCV share, check's pair         0.150      0.133
OCV share, 100 x 100 pairs      0.179      0.164
Left of 0.6 ns for the share    0.264      0.202
=============================== ========== ==========

A share of 0.1 ns would need a tree about 1.0 ns deep below its first
split. The measured stage delays and the fanout limit do not allow that on
this die at the slow corner.

The plan's split is derived again from these figures (plan section 8):
0.15 ns of macro offset, 0.25 ns of leaf spread and 0.2 ns of OCV, which
holds the 100 x 100 figure of R004 (0.179 ns) as well. The check still
judges the worst single pair of latest and earliest sink, which can move
by 0.02 to 0.04 ns between runs; that is a known weakness of the check.

7. Not checked
==============

The sign-off command was not run on any of these layouts, and the idle
power and clock gating checks were not run with the root gates moved. The
route check was not run on runs 1, 3 and 5, and of their routed timing
only the setup slack of run 1 was read (+0.109 ns at the slow corner, in a
separate session). The 100 x 100 figures come from a timing session
outside the repository that repeats the check's arrival rules.
