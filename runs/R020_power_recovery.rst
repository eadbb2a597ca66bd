=========================================
R020 Power recovery of release 1.3
=========================================

1. Purpose
==========

Release 1.2 drew 31.62 mW over the workload, because the D pins of the
SISO window stores follow their write buses behind closed gates, and its
clk tree was brought within the plan's split only by a trim of 1,258
buffers after routing (R017, R018). Release 1.3 must draw at most 27.0 mW
with every 1.2 target held, carry a fabric of spare cells, and build a
tree that meets the split as its stage builds it. This run takes the RTL
change, the spares and the outline through layout in the working build,
judges each clock step on the routed design, and leaves the clean sign-off
run to R021. Every layout ran at 4 threads.

2. RTL and synthesis
====================

Commit dd7a3b1 gives each group of four entries of alpha_lifo,
input_lifo and beta_store an AND of its write data with the group's write
condition (plan 10.4). The cells by kind of the two syntheses are compared
in the following table (scripts/cell_kinds.py).

================= ========= =========
Kind              1.2       1.3
================= ========= =========
Flops             21,743    21,743
Clock gates       408       408
Hold multiplexers 17,198    17,039
Enable decode     2,083     2,044
Buffers           8,002     8,381
Datapath          52,003    53,232
Total cells       101,439   102,849
Area, um2         1,810,977 1,820,286
================= ========= =========

The turbo decoder grows by 1,712 cells, 1,378 of them datapath. Synthesis
met the 8.0 ns clock with 0.30 ns to spare by its estimate (1.2: 0.33 ns).
The netlist is proved equal to the RTL (make equivalence_rtl) and the 1.2
synthesis of dddb977 equal to it register by register, each gate taken as
the enable of its flops (make equivalence_release, exit 0 after 5 s). The
SISO store bench runs the unit beside release 1.2 and passes (4 of 4); its
new check of the group write data at rest fails on a copy whose
alpha_lifo groups take the bus unmasked:

::

    stores tb_siso.u_wide: cycle 6: alpha_lifo group[1] write data is 1c0380700e01c0380700 in a cycle that writes none of its entries

3. Clock tree
=============

The routed 1.2 base was read before its trim, with the extraction at the
slow corner (1.12 times the nominal capacitance). Its registers of clk
spread from 2.073 to 2.412 ns. The builder's own estimate had left them
from 2.068 to 2.407 ns, and routing then moved the branch of each unit
root gate by its own amount, from 0.04 ns (combine banks 4 and 5) to 0.16
ns (the channel estimator) earlier than the estimate. The latest registers
are the 77 flops of one alpha_lifo entry, spread over 616 x 700 um, whose
gate at their centroid drives a subtree that reaches 370 um.

Three steps were taken against the spread, each routed and read before any
touch-up. They are listed in the following table (routed register spread
and latest register at the slow corner).

============================================== ======= ========= ======= ==========================
Step                                           Netlist Spread ns Latest  Verdict
============================================== ======= ========= ======= ==========================
1.2 tree as built (R017)                       1.2     0.339     2.412   base of the comparison
Tree skew bound 0.2 ns                         1.2     0.434     3.114   insertion over 3.0 ns
Non-default rule on every tree net             1.2     0.449     2.498   worse
The same, clock wires on Metal3 to Metal5      1.2     0.442     2.508   worse
Buffer distance 151 um, cluster diameter 50 um 1.2     0.674     4.781   16,435 tree buffers
Cluster diameter 50 um alone                   1.2     stopped           setup -0.207 ns at global
                                                                         route, 11,339 buffers
Tree built without the data paths              1.2     stopped           setup -0.45 ns at global
                                                                         route, insertion 3.07 ns
The same, balanced in the tree stage           1.2     0.413     3.385   insertion over 3.0 ns
Balance in the tree stage on the estimate of   1.2     0.358     2.458   766 buffers, estimate
the extraction rules                                                     within 0.215 ns
Store gates split by their sinks (932 copies)  1.3     0.360     2.276   OCV share 0.173 ns,
and the balance in the tree stage                                        +2.8 mW, registers
                                                                         unpaired in the proof
1.3 tree as built                              1.3     0.459     2.628   kept, with the touch-up
============================================== ======= ========= ======= ==========================

The builder's own settings only made the tree later or deeper. A balance on
the estimate brought the estimate within 0.215 ns but not the routed tree,
since routing moves each branch again. The split store gates took the
latest register out of the SISO, but the signoff power check of that base
read 28.65 mW, with 1.43 mW in clock gates (0.45 mW without the copies) and
7.05 mW in tree buffers (5.23 mW at 1.2), and the proof of the layout
against the synthesis ended undecided, because the registers behind the
copies had no partner:

::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, such as a copy or a cloned clock gate

So the tree is built as in 1.2, and the ECO stage balances it on the
extraction top-down, with a second pass after routing (plan 10.1). The
tree of the 1.3 base, read by the own clock-tree check before and after
the touch-up, is compared in the following table (slow corner).

==================== ========= ========= ============= ============
Figure               Limit     1.2 final 1.3 as built  1.3 final
==================== ========= ========= ============= ============
clk insertion        3.0 ns    2.533 ns  2.760 ns      2.760 ns
Leaf spread          0.25 ns   0.205 ns  0.459 ns      0.198 ns
Macro offset         0.15 ns   0.085 ns  0.157 ns      0.088 ns
OCV share            0.2 ns    0.188 ns  0.201 ns      0.176 ns
Skew with OCV        0.6 ns    0.479 ns  0.818 ns      0.462 ns
Buffers added        none      1,258     none          228
==================== ========= ========= ============= ============

The touch-up took 226 buffers, and 2 more in its second pass, against
1,258 for the leaf trim of 1.2 and 129 for 1.1. The tree as its stage
builds it misses the split, and the touch-up is larger than 1.1's trim, so
both stay open.

A first clean run of this base (commit ba5ffa9) failed the sign-off clock
check on one register:

::

    fail slew/func/typ_1p20V_25C: 154.11 ps (at most 150), u_turbo_decoder.g_siso[0].u_siso.alpha_lifo[1701]$_SDFF_PP0_/CLK; 1 of 21743 pins over

Its leaf, an inverter of drive 16, reaches it over 200 um across the
spread entry, and its slew at the slow corner was 0.159 ns, over the tree's
aim of 0.15 ns, where the wire makes most of the edge. Commit b37eca2 gives
such registers a buffer of their own in the second pass of the ECO stage,
after which the worst register slew at the slow corner is 0.149 ns and the
own clock-tree figures above are unchanged. The clean run of that commit is
R021.

4. Spare cells and outline
==========================

The spare stage placed 192 clusters on a grid of 16 by 12 (186.93 um by
50.8 rows), 3,264 cells and 37,275 um2, and moved 56 clusters off their
grid spots, the farthest by 162.5 um. make check_spares passed (18 items),
with every kind within 328 um of every point of the core (clean run R021). The outline
derived from the frozen netlist with the spares is a core of 2990.88 x
2302.02 um (6,231 sites by 609 rows) and a die of 6,999,765 um2, frozen at
4b3a6d8. The routed base holds 128,569 cells and 2,368,799 um2.

5. Power
========

The signoff power check alone (--only power) on the base of commit 3de3ee4
gave 26.31 mW. The groups and the largest stores are compared in the
following table (typical corner, the 1.2 and 1.3 instance tables read by
scripts/power_table.py; the 1.1 groups from R017).

=============================== ========= ========= =========
Group or store (mW)             1.1 R016  1.2 R018  1.3
=============================== ========= ========= =========
Sequential                      10.94     17.05     11.58
Clock                           6.61      6.15      6.72
  Tree buffers                            5.25      5.99
  Clock gates                             0.45      0.45
  Trim or touch-up buffers                0.46      0.28
Combinational                   6.79      6.15      5.74
Macros                          2.27      2.27      2.27
Total                           26.60     31.62     26.31
u_siso.alpha_lifo               0.43      3.45      0.81
u_siso.beta_store               0.05      2.41      0.06
u_siso.input_lifo               0.09      0.66      0.16
u_combiner.param_average        0.03      0.13      0.13
=============================== ========= ========= =========

The three SISO stores fall from 6.52 to 1.03 mW, against the 1.16 mW that
plan 10.4 expected. The tree buffers draw 0.74 mW more than at 1.2, with
566 more buffers. The 1.1 clock group was not split by kind, because its
instance table was not kept.

6. Late changes
===============

Both ECO stages ran on the 1.3 base unchanged. ECO 1 added 99 cells and
removed 59, with the worst setup through the change at +0.699 ns and hold
at +0.559 ns. ECO 2's figures and the sign-off of both steppings are in
R021.

7. Worst paths
==============

The five worst clk paths of the base at the slow corner (setup) and at the
fast corner (hold) are listed in the following tables (the route report's
paths, read by scripts/worst_paths.py). Cell and wire delay are those of
the data path, and skew is the capture clock's latency less the launch's.

1.3 base, setup at the slow corner:

======= ====== ======= ====== ======= ===================================== =====================================
Slack   Stages Cell ns Wire   Skew    Start to end                          Limit
======= ====== ======= ====== ======= ===================================== =====================================
+0.264  3      6.977   0.000  -0.342  combine bank 2 to read_data[53]       the SRAM's clock-to-output, 6.777 ns
+0.270  3      6.976   0.000  -0.339  combine bank 2 to read_data[61]       the same
+0.270  3      6.975   0.000  -0.339  combine bank 2 to read_data[59]       the same
+0.274  2      6.780   0.061  -0.124  turbo bank 3 to read_data[11]         the SRAM's clock-to-output, 5.621 ns
+0.278  4      6.969   0.000  -0.339  combine bank 2 to read_data[57]       the SRAM's clock-to-output, 6.777 ns
======= ====== ======= ====== ======= ===================================== =====================================

1.2 base, setup at the slow corner:

======= ====== ======= ====== ======= ===================================== =====================================
Slack   Stages Cell ns Wire   Skew    Start to end                          Limit
======= ====== ======= ====== ======= ===================================== =====================================
+0.172  13     6.933   0.195  -0.236  SISO read_slot[4] to branch_alpha[75] 13 stages of the alpha_lifo read
+0.250  34     7.022   0.010  -0.292  combiner combined_re[17] to           34 stages of the rotation
                                      rotate_first[25]
+0.251  34     7.028   0.010  -0.292  the same to rotate_first[26]          the same
+0.311  35     6.995   0.010  -0.222  the same to rotate_first[27]          35 stages
+0.354  34     7.028   0.009  -0.161  channel estimator loop_previous_re    34 stages of the product
                                      [11] to frequency loop product_rr[26]
======= ====== ======= ====== ======= ===================================== =====================================

At 1.3 the SRAM read path of combine bank 2, whose read registers sit 0.34
ns earlier on the tree than the macro's clock pin, binds first. The
alpha_lifo read, which led at 1.2, does not appear in the five, and the
cause of its gain was not read. The hold paths of both
releases are scan paths into the SISO stores and input ports of the scan
chains, at +0.083 to +0.089 ns (1.3) and +0.087 to +0.094 ns (1.2), each a
single flop or buffer whose capture clock comes 0.13 to 0.16 ns later.
The tables of stepping B are in R021.

8. Not checked here
===================

The whole sign-off, IR drop, the idle share, the kit decks with every rule
and make record and release of 1.3 are not in this run (R021 and later).
The figures of sections 3 to 6 come from the working build, which the
clean run of R021 rebuilds from the same commit.
