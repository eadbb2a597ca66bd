=============================================
R024 Clean run of release 1.4, four steppings
=============================================

1. Purpose
==========

R023 built the 1.4 fabric and the metal-only stage in the working
checkout. This run signs off release 1.4 from a clean clone of commit
b3aea75 with an empty build folder: `make -j 2 signoff
SIGNOFF_FLAGS=--record`, which builds the base, the two all-layer late
changes and the metal-only change to GDS, runs every own check on each
and the sign-off command whole on each configuration, writes the hand-off
views of stepping A (build/flow) and stepping B (build/metal), and writes
runs/signoff.csv.

2. Result
=========

Every step ended with exit 0 after 96.8 minutes, and each configuration
gave SIGNOFF PASS. The sign-off figures are given in the following table.

==================== ========= ========= ========= ========= =========== ========
Configuration        Setup     Hold      Shift     Power     Placed      Checks
                     (slow)    (fast)    (slow)    (typ)     cells       passed
==================== ========= ========= ========= ========= =========== ========
npusch_rx            +0.319 ns +0.050 ns +22.829   25.82 mW  129,711     29
npusch_rx-eco1       +0.319 ns +0.050 ns +22.829   25.85 mW  129,751     30
npusch_rx-metal      +0.319 ns +0.050 ns +22.801   25.90 mW  129,711     30
npusch_rx-eco2       +0.319 ns +0.050 ns +22.807   25.85 mW  129,851     30
==================== ========= ========= ========= ========= =========== ========

All four share the die of 7,024,558 um2 and a static drop of 0.07% on
VDD. The frozen check of npusch_rx-metal reads 0 changes on base_layers,
ports, clock_tree, pins, pin_order, outline, TopMetal1 and TopVia1, with
cells_added, cells_resized, cells_moved and cells_removed all 0 and 645
nets rerouted. Its equivalence proves 21,753 of 21,753 registers' next
states, clocks and resets against the synthesis of both changes.
npusch_rx-eco2 reads 12 changes of the clock tree, all in its exception
(the ten threshold flops and two copied leaf buffers).

The own checks passed on every revision. The figures of the base and the
metal-only change are given in the following table.

=================================== ===================== =====================
Check                               npusch_rx             npusch_rx-metal
=================================== ===================== =====================
clk insertion, leaf spread, macro   2.596, 0.197, 0.095,  2.597, 0.198, 0.095,
offset, OCV, skew (slow)            0.198, 0.490 ns       0.198, 0.491 ns
axil_clk skew, balance to clk       0.161, 0.082 ns       0.158, 0.081 ns
Flops behind clock gates            21,718 of 21,743      21,728 of 21,753
Idle share                          8.3% (1.80 of 21.53)  8.3% (1.80 of 21.63)
Scan chains                         1,354 to 1,388        1,354 to 1,398
Scan shift                          16 chains pass        16 chains pass
Spare check                         24 rules pass         26 rules pass, 263
                                                          spares taken, reach
                                                          327.5 um left
Mask comparison with the base                             Metal2 to Metal5 and
                                                          Via1 to Via4 changed
=================================== ===================== =====================

3. Worst paths
==============

The five worst paths come from sign-off's own timing (make
signoff_paths), across both modes, with each endpoint listed once. The
first rows equal report.json's setup_slack_ns and hold_slack_ns. The base
and npusch_rx-metal give the same ten rows to the fourth decimal, apart
from setup rank 2 (+0.3220 and +0.3219 ns) and hold ranks 2 to 4, which
differ by at most 0.5 ps. The base's rows are given below.

==== ===== ========= ======================================= ===================================== ===========================================
Rank Mode  Setup     Startpoint                              Endpoint                              Limited by
==== ===== ========= ======================================= ===================================== ===========================================
1    func  +0.3191   u_combiner.combined_im[28]              u_combiner.rotate_second[25]/D        6.950 ns of data path, clock skew -0.179 ns
2    func  +0.3220   u_turbo_bank_1.u_macro/A_DOUT[21]       u_turbo_bank_1.read_data[21]/D        the SRAM's 5.597 ns access
3    func  +0.3663   u_combine_bank_2.u_macro/A_DOUT[7]      u_combine_bank_2.read_data[7]/D       the SRAM's 6.766 ns access, skew -0.121 ns
4    func  +0.3689   u_combine_bank_2.u_macro/A_DOUT[5]      u_combine_bank_2.read_data[5]/D       the SRAM's 6.765 ns access, skew -0.121 ns
5    func  +0.3700   u_combine_bank_2.u_macro/A_DOUT[3]      u_combine_bank_2.read_data[3]/D       the SRAM's 6.766 ns access, skew -0.121 ns
==== ===== ========= ======================================= ===================================== ===========================================

==== ===== ========= ======================================= ===================================== ===========================================
Rank Mode  Hold      Startpoint                              Endpoint                              Limited by
==== ===== ========= ======================================= ===================================== ===========================================
1    func  +0.0498   u_combiner.symbol_odd_at[2]             u_combiner.scrambling_at[7]/SCD       skew +0.169 ns against 0.181 ns, 2 cells
2    shift +0.0506   u_combiner.c1_track[34]                 u_combiner.c2_track[33]/SCD           skew +0.154 ns against 0.161 ns, 1 cell
3    func  +0.0517   u_register_file.desc_c_init[433]        u_channel_estimator.c_init[30]/D      skew +0.336 ns against 0.339 ns, 5 cells
                     (axil_clk)                              (clk)
4    shift +0.0557   u_combiner.c1_track[33]                 u_combiner.c2_track[21]/SCD           skew +0.154 ns against 0.165 ns, 1 cell
5    shift +0.0595   u_combiner.address_at[23]               u_combiner.zero_count[1]/SCD          skew +0.140 ns against 0.156 ns, 1 cell
==== ===== ========= ======================================= ===================================== ===========================================

The path of the sign-off hold figure is a scan link, timed in functional
mode as well as in shift: the Q of symbol_odd_at[2] reaches the SCD pin of
scrambling_at[7] through two cells in 0.181 ns, and the capture clock comes
0.169 ns after the launch clock, which leaves 0.050 ns after the 0.05 ns of
uncertainty and the flop's hold time. The records of 1.3 took their hold
rows from the router's report; from 1.4 they come from sign-off's own
timing.

4. Metal alone against all layers
=================================

The following table sets npusch_rx-metal beside the all-layer
npusch_rx-eco2 on the same base.

================================ ============================== ==========================================
Figure                           npusch_rx-metal                npusch_rx-eco2
================================ ============================== ==========================================
Setup, hold                      +0.319 ns, +0.050 ns           +0.319 ns, +0.050 ns
Power of the workload            25.90 mW                       25.85 mW
Cells added, resized, moved,     0, 0, 0, 0 (263 spares wired)  201, 0, 0, 61 (101 and 100 by the two
removed against the base                                        stages, 61 removed by the first)
Nets rerouted                    645 against the base           232 and 253 against each start
Masks changed against the base   8 (Metal2 to Metal5, Via1 to   16 (Activ, GatPoly, Cont, pSD, NWell,
                                 Via4)                          Metal1 to Metal5, Via1 to Via4)
================================ ============================== ==========================================

The metal-only change draws 0.05 mW more than the all-layer one: the old
scaler cone stays in place and toggles, and the spare cells' wires are
longer than those of cells placed where the change needs them.

5. Release bars
===============

`make release` then ran in the same clone, with runs/signoff.csv as the
signed-off run wrote it, and ended with exit 0 after 97 minutes: SIGNOFF
PASS 30, 31, 31 and 31 on npusch_rx, npusch_rx-eco1, npusch_rx-eco2 and
npusch_rx-metal, the record item passing on each. No stage was rebuilt.
`make record` was not run on its own, since `make -j 2 signoff
SIGNOFF_FLAGS=--record` wrote the record. The kit's decks with every rule
on the 1.4 GDS are R025.
