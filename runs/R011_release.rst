=====================================
R011 Clean run of every revision
=====================================

1. Purpose
==========

make signoff was run on a clone with an empty build folder, to rebuild the
base and both late changes to GDS, run the project's own checks on each
database and the sign-off command whole on each configuration, with
--record so that runs/signoff.csv holds the figures that the release bars
compare with. The release bars (--release) were then applied to each
configuration on the same build.

2. What was run
===============

The clone of commit 380e286 ran make -j 2 signoff SIGNOFF_FLAGS=--record.
It built the base from synthesis to GDS, passed every own check of the
base and gave SIGNOFF PASS on it in 36 minutes. The late changes stopped
before they started: their start depends on final_fast.spef and
scan_chains.txt, which the extraction and the scan stitching write beside
their outputs, and with two jobs on an empty folder make looked for them
before those stages ran and found no rule:

::

    make: *** No rule to make target 'build/flow/final_fast.spef', needed by 'build/eco1/start.hash'.

Commit a77f447 gave both files a rule, and the same clone, updated to it,
ran the checks and sign-off runs of eco1 and eco2 on the same build folder.
The base's inputs did not change, so nothing of it was rebuilt. The first
sign-off run of eco2 was stopped by the kernel for want of memory while
the eco2 checks and a separate kit DRC run (R010) shared the machine:

::

    Out of memory: Killed process 19630 (python3) total-vm:20719764kB, anon-rss:15956400kB

It was run again alone. make views then wrote the hand-off views of the
base and of stepping B (72 checks of the views passed, 53 s).

3. Result
=========

The verdicts are listed in the following table.

=================== ======================== ===============================
Configuration       Sign-off (--record)      Own checks
=================== ======================== ===============================
npusch_rx           SIGNOFF PASS, 28 passed  all pass
npusch_rx-eco1      SIGNOFF PASS, 29 passed  all pass
npusch_rx-eco2      SIGNOFF PASS, 29 passed  all pass
=================== ======================== ===============================

The lock check reads not applicable in a clone, which has no locked folder
beside it, and rebuilt, levels, faults and record have nothing to judge in
these runs. Lines from the reports:

::

    SIGNOFF PASS npusch_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npusch_rx-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 733 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS npusch_rx-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The main figures are compared in the following table.

=================================== ========== ========== ==========
Figure                              Base       ECO 1      ECO 2
=================================== ========== ========== ==========
Setup slack, func, slow (ns)        +0.178     +0.178     +0.178
Hold slack, func, fast (ns)         +0.071     +0.071     +0.070
Setup slack, shift, slow (ns)       +20.106    +20.106    +19.634
Power of the workload (mW)          68.84      68.86      68.87
IR drop, VDD (%)                    0.13       0.13       0.13
Placed cells                        152,776    152,816    152,920
Registers                           21,743     21,743     21,753
Cells added, resized, moved         .          101, 0, 0  104, 0, 0
Mutants caught                      29 of 30   28 of 30   28 of 30
Idle power share (%)                10.7       10.7       10.8
Worst A_DOUT load, slow (fF)        7.18       7.18       8.14
clk OCV share, slow (ns)            0.150      0.150      0.150
Drain cycles                        192,886    192,886    192,886
=================================== ========== ========== ==========

4. Release bars
===============

After the record, signoff run --release was run on each configuration on
the same build (commit a77f447 with the recorded runs/signoff.csv, which is
the committed one). The record check now judges the figures against it.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS npusch_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS npusch_rx-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS npusch_rx-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The release leaves out the kit's extra DRC rules above 10,000 cells. They
were run once on the base GDS (R010). The later commit acad5d4 moves two
procedures of the ECO stages into flow/eco_checks.tcl, and the rebuilt
final.def and final.v of base, eco1 and eco2 are byte for byte those of
this run.
