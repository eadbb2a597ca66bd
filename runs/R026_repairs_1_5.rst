==============================================
R026 Four RTL repairs and the 1.5 layout
==============================================

1. Purpose
==========

Four faults of the RTL were seen at the ports of both steppings: an OKAY
cancel followed by its block, region zeroing that starves high
descriptors, REs after an allocation's last RE lost on a shared tone, and
a register reset of the minimum length that leaves queued blocks. These
runs mend them (commit ac736b9), add a testbench test for each, and lay
the repaired design out again as release 1.5, with the three late-change
stages run again on the new base.

2. RTL and tests
================

Each test runs at the ports in a run that the bench already had, since
the sign-off allows twelve bench runs (+test=phases,cancel_race,
resets,reset_flush, saturated,zero_order and smoke,shared_tone).
`signoff run --only bench` gave the following results.

============================ ================================= ==================
Run                          RTL before ac736b9                RTL of ac736b9
============================ ================================= ==================
phases,cancel_race           fail, 4 errors (offsets 61, 62)   pass
resets,reset_flush           fail, 10 errors (19 to 23 left)   pass
saturated,zero_order         fail, 11 errors (13 to 23 late)   pass
smoke,shared_tone            fail, 5 errors (gaps 0 and 48)    pass
other eight runs             pass                              pass
bench_drain_cycles           192,886                           192,887
============================ ================================= ==================

The drain figure grows by one cycle because a completed block now enters
the decoder queue one cycle after the combiner's push. make unit passes
13 of 13 once the release pairs carry the repair diff (a9cf3f3). A clean
clone of c41d4c2 with an empty HOME passed .ci/run in 3,229 s (tests
branch 1,895 s) beside sign-off runs and kit decks.

Directed checks outside the repository measured the zeroing of 24
regions in a row at 145 cycles a region (3,480 cycles), against the 3,456
that the specification gave; the specification now gives 3,480.

3. Layout
=========

Variants A to E and H were built from synthesis to GDS with the three
late-change stages, F and G as far as the routed base, and each was read
on its paths before the next. The figures are the metal
stage's worst threshold-cone setup, and make check_clock_tree and the
workload's power at the slow and typical corners.

=== ========================================== =========== ========= ======== ======== ======== ========
Run Flow                                       Metal stage Insertion Spread   OCV      Skew     Power
=== ========================================== =========== ========= ======== ======== ======== ========
A   1.4 flow on the repaired netlist           -1.717 ns   not read  not read not read not read not read
B   A, LOOP_CONTROL moved beside the loop      +1.000 ns   3.179 ns  0.211 ns 0.221 ns 0.517 ns not read
C   B, extraction repair, 45 trunk cells sized +1.035 ns   2.869 ns  0.297 ns 0.214 ns 0.598 ns not read
D   C, touch-up up to three passes             +0.963 ns   2.867 ns  0.273 ns 0.219 ns 0.502 ns 27.58 mW
E   D, only the four repeaters sized (b59e6e2) +0.908 ns   2.963 ns  0.259 ns 0.229 ns 0.495 ns 27.06 mW
F   E, 0.1 ns routing allowance in the balance not run     not read  0.315 ns not read not read not read
G   E, one touch-up pass                       not run     2.962 ns  0.330 ns 0.224 ns 0.601 ns not read
H   E, allowance after routing only (304cbec)  +0.878 ns   2.862 ns  0.230 ns 0.219 ns 0.501 ns 26.77 mW
=== ========================================== =========== ========= ======== ======== ======== ========

Limits: insertion 3.0 ns, leaf spread 0.25, OCV share 0.2, skew 0.6 ns,
power 27.0 mW. The cause of each step:

- A: the threshold compare of stepping B missed setup because global
  placement had left KP_SHIFT and KI_SHIFT at y = 1019 um, and the loop
  field with them 770 um from the frequency field. B moves them onto the
  finish_frequency centroid after global placement.
- B: the base missed setup by 0.102 ns on one SRAM read bit behind a
  buf_1 on 0.29 pF after the second touch-up, and the clk insertion was
  3.179 ns. The latest register sat behind four inv_4 in a row from the
  clk pin (0.6 ns shared by all). A trial of B without the anchor gave
  3.009 ns and 0.208 ns, so the anchor is not the cause.
- C: setup and hold are repaired on the extraction after each route, and
  every clk tree cell above the unit gates that drives only tree cells and
  gates is sized up. The skew came to 0.598 ns.
- D: the touch-up repeats on new extractions. Its sign-off of the base
  (section 4) failed the power goal, 7.60 mW in the clock group against
  6.21 mW on 1.4.
- E: only the repeater chain is sized. The power, from
  `signoff run --only power,ir,goals`, is still 0.056 mW over the goal:
  474 balance buffers draw 0.54 mW (143 and 0.15 mW on 1.4). The first
  pass's balance on estimates ended one branch 0.09 ns past the latest
  register once routed (2.731 to 2.821 ns), and the second pass added 225
  buffers behind it.
- F and G were not kept. F, with the allowance in the first touch-up on
  the placed tree as well, left 1,012 buffers there and a spread of 0.315
  ns; G misses the skew requirement.
- H keeps the allowance to the passes on the routed extraction, where the
  estimate's error was read. The first pass adds 3 buffers and the latest
  register stays (2.731 to 2.725 ns): 210 balance buffers in all, 0.25 mW,
  and 26.77 mW for the workload (sign-off's power check alone). The OCV
  share, 0.219 ns between a SISO alpha_lifo entry and u_context_table's
  clock pin, is the one clock figure left over its limit. The touch-up
  only delays early branches, so it cannot shorten the late one.

4. Sign-off
===========

The whole sign-off ran on the base of D from a clean clone of c41d4c2:
SIGNOFF FAIL, 28 of 29 checks passed, the goals check failing on 27.582
mW. The run was stopped before the three late-change configurations.

`make -j 2 signoff` then ran on the base of H in the working checkout at
304cbec, without --record. npusch_rx gave SIGNOFF FAIL with 29 checks
passed and one failed, the record: the figures are compared with the 1.4
record in runs/signoff.csv, and four of them moved beyond its tolerance,
as a changed design must.

    fail cell_area_um2: 2.4407e+06, recorded as 2.3886e+06 (within 4.78e+04)
    fail power_mw: 26.773, recorded as 25.817 (within 0.516)
    fail synth_cells: 1.0545e+05, recorded as 1.0285e+05 (within 2.06e+03)
    fail wire_length_um: 9.7145e+06, recorded as 9.3377e+06 (within 1.87e+05)

A run with --record writes the 1.5 record and takes the record item out,
and has not been made. The other figures of the base of H are given in the
following table.

=========================== ===========================
Figure                      npusch_rx, H (304cbec)
=========================== ===========================
Setup, slow                 +0.219 ns
Hold, fast                  +0.030 ns
Shift setup, slow           +22.845 ns
Power, typical              26.77 mW (goal 27.0)
Static drop                 0.11% (1.36 mV)
Cells synthesized, placed   105,446, 134,581
Registers                   22,044
Mutants, all and control    86.7%, 85.0%
bench_drain_cycles          192,887
=========================== ===========================

Of the own checks of the base only check_clock_tree failed, on the OCV
share (0.219 ns); the release 1.2 proof with the repairs applied, scan
shift, reset unknowns, clock gating, idle power, spare check and route
check passed. npusch_rx-eco1 then gave SIGNOFF FAIL with 29 checks passed
and two failed, the record (as above) and the mutants:

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    survivor 6 (all): rtl/ingress.sv:628: u_ingress.write_select[1] stuck at 1 in 'write_select[n] & is_dmrs', in the logic of u_ingress.slot_last
    survivor 15 (all): rtl/allocation_control.sv:129: the value after 'if (activate_pulse[n]) begin' inverted, in the logic of u_allocation_control.final_repetition

Both survivors sit in the new last-RE logic, as on the base (below), so
the mutant bar is a fault of the tests and needs a better test. The run
was stopped before npusch_rx-eco2 and npusch_rx-metal, which have not been
signed off on a 1.5 base.

Of the 50 mutants of the base of H, 7 survived. Three sit in the new
last-RE logic (ingress.sv slot_last, allocation_control.sv
final_repetition and repetition_count): shared_tone sends allocations of
one repetition only, on one tone, so a flag that marks the first
repetition as the last, or one allocation's DMRS that sets another's
slot_last, is not seen.

5. A test of the last-RE logic
==============================

The model case tone_chains (ce331aa) puts descriptors 0 to 11 on carrier
1, tone 21 and descriptors 12 to 23 on carrier 3, tone 40, all Active at
once, each with more than one repetition or repeated slots. The two
chains run side by side, symbol by symbol; the order of their REs inside
a symbol is picked slot by slot so that a DMRS of one chain falls between
the DMRS and the last data RE of a slot of the other, in the final
repetition (all but descriptor 3) and in the last slot (all but
descriptor 23, the last to end). DESC_COUNT of every descriptor is read at
the end, since a data RE that goes to the wrong descriptor leaves the
right one's slot-buffer entry stale even where its block still decodes.
It rides in the absent run (+test=absent,tone_chains).

`signoff run --only lock,design,bench` on copies of the tree gave the
following results. The two mutants were written into the RTL by hand as
sign-off's mutant list describes them.

=============================================== ==========================================
RTL                                             absent,tone_chains
=============================================== ==========================================
head (ce331aa)                                  pass; the other eleven runs pass
before ac736b9                                  fail, 20 errors (packet 3 word 9 first)
mutant 6: slot_last of descriptor 1 set by any  fail, 20 errors (packet 5 word 15 first)
allocation's DMRS
mutant 93: repetition_count and                 fail, 1 error: DESC_COUNT of descriptor 8
final_repetition of descriptor 7 updated except reads 0x00030014, expected 0x00000014
when it starts a repetition
=============================================== ==========================================

Under mutant 93, descriptor 7 took the three data REs ahead of the DMRS
of descriptor 8's first slot; descriptor 8's block still decoded, and
only its STALE count shows the loss. A first version of the case, without
the DESC_COUNT reads, passed on mutant 93.

Mutant 15, the value set at activation in allocation_control.sv inverted
in the logic of final_repetition, was not written by hand. The clean
sign-off below caught it, as it did mutants 6 and 93, in the run
test=absent,tone_chains.

6. Sign-off of 1.5 from a clean clone
=====================================

A clean clone of ce331aa with an empty build folder ran `make -j 2
signoff SIGNOFF_FLAGS=--record`: the flow from synthesis, the three
late-change stages, every own check and the sign-off command whole on
each configuration. The final DEFs of the base and of the metal-only
stepping are byte for byte those of the working build of H at 304cbec
(SHA-256 4408825cfe9e4848 and 848c4d552f93e28c), and the base's figures
equal section 4's.

- npusch_rx-eco1 and npusch_rx-metal: SIGNOFF PASS, 30 checks each.
- npusch_rx: SIGNOFF FAIL, 28 checks passed and drc ended in error. Its
  wells deck got SIGTERM: a command that stopped the kit deck of section 7
  named its processes by the deck's file name, which the sign-off's wells
  run shares. The base's sign-off ran again alone with --record (make
  signoff_base) and gave SIGNOFF PASS, 29 checks; drc passed in 1,780 s.
- npusch_rx-eco2: SIGNOFF FAIL, 29 checks passed and frozen failed on its
  exception u_register_file.eco_leaf_*, which matched no change. On the
  1.5 base the gate of the other LOOP_CONTROL fields has room on its
  leaves for the ten threshold flops, so the stage copies no leaf buffer.
  c3b0e56 takes the exception out, and the configuration's sign-off ran
  again with --record in the same clone pulled to c3b0e56 (make
  signoff_eco2). The first such run was killed by the kernel for memory
  at 940 s, while the kit deck of section 7 and four tiles ran beside it;
  the next, with only tiles beside it, gave SIGNOFF PASS, 30 checks.
- runs/signoff.csv is the record that the four passing runs wrote.
- Own checks: only check_clock_tree failed, on each of the four, on the
  OCV share at the slow corner (0.219 ns against 0.2 ns).

======================== ========== ========== ========== ==========
Figure                   npusch_rx  eco1       eco2       metal
======================== ========== ========== ========== ==========
Setup, slow              +0.219 ns  +0.219 ns  +0.214 ns  +0.222 ns
Hold, fast               +0.030 ns  +0.030 ns  +0.030 ns  +0.030 ns
Shift setup, slow        +22.845 ns +22.845 ns +22.793 ns +22.811 ns
Power, typical           26.77 mW   26.80 mW   26.81 mW   26.85 mW
Cells synthesized        105,446    105,445    106,415    106,415
Cells placed             134,581    134,620    134,719    134,581
Added, removed (frozen)  -          100, 61    99, 0      0, 0
Nets rerouted            -          180        342        642
Mutants, all and control 93.3%, 90% 90.0%, 90% 90.0%, 90% 90.0%, 90%
Static drop              0.11%      0.11%      0.11%      0.11%
Idle power share         9.6%       9.5%       9.5%       9.5%
clk OCV share, slow      0.219 ns   0.219 ns   0.219 ns   0.219 ns
======================== ========== ========== ========== ==========

The surviving mutants are 21 (core_reset never reset), 29 (a bit of
turbo_load's parity magnitude) and on the late changes 17 (a bit of the
extrinsic scaler's compare), with 96 and 98 in the control draw; none is
in the logic of ac736b9. The metal-only stage wires 267 spares (263 on
1.4) and changes Metal2 to Metal5 and Via1 to Via4 alone (make
compare_masks); the spare reach left is 327.5 um. The clk tree's touch-up
added 210 buffers (207, 3 and 0 in its three passes).

The OCV share is five hundredths of the unshared insertion of its two
sinks: the SISO alpha_lifo entry arrives at 2.726 ns nominal, the
context table's clock pin at 2.444 ns, and they share 0.40 ns, so 4.37 ns
is unshared; 0.2 ns needs 4.0 ns. A deeper common trunk adds to both
arrivals alike and leaves the figure as it is, so it needs a shorter tree
below the trunk, a change of the tree stage that this run did not make.

7. Kit decks on the 1.5 GDS
===========================

The kit's extra rules ran with `make kit_drc_extra` on 4x2 tiles of the
base's GDS of the clean clone, four at a time beside the sign-off runs.
All 8 tiles ended with exit 0, in 2,856 to 4,356 s each, at most 1.62 GB
a tile, and gave nine markers, the same as on 1.4 (R025):

    rule                   placed in cells  cells
    M2.c1                       9        8  RM_IHPSG13_2P_ROWDEC6:m0 RM_IHPSG13_2P_ROWDEC6:m90 RM_IHPSG13_2P_ROWDEC6:r0 RM_IHPSG13_2P_ROWDEC6:r180
    kit_drc_tiles: 9 markers placed on npusch_rx from 8 tiles (4x2, halo 32.0 um) in 7288 s

The same target on stepping B's GDS (REVISION=metal) ended the same way:
8 tiles with exit 0, in 2,691 to 4,206 s each, at most 1.55 GB a tile,
and the same nine M2.c1 markers, line for line (the marker values of the
two merged reports are equal). Nothing is marked in the block's own cells
or wires on either stepping.

The main and density rules (`make kit_drc` with --disable_extra_rules,
two parts) on the base did not finish. The first run was stopped after 16
minutes so as to leave memory to the sign-off; the second ran for 101
minutes and was stopped by a memory watchdog at 2 GB available, in the
minute in which the kernel killed the npusch_rx-eco2 sign-off run. A
kit deck with every rule, four tiles and a sign-off run do not fit in the
machine's 47 GB together. They did not run on stepping B.

8. Not run
==========

make release, make signoff_paths, make static_report and make
check_clock_tree_routed on 1.5; the kit's main and density rules on
either 1.5 stepping; a clean clone's .ci/run after c41d4c2.

9. Figures for the integration notes
====================================

The integration notes take their power, clock, scan and spare figures
from the clean clone of section 6: sign-off's ir and power results, make
idle_power, make check_clock_tree at the slow and fast corners, the scan
stitching of make scan_shift and make check_spares on each stepping.
`make crossing_slack` then read the endpoint tables of that clone's four
passing sign-off folders (npusch_rx, npusch_rx-eco1 and npusch_rx-metal
at ce331aa, npusch_rx-eco2 at c3b0e56), each with exit 0. Its worst slack
of each kind over the three corners, in ns:

=================== ============== ========= ======= ======= =======
Crossing            Check, corner  npusch_rx eco1    metal   eco2
=================== ============== ========= ======= ======= =======
axil_clk to clk     hold, fast     +0.103    +0.103  +0.103  +0.105
clk to axil_clk     hold, fast     +0.279    +0.279  +0.279  +0.277
axil_clk to clk     setup, slow    +0.624    +0.625  +0.440  +0.442
clk to axil_clk     setup, slow    +2.012    +2.012  +1.517  +2.020
=================== ============== ========= ======= ======= =======

On both shipped steppings (npusch_rx and npusch_rx-metal) the script
gives the same two limits: the clk pin may arrive up to 0.103 ns after
axil_clk, and axil_clk up to 0.279 ns after clk. The hold paths are the
same on both, u_register_file.done_clear_strobe[21] to
u_stream_output.done[21] and u_allocation_control.alloc_active[1] to
u_register_file.cancel_strobe[1]. The setup slack of axil_clk to clk
falls on stepping B (ki_shift[3] to finish_frequency[14]) but stays above
the 0.279 ns that the hold of clk to axil_clk allows. On 1.4 the two limits were 0.052 and 0.321 ns
(R025), so a chip tree built to the 1.4 figures could let axil_clk arrive
up to 0.042 ns later than 1.5 allows.

Stepping B's ten threshold flops join scan chain 15 on 1.5 (chain 14 on
1.4): the metal-only stage joins the chain that holds the loop field's
flops, and the 1.5 base's stitching put that field on chain 15.
