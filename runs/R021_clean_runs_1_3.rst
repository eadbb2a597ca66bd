======================================
R021 Clean runs of release 1.3
======================================

1. Purpose
==========

These runs sign off release 1.3 from clean clones, with an empty build
folder and the locked folder beside each clone, so the lock check is
judged. Each builds the base and both late changes to GDS, runs every own
check on each database and the sign-off command whole on each
configuration with --record, and writes the hand-off views.

2. How it ran
=============

The first clean run took commit b37eca2. `make -j 2 signoff
SIGNOFF_FLAGS=--record` took 4,504 s and ended with exit 2 on one step:

::

    checks base: exit 0
    signoff base: exit 0
    checks eco1: exit 0
    signoff eco1: exit 0
    checks eco2: exit 0
    signoff eco2: exit 1

The sign-off run of stepping B failed its frozen check alone (29 passed):

::

    fail listed: 1 frozen.except names that match no change: u_register_file.eco_leaf_*

On the 1.2 base every leaf below the register file's root gate was full,
so the second change copied a leaf buffer, and the configuration allowed
it (R018). On the 1.3 base the change finds leaves with room and copies
none. Commit 43ef319 takes the exception out. The second clean run took that commit. `make -j 2 signoff
SIGNOFF_FLAGS=--record` took 4,148 s and every step ended with exit 0:

::

    SIGNOFF PASS npusch_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its final DEF of the base is that of the first run, byte for byte, and
runs/signoff.csv is the record that it wrote. The figures below are those
of the second run, and each equals the first run's.

An earlier clean run of ba5ffa9, stopped in the sign-off of the first
change after its base had failed, read a clock slew of 154.11 ps at one
register at the typical corner, over 150 ps. Commit b37eca2 gives such registers a buffer of their own (R020
section 3).

3. Own checks
=============

Every own check passed on all three revisions in both runs. Their figures
are listed in the following table.

================================ ============= ============= =============
Own check                        Base          ECO 1         Stepping B
================================ ============= ============= =============
Route check                      pass          pass          pass
Floorplan and scan               pass          pass          pass
Spare cells, worst distance      327.6 um      327.6 um      327.6 um
clk insertion, slow              2.760 ns      2.760 ns      2.760 ns
clk skew with OCV, slow          0.462 ns      0.463 ns      0.463 ns
clk leaf spread, slow            0.198 ns      0.199 ns      0.199 ns
clk macro offset, OCV, slow      0.088, 0.176  0.088, 0.176  0.088, 0.176
axil_clk to clk, slow            0.159 ns      0.160 ns      0.160 ns
Idle share                       9.3%          9.3%          9.3%
Flops behind gates               99.9%         99.9%         99.9%
Equivalence, four-state run      pass          pass          pass
================================ ============= ============= =============

Idle share is the standard-cell power of the idle window over that of the
load window: 2.06 of 22.13 mW on the base. The four-state run of the
netlist checked 4,346 cycles after reset with no unknown control output,
and the scan shift passed all 16 chains in 2,792 shifts at 40 ns. The
static nets of the base and of stepping B, read by make static_report on
the final stage: scan_en 3,224 buffers at depth 6, the core reset 546 at
depth 8, the register reset 410 at depth 6, 6,561 tie cells (1,344 of
them the spares') with no buffer behind a tie.

4. Sign-off with --record
=========================

The main figures of each configuration are listed in the following table
(sign-off report of each run of the second clean run).

================================ ============= ============= =============
Figure                           Base          ECO 1         Stepping B
================================ ============= ============= =============
Verdict                          PASS (29)     PASS (30)     PASS (30)
Die area                         6,999,765 um2 6,999,765 um2 6,999,765 um2
Placed cells                     128,572       128,612       128,710
Power, workload                  26.31 mW      26.36 mW      26.36 mW
Sequential, clock, comb., macros 11.58, 6.72,  11.60, 6.73,  11.60, 6.73,
                                 5.74, 2.27    5.76, 2.27    5.76, 2.27
Setup, slow                      +0.262 ns     +0.261 ns     +0.254 ns
Hold, fast                       +0.046 ns     +0.040 ns     +0.040 ns
Shift setup, slow                +23.191 ns    +23.191 ns    +23.158 ns
IR drop, VDD                     0.057%        0.064%        0.064%
Mutants, all and control         93.3, 90%     90.0, 90%     90.0, 90%
Cells added or resized, moved                  99, 0         98, 0
================================ ============= ============= =============

The power by group against 1.2 and 1.1 is in R020 section 5.

5. Worst paths
==============

The five worst clk paths of stepping B, from the route report of the
second run, are listed in the following tables, beside those of 1.2's stepping B
(the base's are in R020 section 7 and agree with this run's within 0.001
ns).

1.3 stepping B, setup at the slow corner:

======= ====== ======= ====== ======= ===================================== =====================================
Slack   Stages Cell ns Wire   Skew    Start to end                          Limit
======= ====== ======= ====== ======= ===================================== =====================================
+0.258  3      6.977   0.000  -0.349  combine bank 2 to read_data[53]       the SRAM's clock-to-output, 6.777 ns
+0.263  3      6.976   0.000  -0.346  combine bank 2 to read_data[61]       the same
+0.263  3      6.975   0.000  -0.346  combine bank 2 to read_data[59]       the same
+0.266  2      6.780   0.061  -0.132  turbo bank 3 to read_data[11]         the SRAM's clock-to-output, 5.621 ns
+0.271  4      6.969   0.000  -0.346  combine bank 2 to read_data[57]       the SRAM's clock-to-output, 6.777 ns
======= ====== ======= ====== ======= ===================================== =====================================

1.2 stepping B, setup at the slow corner:

======= ====== ======= ====== ======= ===================================== =====================================
Slack   Stages Cell ns Wire   Skew    Start to end                          Limit
======= ====== ======= ====== ======= ===================================== =====================================
+0.069  13     7.035   0.207  -0.225  SISO read_slot[4] to branch_alpha[75] 13 stages of the alpha_lifo read
+0.250  34     7.022   0.010  -0.292  combiner combined_re[17] to           34 stages of the rotation
                                      rotate_first[25]
+0.251  34     7.028   0.010  -0.292  the same to rotate_first[26]          the same
+0.305  14     6.713   0.287  -0.225  SISO read_slot[4] to branch_alpha[68] 14 stages of the alpha_lifo read
+0.311  35     6.995   0.010  -0.222  combiner combined_re[17] to           35 stages of the rotation
                                      rotate_first[27]
======= ====== ======= ====== ======= ===================================== =====================================

1.3 stepping B, hold at the fast corner:

======= ====== ======= ====== ======= ===================================== =====================================
Slack   Stages Cell ns Wire   Skew    Start to end                          Limit
======= ====== ======= ====== ======= ===================================== =====================================
+0.085  1      0.102   0.023  (port)  scan_in[12] to alpha_lifo[1886]       the scan input's buffer, 0.951 ns of
                                                                            input delay against 1.051 ns of clock
+0.087  1      0.133   0.000  +0.153  alpha_lifo[396] to alpha_lifo[88]     one scan flop, capture clock 0.153 ns
                                                                            later
+0.088  1      0.137   0.000  +0.161  beta_store[807] to beta_store[310]    the same, 0.161 ns
+0.089  1      0.104   0.027  (port)  scan_in[13] to alpha_lifo[1983]       the scan input's buffer
+0.089  1      0.138   0.000  +0.155  beta_store[2232] to beta_store[2009]  one scan flop, 0.155 ns
======= ====== ======= ====== ======= ===================================== =====================================

1.2 stepping B, hold at the fast corner: the five worst are scan paths
between SISO store flops, at +0.088 to +0.095 ns, each one flop whose
capture clock comes 0.133 to 0.156 ns later.

6. Not checked here
===================

The kit's extra rules ran on 4x2 tiles of the base GDS (scripts/
kit_drc_tiles.py, three tiles at a time, the command of make kit_drc_extra
with --jobs 3) beside the second run, on a GDS streamed from the working
build of b37eca2, whose final DEF equals that of both clean runs. Every
tile's deck ended with exit 0 (1,495 to 2,656 s, at most 1.52 GB) and the
run took 6,105 s. The merge placed 10 markers, all M2.c1 in the kit's
two-port SRAM row decoder, as in 1.1 and 1.2 (R019):

::

    M2.c1                      10        7  RM_IHPSG13_2P_ROWDEC6:m0 RM_IHPSG13_2P_ROWDEC6:m90 RM_IHPSG13_2P_ROWDEC6:r0 RM_IHPSG13_2P_ROWDEC6:r180

make record and make release did not run on 1.3. The kit's main and
density rules did not run on either stepping, and the extra rules did not
run on stepping B's GDS.
