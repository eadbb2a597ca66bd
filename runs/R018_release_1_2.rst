======================================
R018 Clean runs of release 1.2
======================================

1. Purpose
==========

These runs sign off release 1.2 from clean clones, with an empty build
folder and the locked folder beside each clone, so the lock check was
judged. Each builds the base and both late changes to GDS, runs every own
check on each database and the sign-off command whole on each
configuration with --record, and writes the hand-off views. The release
bars follow with make release.

2. How it ran
=============

The first clean run took commit 5c50236, the frozen 1.2 RTL (1ab84b1) on
its frozen outline. `make -j 2 signoff SIGNOFF_FLAGS=--record` took 79.5
minutes and ended with exit 2 on one step:

::

    checks base: exit 0
    signoff base: exit 0
    checks eco1: exit 0
    signoff eco1: exit 0
    checks eco2: exit 0
    signoff eco2: exit 1

The sign-off run of stepping B failed its frozen check alone (29 passed):

::

    clock_tree   fail   1 changes: u_register_file.eco_leaf_1 (added)

The second change copies a leaf buffer where every leaf below the
register file's root gate is full (R017 section 6), and the configuration
listed only the ten new flops as allowed changes of the clock tree.
Commit dddef80 lists the copied leaf with its reason.

The second clean run took commit dddb977, which adds that entry, the
second hold round of the ECO stage, the kept repeater of the first change's
stage and the documents. Its layout is the same as the first run's (final
DEF of the base, ECO 1 and stepping B unchanged). `make -j 2 signoff
SIGNOFF_FLAGS=--record` took 72.8 minutes and every step ended with exit
0:

::

    checks base: exit 0
    signoff base: exit 0
    checks eco1: exit 0
    signoff eco1: exit 0
    checks eco2: exit 0
    signoff eco2: exit 0

runs/signoff.csv is the record that it wrote. make release followed in
the same clone (section 5). The figures below are those of the second
run.

3. Own checks
=============

Every own check passed on all three revisions. Their figures are listed
in the following table.

================================ ============= ============= =============
Own check                        Base          ECO 1         Stepping B
================================ ============= ============= =============
Route check                      pass          pass          pass
Floorplan and scan               pass          pass          pass
clk insertion, slow              2.533 ns      2.538 ns      2.539 ns
clk skew with OCV, slow          0.479 ns      0.485 ns      0.485 ns
clk leaf spread, slow            0.205 ns      0.211 ns      0.211 ns
clk macro offset, OCV, slow      0.085, 0.188  0.085, 0.189  0.085, 0.189
axil_clk to clk, slow            0.029 ns      0.028 ns      0.029 ns
A_DOUT load, worst (slow)        7.53 fF       pass          pass
Idle share                       6.7%          6.7%          6.7%
Flops behind gates               99.9%         99.9%         99.9%
Equivalence, four-state run      pass          pass          pass
================================ ============= ============= =============

Idle share is the standard-cell power of the idle window over that of the
load window: 1.676 of 24.830 mW (base) and 1.676 of 24.930 mW (ECO 1 and
stepping B). The four-state run of the netlist checked 4,346 cycles after
reset with no unknown control output.

4. Sign-off with --record
=========================

The main figures of each configuration are listed in the following table
(sign-off report of each run; stepping B's power by group from the first
run, on the same layout).

================================ ============= ============= =============
Figure                           Base          ECO 1         Stepping B
================================ ============= ============= =============
Verdict                          PASS (29)     PASS (30)     PASS (30)
Die area                         6,912,111 um2 6,912,111 um2 6,912,111 um2
Placed cells                     124,502       124,602       124,702
Power, workload                  31.62 mW      31.71 mW      31.71 mW
Sequential, clock, comb., macros 17.05, 6.15,  17.07, 6.16,  17.07, 6.16,
                                 6.15, 2.27    6.21, 2.27    6.21, 2.27
Setup, slow                      +0.217 ns     +0.094 ns     +0.094 ns
Hold, fast                       +0.058 ns     +0.058 ns     +0.058 ns
Shift setup, slow                +24.123 ns    +24.123 ns    +24.112 ns
IR drop, VDD and VSS             0.062, 0.055% 0.062%        0.062%
Mutants, all and control         93.3, 90%     90.0, 90%     90.0, 90%
Cells added or resized, moved                  166, 0        100, 0
================================ ============= ============= =============

The power by group against 1.1 and its cause are in R017 section 8.

5. Release bars
===============

`make release` then ran the sign-off command with --release on each
configuration in the same clone, one after the other, comparing the
figures with the record of section 4:

::

    SIGNOFF PASS npusch_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release npusch_rx: exit 0
    SIGNOFF PASS npusch_rx-eco1: 31 passed; not applicable: rebuilt, levels, faults
    release npusch_rx_eco1: exit 0
    SIGNOFF PASS npusch_rx-eco2: 31 passed; not applicable: rebuilt, levels, faults
    release npusch_rx_eco2: exit 0

Each --release run empties the folder that the --record run of its
configuration wrote, so the figures of section 4 come from the record and
the logs.

6. Kit DRC
==========

The kit's decks with every rule (make kit_drc and make kit_drc_extra) were
started on the GDS of the 1.2 base and stepping B (from the working
build, whose DEF equals the clean runs') beside the sign-off runs. The kernel killed three of their KLayout
processes for memory (7.8 to 10.2 GB each, marked first in line), and the
rest were stopped so that the sign-off runs kept the machine. No kit DRC
with every rule has finished on the 1.2 GDS. The sign-off command's own
DRC and LVS passed on all three configurations. The decks ran alone on
the GDS of this run afterwards (R019).

7. Not checked here
===================

The kit DRC above. The hand-off views were written and read back by make
views (base and stepping B) in both clean runs, and were not compared with
those of 1.1.

