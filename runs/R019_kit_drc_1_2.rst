==========================================================
R019 Kit DRC with every rule, and the record, on release 1.2
==========================================================

1. Purpose
==========

R018 signed off release 1.2 (commit dddb977) on both steppings, but the
kit's decks with every rule had not finished on its GDS, and the record
had been written by `make -j 2 signoff SIGNOFF_FLAGS=--record` rather
than by `make record`. These runs take the GDS of the base and of stepping
B from the second clean run of R018 (the clone of dddb977) and run the
kit's decks unchanged on each, with nothing else on the machine that
could take their memory. `make record` and then `make release` run in the
same clone. The test command's new arrangement in two branches (section
6) was timed on a clean clone beside the decks.

2. Inputs
=========

===================== ================================================================
GDS                   SHA-256 (first 16 digits)
===================== ================================================================
Base                  9dd0cfdde7c22abe, the clean run's build/flow/final.gds
Stepping B            f574223ef0139e1e, the clean run's build/eco2/final.gds
===================== ================================================================

The two files were copied out of the build folder before the decks ran.

3. Main and density rules
=========================

The main and density rules ran with the kit's run_drc.py
--disable_extra_rules at two parts (the command of make kit_drc with
KIT_DRC_FLAGS=--disable_extra_rules KIT_DRC_PARTS=2), the base and
stepping B side by side. All 38 tables of each run wrote "completed" in
their logs. The base took 6,091 s and stepping B 6,017 s. The largest
table was the angle table, at 11.0 GB, and no process was killed. Both
runs ended with exit 1 (markers), counted by scripts/drc_markers.py:

=================================== ========= ========= =======================================
Rule                                Base      Stepping  Where
                                              B
=================================== ========= ========= =======================================
metal1_pin_Offgrid                  9,216     9,216     Metal1 pins of the nine single-port
                                                        SRAMs: 1,024 in the cell of the
                                                        256x64 SRAM and 8,192 placed in the
                                                        top cell, all inside the footprints of
                                                        the eight 512x64 SRAMs (1,024 each)
M1.j to M5.j, TM1.c, TM2.c, AFil.g  8         8         global densities of the whole die
M1Fil.h to M5Fil.h                  132       132       800 x 800 um windows below the
                                                        filler density (M1 5, M2 35, M3 29,
                                                        M4 28, M5 35)
Every other main and density rule   0         0
Total                               9,356     9,356
=================================== ========= ========= =======================================

The footprints of the top-cell off-grid markers were read by placing each
marker's centre against the SRAM placements of the DEF: none lies outside
an SRAM. The global densities of the base are Activ 32.91%, GatPoly
22.10%, Metal1 27.35%, Metal2 15.17%, Metal3 18.73%, Metal4 19.38%,
Metal5 11.41%, TopMetal1 5.75% and TopMetal2 0.00% (stepping B within
0.05% of each). The density rules are those of the filled chip: the GDS
carries no fill and no TopMetal2, as in 1.0 and 1.1.

========================== ========== ========== ========== ==========
Main and density markers   1.1 base   1.1 B      1.2 base   1.2 B
                           (R016)     (R016)
========================== ========== ========== ========== ==========
metal1_pin_Offgrid         9,216      9,216      9,216      9,216
Global densities           8          8          8          8
Density windows            131        130        132        132
========================== ========== ========== ========== ==========

4. Extra rules on tiles
=======================

The extra rules ran with scripts/kit_drc_tiles.py (the command of make
kit_drc_extra) on 4 x 2 tiles with a 32 um halo, four tiles of each
stepping at a time, beside the main rules and then beside make record.
Every tile's deck finished (exit 0): 1,825 to 3,311 s a tile, at most 1.49
GB a tile, 5.15 GB for the four tiles of a stepping at the most. A
stepping took 5,348 s (base) and 5,362 s (stepping B).

The merge of the tiles then stopped on both steppings with exit 2:

::

    kit_drc_tiles: FAILED: placements of cell RM_IHPSG13_1P_COLUMN_128$1:1 do not match the report's own reference
    kit_drc_tiles: no result: 4 of the tile checks failed

The deck reports a marker once in the cell that holds it. In 1.1 every
cell variant in the reports was one of orientation (r0, m90 and so on),
and the script took the placements of that orientation. In the 1.2 tiles
the deck also wrote numbered variants (variant 1 of the cut SRAM column
RM_IHPSG13_1P_COLUMN_128$1, holding one NW.a marker, in tiles r0c1, r0c2,
r1c1 and r1c2), whose markers depend on the surroundings and whose report
names a single placement. The script matched that variant against no
orientation and stopped, as it is written to do for a report that it
cannot place. Commit ac4caef puts the markers of a numbered variant at
every placement of the cell, after the same check that the report's
example is among them, so that no marker is left out (one may be counted
where it is not). Given a copy of a base tile report whose numbered
variant's example was moved by 500 um, the merge still stops with exit 2
on that cell.

The tile reports were then merged again with --merge-only (7 s a
stepping), without running the decks again:

::

    rule                   placed in cells  cells
    M2.c1                      10        7  RM_IHPSG13_2P_ROWDEC6:m0 RM_IHPSG13_2P_ROWDEC6:m90 RM_IHPSG13_2P_ROWDEC6:r0 RM_IHPSG13_2P_ROWDEC6:r180
    kit_drc_tiles: 10 markers placed on npusch_rx from 8 tiles (4x2, halo 32.0 um) in 7 s

Stepping B gave the same 10 markers. Each is a Metal2 end cap of a Via1
in the row decoder of the kit's two-port SRAM, in turbo banks 0 to 3.
Each lies 97.44 um west and 37.80 um south of one of the 10 markers of
1.1 (R016 section 6), in the same cell and orientation, so they are the
same markers on banks that moved with the smaller outline. The NW.a markers
of the numbered variants lie in the halos, where the tiles cut the SRAM
columns, and none is counted. None of the 10 lies in the block's own
cells or wires.

So every main, density and extra rule of the kit has run on both 1.2
steppings. Their markers are all in the kit's SRAM views (off-grid pins
and M2.c1) or come from the missing fill (density), as in 1.1, and the
project does not change either. They are not a pass, and they stand open
in the README.

5. make record and make release
===============================

`make record` ran in the clone of dddb977 on the build of R018, which it
did not rebuild: its route and grid checks of the two late changes passed
again, and then the sign-off command ran with --record on each
configuration, one after the other:

::

    SIGNOFF PASS npusch_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Each run ended with exit 0, and the target with exit 0 after 4,557 s. The
runs/signoff.csv that it wrote is byte for byte the record of R018, so the
release bars that R018 judged were judged against this record.

`make release` then ran in the same clone, against that record:

::

    SIGNOFF PASS npusch_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npusch_rx-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS npusch_rx-eco2: 31 passed; not applicable: rebuilt, levels, faults

Each run ended with exit 0, and the target with exit 0 after 4,164 s.

6. The test command in two branches
===================================

CI ran the test command's targets one after the other: 2,030 s on the
landing of 6d95902, over the 30 minutes that CI aims at. The targets on
the RTL (model tests, unit benches, the testbench with its coverage and
mutants, the four-state run) read nothing that the flow writes, so `make
ci` now runs them in one branch and the flow with its checks, the early
sign-off, both late changes and every equivalence in the other, side by
side; only the flow branch touches the stage stamps. A clean clone of
6d95902 with the new Makefile (the Makefile of a11845a) and an empty HOME
took 1,156 s through .ci/run, with both kit DRC decks of section 3
running on the same machine: the tests branch ended after 1,151 s and
the flow branch after 1,153 s, each with exit 0. With a missing target in
either branch, `make ci` ended with exit 2 and named the branch. After
the decks and the sign-off runs had ended, a clean clone of 4c8f4de took
879 s through .ci/run on the otherwise idle machine (tests branch 874 s,
flow branch 877 s, exit 0).

7. Views at each corner
=======================

The hand-off timing views of the clean run are written in a session a
corner (flow/views.tcl). The clock-to-output of m_axis_tlast at the
smallest load reads 1.233 ns in the fast view, 1.918 ns in the typical
view and 3.137 ns in the slow view of the base, so the fast view does not
carry the slow delays.

8. Not checked here
===================

The markers of the numbered variants were not looked at one by one
beyond their tile and rule. The power of 1.2 (31.62 mW, above the 26.60
mW of 1.1) is unchanged by these runs (R017 section 8).
