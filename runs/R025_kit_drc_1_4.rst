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

The extra rules run on 4x2 tiles of the metal-only GDS with the project's
tile script (scripts/kit_drc_tiles.py, two tiles at a time). At the time
of this record one tile had ended with exit 0 (r1c0, 2,130 s, 1.37 GB) and
the others were running. The base's tiles have not run.

5. Not run here
===============

The extra rules on the base GDS, and the rest of the tiles of stepping B.
