=====================================
R016 Clean run of release 1.1
=====================================

1. Purpose
==========

This run signs off release 1.1 from a clean clone of commit dc11487, the
first commit with the clock trim of R015. The build folder was empty, and
the locked folder was beside the clone, so the lock check was judged. The
run builds the base and both late changes to GDS. It runs every own check
on each database, and then the sign-off command whole on each
configuration, first with --record and then with --release. The kit's
extra DRC rules then ran on the final GDS of both steppings.

2. How it ran
=============

`make -j 2 signoff SIGNOFF_FLAGS="--record --release"` built every
revision, ran all own checks and wrote the hand-off views (94 minutes).
The sign-off command refused the two flags together, and its three runs
inside make ended at once with exit 2:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Each configuration then got its own runs, one at a time under the same lock
as make's (build/signoff.lock): `signoff run signoff/NAME.toml -j 8
--record` on npusch_rx, npusch_rx_eco1 and npusch_rx_eco2, then the same
runs with --release. The make target itself therefore ended with exit 1
on its three refused steps. Its own checks and views are judged from its
log below.

The tiled extra-rule DRC ran beside the sign-off runs, four tiles of each
stepping at a time. Memory fell to 5 GB free while the stepping-B sign-off
ran its DRC. The tile processes were marked first in line for the kernel's
out-of-memory killer, and none was killed.

3. Own checks (make, exit status of each revision)
==================================================

::

    checks base: exit 0
    checks eco1: exit 0
    checks eco2: exit 0

================================ ============= ============= =============
Own check                        Base          ECO 1         Stepping B
================================ ============= ============= =============
Route check                      22 of 22      (base)        (base)
Floorplan and scan               pass          pass          pass
clk skew with OCV, slow          0.467 ns      0.467 ns      0.466 ns
clk leaf spread, slow            0.200 ns      0.200 ns      0.199 ns
clk macro offset, OCV, slow      0.082, 0.185  0.082, 0.185  0.082, 0.185
axil_clk to clk, slow            0.114 ns      0.114 ns      0.116 ns
A_DOUT load                      pass          pass          pass
Idle share                       8.9%          8.8%          8.9%
Flops behind gates               99.9%         99.9%         99.9%
Equivalence, four-state run      pass          pass          pass
================================ ============= ============= =============

Idle share is the standard-cell power of the idle window over that of the
load window: 2.026 of 22.830 mW (base), 2.026 of 22.930 mW (ECO 1) and
2.036 of 22.930 mW (stepping B). The ECO 1 and stepping-B checks begin
with each late change's model tests and unit benches.

4. Sign-off with --record
=========================

::

    SIGNOFF PASS npusch_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Runs took 34, 37 and 36 minutes. runs/signoff.csv is the record that these
runs wrote. The figures, with R014 for the base before the trim:

=========================== ========== ========== ========== ==========
Figure                      R014 base  R016 base  ECO 1      Stepping B
=========================== ========== ========== ========== ==========
Power, mW                   26.46      26.60      26.63      26.64
  sequential                10.94      10.94      10.94      10.94
  clock                     6.48       6.61       6.61       6.61
  combinational             6.78       6.79       6.81       6.81
  macros                    2.27       2.27       2.27       2.27
Setup, slow, ns             +0.186     +0.186     +0.186     +0.186
Hold, fast, ns              +0.078     +0.074     +0.074     +0.074
Shift setup, slow, ns       +22.903    +22.903    +22.903    +22.888
IR drop, VDD                0.06%      0.06%      0.06%      0.06%
Mutants, all and control    93.3, 90   93.3, 90   90.0, 90   90.0, 90
Placed cells                153,168    153,509    153,551    153,650
Cells added, moved (goals)                        102, 0     99, 0
Drain cycles                192,886    192,886    192,886    192,886
=========================== ========== ========== ========== ==========

The trim's 129 buffers and the hold repair after them cost 0.13 mW of clock
power and 4 ps of hold.

5. Sign-off with --release
==========================

The release bars compare every figure with the record above and fail on
any open item. signoff/pending is empty:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS npusch_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npusch_rx-eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npusch_rx-eco2: 31 passed; not applicable: rebuilt, levels, faults

The runs took 36, 34 and 36 minutes. Both steppings of release 1.1 are
signed off.

6. Kit DRC with the extra rules
===============================

The GDS files of the base and of stepping B from this run were copied out
of the build folder and checked with the kit's decks, unchanged.

The extra rules ran with scripts/kit_drc_tiles.py (the command that make
kit_drc_extra runs) on 4 x 2 tiles with a 32 um halo, four tiles at a time
for each stepping. That took 119 minutes (base) and 121 minutes (stepping
B), with at most 1.6 GB for a tile:

::

    rule                   placed in cells  cells
    M2.c1                      10        7  RM_IHPSG13_2P_ROWDEC6:m0 RM_IHPSG13_2P_ROWDEC6:m90 RM_IHPSG13_2P_ROWDEC6:r0 RM_IHPSG13_2P_ROWDEC6:r180
    kit_drc_tiles: 10 markers placed on npusch_rx from 8 tiles (4x2, halo 32.0 um) in 7134 s

Stepping B gave the same 10 markers in 7,235 s. Each one is a Metal2 end
cap of a Via1 inside the row decoder of the kit's two-port SRAM, in the
four turbo banks (RM_IHPSG13_2P_256x32_c2_bm_bist). None lies in the
block's own cells or wires. In deep mode the count of this rule depends
on the tiling, so the 6 of the untiled 1.0 run (R010) are not a count to
compare with.

The main and density rules ran with the kit's run_drc.py
--disable_extra_rules (the command of make kit_drc with
KIT_DRC_FLAGS=--disable_extra_rules), at three parts for the base. The
base run took 84 minutes. Its angle table was killed by the kernel for
want of memory (exit 137), while a sign-off run shared the machine. That
table was then run again alone (its result is in section 7). The other tables gave:

=================================== ========= ========================================
Rule                                Markers   Where
=================================== ========= ========================================
metal1_pin_Offgrid                  9,216     Metal1 pin shapes of the nine
                                              single-port SRAMs, as in 1.0 (R010)
M1.j to M5.j, TM1.c, TM2.c, AFil.g  8         global densities of the whole die
M1Fil.h to M5Fil.h                  131       800 x 800 um windows below 25% metal
Every other main rule               0
=================================== ========= ========================================

The density markers come from the GDS, which has no metal fill and no
TopMetal2. Global densities of the base: Activ 33.09%, Metal1 27.29%,
Metal2 14.82%, Metal3 19.65%, Metal4 18.65%, Metal5 10.60%, TopMetal1
5.71%, TopMetal2 0.00%. These are rules of the filled chip, as in 1.0.

On stepping B the same run, at two parts, had its density and nwell
tables killed in the same way. Those two tables were run again alone. The
results of the reruns on both steppings are in section 7.

Kit DRC with every rule is therefore not clean on either stepping. All of
its markers lie in the kit's SRAM views or come from the missing fill, and
the project does not change either. They stand open in the README.

7. Reruns of the tables that were killed
========================================

Each table that the kernel killed was run again alone on the same GDS,
with the kit's run_drc.py and the same flags: --table=angle or
--table=nwell, and --density_only for the density rules.

=========================== ============ ===========================================
Run                         Time         Markers
=========================== ============ ===========================================
Base, angle table           34 minutes   0
Stepping B, main rules      96 minutes   9,216 metal1_pin_Offgrid, as on the base
Stepping B, nwell table     10 minutes   0
Stepping B, density rules   22 minutes   138: 8 global densities and 130 windows
                                         (M1Fil.h to M5Fil.h)
=========================== ============ ===========================================

Stepping B's global densities are within 0.05% of the base's: Activ
33.10%, Metal1 27.30%, Metal2 14.84%, Metal5 10.63%, TopMetal1 5.71%.
So every main, density and extra rule of the kit has run on both
steppings. Their markers are all in the kit's SRAM views (off-grid pins
and M2.c1) or come from the missing fill (density).
