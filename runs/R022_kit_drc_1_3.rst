===========================================================
R022 Kit DRC with every rule, and the record, on release 1.3
===========================================================

1. Purpose
==========

R021 signed off release 1.3 (commit 43ef319) on both steppings from a
clean checkout, with the record written by `make -j 2 signoff
SIGNOFF_FLAGS=--record`. The extra rules had run on tiles of the base GDS
alone. These runs complete the kit's decks with every rule on the GDS of
both steppings, compare them with 1.2 (R019), and run `make record` and
then `make release` in the clone of the second clean run.

The clone was moved from 43ef319 to 6bfeb42 first. Only the README, the
documents, the run records and tools/README.rst changed between the two,
and none of them is an input of a stage, so neither target rebuilt a
stage.

2. Inputs
=========

===================== ================== ===================================================
GDS                   SHA-256            Source
                      (first 16 digits)
===================== ================== ===================================================
Base, main rules      93c5e0c6cf59b4c1   the second clean run's build/flow/final.gds
Base, extra rules     cac9de00d80b2cd2   the working build of b37eca2 (R021 section 6)
Stepping B            d035caf4b8b8b195   the second clean run's build/eco2/final.gds
===================== ================== ===================================================

The two base files differ only in the time stamps that the GDS writer puts
in each cell (3,144 bytes); their final DEFs are equal (907c48534cf10e5d),
as R021 found. The files were copied out of the build folder before the
decks ran.

3. Main and density rules
=========================

The main and density rules ran with the kit's run_drc.py
--disable_extra_rules at two parts (the command of make kit_drc with
KIT_DRC_FLAGS=--disable_extra_rules KIT_DRC_PARTS=2), base and stepping B
side by side, beside `make record` and the extra rules of stepping B.

Stepping B ran all 38 tables to "completed" in 4,789 s, exit 1 (markers).
On the base, the kernel ran out of memory when both angle tables
(about 8 GB each at that moment, 11 GB at their peak) met the sign-off
run of stepping B, and killed the base's angle table; the other 37
tables had completed, and the run ended with exit 1 after 4,149 s. The
angle table of the base then ran alone (run_drc.py --table=angle, 1,420
s, 11.5 GB) to "completed", with no marker. So all 38 tables have run on
each stepping. The markers, counted by scripts/drc_markers.py:

=================================== ========= ========= =======================================
Rule                                Base      Stepping  Where
                                              B
=================================== ========= ========= =======================================
metal1_pin_Offgrid                  9,216     9,216     Metal1 pins of the nine single-port
                                                        SRAMs: 1,024 in the cell of the
                                                        256x64 SRAM and 8,192 placed in the
                                                        top cell, all inside the footprints of
                                                        the eight 512x64 SRAMs
M1.j to M5.j, TM1.c, TM2.c, AFil.g  8         8         global densities of the whole die
M1Fil.h to M5Fil.h                  129       129       800 x 800 um windows below the
                                                        filler density (M1 4, M2 35, M3 28,
                                                        M4 27, M5 35)
Every other main and density rule   0         0
Total                               9,353     9,353
=================================== ========= ========= =======================================

The top-cell off-grid markers were placed by their centres against the
SRAM placements of each stepping's final DEF and the macros' LEF sizes,
with a short script outside the repository: all 8,192 lie in the eight
512x64 SRAMs, none outside. The global densities of the base are Activ
32.92%, GatPoly 22.15%, Metal1 27.30%, Metal2 14.94%, Metal3 19.13%,
Metal4 18.79%, Metal5 10.69%, TopMetal1 5.72% and TopMetal2 0.00%
(stepping B within 0.06% of each). The density rules are those of the
filled chip: the GDS carries no fill and no TopMetal2, as in 1.0 to 1.2.

========================== ========== ========== ========== ========== ========== ==========
Main and density markers   1.1 base   1.1 B      1.2 base   1.2 B      1.3 base   1.3 B
                           (R016)     (R016)     (R019)     (R019)
========================== ========== ========== ========== ========== ========== ==========
metal1_pin_Offgrid         9,216      9,216      9,216      9,216      9,216      9,216
Global densities           8          8          8          8          8          8
Density windows            131        130        132        132        129        129
========================== ========== ========== ========== ========== ========== ==========

The windows fall by one each on Metal1, Metal3 and Metal4 against 1.2.
The windows were not compared one by one.

4. Extra rules on tiles
=======================

The base ran in R021 (section 6, "Not checked here"): every tile exited 0, 6,105 s, and 10
M2.c1 in RM_IHPSG13_2P_ROWDEC6.

Stepping B ran with scripts/kit_drc_tiles.py on 4 x 2 tiles with a 32 um
halo, three tiles at a time (the command of make kit_drc_extra with
--jobs 3), beside the main rules and make record. Three tiles finished
(exit 0, 2,015 to 2,486 s). The out-of-memory kill of section 3 first took
the tile runs, which are first in line for it: three tiles were killed
(exit -9), the script ran them again as it is written to do, and then it
was itself killed. `kit_drc_tiles.py --resume --jobs 2` then ran the five
tiles that had not finished, beside make release:

::

    kit_drc_tiles: tile r1c2 exit 0 after 2045 s, peak 1.31 GB
    kit_drc_tiles: tile r0c1 exit 0 after 2565 s, peak 1.51 GB
    kit_drc_tiles: tile r0c2 exit 0 after 2005 s, peak 1.34 GB
    kit_drc_tiles: tile r0c3 exit 0 after 2015 s, peak 1.33 GB
    kit_drc_tiles: tile r1c3 exit 0 after 1580 s, peak 1.24 GB
    rule                   placed in cells  cells
    M2.c1                      10        7  RM_IHPSG13_2P_ROWDEC6:m0 RM_IHPSG13_2P_ROWDEC6:m90 RM_IHPSG13_2P_ROWDEC6:r0 RM_IHPSG13_2P_ROWDEC6:r180
    kit_drc_tiles: 10 markers placed on npusch_rx from 8 tiles (4x2, halo 32.0 um) in 5636 s

So every tile's deck finished once with exit 0. The list of placed markers
of stepping B is line for line that of the base: 10 M2.c1, each a Metal2
end cap of a Via1 in the row decoder of the kit's two-port SRAM, in turbo
banks 0 to 3. Each lies 18.24 um east and 7.56 um north of one of the 10
markers of 1.2 (R019 section 4), in the same cell and orientation: the
banks moved with the larger 1.3 outline (the core grew by 18.24 um in
width and 15.12 um in height). None lies in the block's own cells or
wires.

So every main, density and extra rule of the kit has run on both 1.3
steppings. Their markers are all in the kit's SRAM views (off-grid pins and
M2.c1) or come from the missing fill (density), as in 1.1 and 1.2, and the
project does not change either. They are not a pass, and they stand open
in the README.

5. make record and make release
===============================

`make record` ran in the clone on the build of the second clean run, which
it did not rebuild: the route and grid checks of the two late changes
passed again, and the sign-off command ran with --record on each
configuration, one after the other:

::

    SIGNOFF PASS npusch_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Each run ended with exit 0, and the target with exit 0 after 4,522 s,
with the decks of sections 3 and 4 beside it. The runs/signoff.csv that it
wrote is byte for byte the record of R021 (SHA-256 72fa0cd88a3078d1), so
the figures of the README stand.

`make release` then ran in the same clone, against that record:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS npusch_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npusch_rx-eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npusch_rx-eco2: 31 passed; not applicable: rebuilt, levels, faults

Each run ended with exit 0, and the target with exit 0 after 4,003 s, with
the extra rules of stepping B beside it.

6. Not checked here
===================

The density windows were not compared one by one with those of 1.2. The
off-grid markers were placed against the SRAM footprints by a script that
is not part of the project. The markers of the numbered cell variants
that lie in the tiles' halos were not looked at one by one.
