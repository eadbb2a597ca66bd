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

Of the 50 mutants of D, 7 survived. Three sit in the new last-RE logic
(ingress.sv slot_last, allocation_control.sv final_repetition and
repetition_count): shared_tone sends allocations of one repetition only,
so a flag that marks the first repetition as the last is not seen. A test
with REPETITIONS above 0 on a shared tone is still to be written.

5. Not run
==========

The sign-off of the three late-change configurations on a 1.5 base, a
sign-off run with --record, the kit decks on any 1.5 GDS and make release
for 1.5.
