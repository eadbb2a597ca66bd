===========================================
R025 Kit DRC with every rule on release 1.4
===========================================

1. Purpose
==========

R024 signed off release 1.4 (commit b3aea75), whose base was built again
with the 1.4 spare fabric. These runs put the kit's decks with every rule
on the GDS of the base and of the metal-only stepping B and compare them
with release 1.3 (R022).

2. Inputs
=========

The decks read copies of the GDS of the working build of b3aea75, whose
final DEFs are byte for byte those of the clean clone of R024. The GDS
files differ from the clone's only as the GDS writer's time stamps do
(R022 section 2).

===================== ================== ===========================================
GDS                   SHA-256            Final DEF (SHA-256, equal in the clone)
                      (first 16 digits)
===================== ================== ===========================================
Base                  e78b2eb936acdd21   c8f1317591130ef3
Stepping B (metal)    a4d5fdf15f0cdf8f   dff80e7126ab4594
===================== ================== ===========================================

3. Main and density rules
=========================

The main and density rules ran with the kit's run_drc.py
(--disable_extra_rules, two parts), one stepping after the other, beside
the sign-off and release runs of R024. Each ran all 38 tables and ended
with exit 1, since it found markers. The metal-only run took 4,431 s and
the base 4,734 s. The markers are given in the following table.

============================== =========== =========== ===================
Rule                           1.4 base    1.4 metal   1.3 both (R022)
============================== =========== =========== ===================
metal1_pin_Offgrid (SRAM pins) 9,216       9,216       9,216
Global densities               8           8           8
Density windows, Metal1        5           5           4
Density windows, Metal2        35          35          35
Density windows, Metal3        29          29          28
Density windows, Metal4        28          28          27
Density windows, Metal5        35          35          35
============================== =========== =========== ===================

The two steppings give the same markers rule by rule. Of the off-grid
pins, 8,192 lie in the top cell, inside the eight 512x64 SRAMs as at 1.3,
and 1,024 inside the 256x64 SRAM's own cell. The density markers come from
the GDS carrying no fill. The window counts differ from 1.3 by one on
Metal1, Metal3 and Metal4, on a die 5.76 um wider and 3.78 um taller; the
windows were not compared one by one. Nothing lies in the block's own
cells or wires.

4. Extra rules
==============

The extra rules ran with `make kit_drc_extra` (the kit's
sg13g2_maximal.drc, unchanged, on 4x2 tiles with a halo of 32 um) on
both steppings, on a clean clone of b3aea75 built again on a new machine.
Its final DEFs are byte for byte those above (c8f1317591130ef3 and
dff80e7126ab4594), and the tiles read its GDS (c1cf516fa4e3c373 and
81ca43b1cb083874, which differ from the table above only as the writer's
time stamps do). The base's tiles ran from the tile script's own command
line with a slot folder of their own, so that both steppings ran four
tiles each beside a sign-off run.

All 16 tiles ended with exit 0, in 2,901 to 4,326 s each, at most 1.56 GB
a tile. Both steppings give the same nine markers, line for line, and
the target exits 1 on them, as it must.

    rule                   placed in cells  cells
    M2.c1                       9        8  RM_IHPSG13_2P_ROWDEC6:m0 RM_IHPSG13_2P_ROWDEC6:m90 RM_IHPSG13_2P_ROWDEC6:r0 RM_IHPSG13_2P_ROWDEC6:r180
    kit_drc_tiles: 9 markers placed on npusch_rx from 8 tiles (4x2, halo 32.0 um) in 7905 s

Each is a Metal2 spacing marker inside the kit's two-port SRAM row
decoder, in the tiles of the two right-hand macro columns (r0c3 and r1c3).
Release 1.3 gave ten of the same kind (R022); the count follows the
orientations of the four two-port macros. Nothing is marked in the
block's own cells or wires. The markers stand open in the README, not as
a pass.

5. Record
=========

`make record` ran on its own in the same clone after the rebuild, one
configuration after the other, and ended with exit 0: SIGNOFF PASS 29, 30,
30 and 30 on npusch_rx, npusch_rx-eco1, npusch_rx-eco2 and
npusch_rx-metal. The runs/signoff.csv that it wrote is byte for byte the
one that `make -j 2 signoff SIGNOFF_FLAGS=--record` wrote in R024.

6. Clock figures of the 1.4 base
================================

On the same clone, make check_clock_tree and make crossing_slack (on the
base's sign-off folder of the record run) gave the figures of the
integration notes, sections 3 and 4. Every clock figure is within its
limit at both corners, as in R024.

========= ================================ ================================
Clock     Slow: insertion with OCV, mean   Fast: insertion
========= ================================ ================================
clk       2.596 ns, 2.363 ns               1.152 ns
axil_clk  2.424 ns, 2.282 ns               1.013 ns
========= ================================ ================================

    fast_1p32V_m40C   hold   axil_clk  clk         +0.052  u_register_file.desc_c_init[433]$_DFFE_PP0P_/Q -> u_channel_estimator.c_init[30]$_DFFE_PP_/D
    fast_1p32V_m40C   hold   clk       axil_clk    +0.321  u_allocation_control.alloc_active[13]$_DFF_PP0_/Q -> u_register_file.cancel_strobe[13]$_DFF_PP0_/D
    slow_1p08V_125C   setup  clk       axil_clk    +1.632  u_allocation_control.alloc_waiting[11]$_DFF_PP0_/Q -> u_register_file.desc_c_init[368]$_DFFE_PP0P_/D
    slow_1p08V_125C   setup  axil_clk  clk         +2.214  u_phase_flag.toggle$_DFF_PP0_/Q -> u_allocation_control.alloc_waiting[18]$_DFF_PP0_/D
    clk pin may arrive up to 0.052 ns after axil_clk, and axil_clk up to 0.321 ns after clk
