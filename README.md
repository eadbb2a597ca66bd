# npusch_rx

npusch_rx is a single-tone NB-IoT uplink shared-channel (NPUSCH) receiver
for IHP SG13G2 at 125 MHz. It takes resource elements from four receive
antennas, estimates the channel and the frequency offset of up to 24
pi/2-BPSK allocations, combines the antennas, accumulates soft bits over
repetitions in seven combine banks and turbo-decodes each transport block
of up to 448 bits (LTE rate 1/3, QPP interleaver, max-log-MAP, CRC-24A
early termination). Decoded blocks leave on a 32-bit AXI4-Stream port, and
allocations are configured over AXI4-Lite. The block is flat: 124,502
cells after routing (101,452 synthesized, SISO_COUNT = 1) and 13 SRAM
macros on a die of 2992.80 x 2309.58 um (6.91 mm2). It ships in two
steppings: stepping A (the base) and stepping B, which carries both late
changes (extrinsic scaling by 11/16, integrator hold below a correlation
threshold) as ECOs on the routed base database.

**Release 1.2 (area recovery), commit dddb977: signed off on both
steppings.** Each store's clock gate now
holds its registers, without the load multiplexer that 1.1 kept behind
it, and the outline was derived again from the smaller netlist: 6.2% less
die than 1.1, inside the goal of 7.05 mm2. A clean clone of dddb977 with
an empty build folder ran `make -j 2 signoff SIGNOFF_FLAGS=--record` with
every own check (run R018): npusch_rx, npusch_rx-eco1 and npusch_rx-eco2
gave SIGNOFF PASS, every own check passed on all three revisions, and
runs/signoff.csv is its record. `make release` then gave SIGNOFF PASS on
all three with the record compared (30, 31 and 31 items). In the same
clone, `make record` wrote the same record again and `make release`
passed again on all three, and the kit's decks
with every rule ran on the GDS of both steppings (R019): their markers
lie only in the kit's SRAM views or come from the missing metal fill, as
in 1.1, and they stand open below.
The workload draws 31.62 mW, within the 55.0 mW goal but above the 26.60
mW of 1.1 (see Status). Release 1.1 rebuilds from commit dc11487 and
release 1.0 from commit 0ecfbd7; their figures (clean runs R016 and R011)
are in the columns below.

![Layout by unit](doc/layout.png)

## Targets and results

Each figure names the check and the run that made it. "Sign-off" is the
installed `signoff` command, "own" a check of this project (make target in
brackets). Stepping B is the database that carries both late changes.

| Target | Limit | 1.0 base (R011) | 1.1 base (R016) | 1.1 stepping B (R016) | 1.2 base (R018) | 1.2 stepping B (R018) | Source |
|---|---|---|---|---|---|---|---|
| Die area | 7,050,000 um2 (1.2) | 7,370,779 um2 | 7,370,779 um2 | 7,370,779 um2 | 6,912,111 um2 | 6,912,111 um2 | sign-off goals |
| Cells synthesized, placed | about 103,000 | 129,709, 152,776 | 129,411, 153,509 | 153,650 placed | 101,452, 124,502 | 124,702 placed | synthesis, sign-off |
| Power of the workload (typical corner) | 55.0 mW | 68.84 mW | 26.60 mW | 26.64 mW | 31.62 mW | 31.71 mW | sign-off power |
| Idle standard-cell power over full load | 15% | 10.7% (5.93 of 55.13 mW) | 8.9% (2.03 of 22.83 mW) | 8.9% (2.04 of 22.93 mW) | 6.7% (1.68 of 24.83 mW) | 6.7% (1.68 of 24.93 mW) | own (idle_power) |
| Setup at the slow corner, extracted, 5% OCV | 0 ns at 8.0 ns | +0.178 ns | +0.186 ns | +0.186 ns | +0.217 ns | +0.094 ns | sign-off slack |
| Hold at the fast corner | 0 ns | +0.071 ns | +0.074 ns | +0.074 ns | +0.058 ns | +0.058 ns | sign-off slack |
| Scan shift setup, slow | 0 ns at 40 ns | +20.106 ns | +22.903 ns | +22.888 ns | +24.123 ns | +24.112 ns | sign-off slack |
| Delivery of 24 blocks of K = 448 | 250,000 cycles | 192,886 | 192,886 | 192,886 | 192,886 | 192,886 | sign-off bench |
| clk insertion delay (slow) | 3.0 ns | 2.348 ns | 2.754 ns | 2.754 ns | 2.533 ns | 2.539 ns | own (check_clock_tree) |
| clk skew with OCV (slow) | 0.6 ns | 0.486 ns | 0.467 ns | 0.466 ns | 0.479 ns | 0.485 ns | own (check_clock_tree) |
| clk leaf spread, macro offset, OCV (slow) | 0.25, 0.15, 0.2 ns | 0.203, 0.133, 0.150 ns | 0.200, 0.082, 0.185 ns | 0.199, 0.082, 0.185 ns | 0.205, 0.085, 0.188 ns | 0.211, 0.085, 0.189 ns | own (check_clock_tree) |
| axil_clk skew with OCV, balance to clk | 0.6, 0.3 ns | 0.216, 0.009 ns | 0.272, 0.114 ns | 0.280, 0.116 ns | 0.208, 0.029 ns | 0.208, 0.029 ns | own (check_clock_tree) |
| Static IR drop, VDD | 2.5% | 0.13% | 0.06% | 0.06% | 0.06% | 0.06% | sign-off ir |
| Flops behind clock gates | 90% | 98.5% | 99.9% | 99.9% | 99.9% | 99.9% | own (clock_gating) |
| Utilization at the floorplan, scan flops counted | 55% to 57% | 56.0% | 55.9% | 55.9% | 56.0% | 56.0% | own (check_floorplan) |
| Scan chains | 16, at most 1,400, within 10% | 1,354 to 1,388 | 1,354 to 1,388 | 1,354 to 1,398 | 1,354 to 1,388 | 1,354 to 1,398 | own (check_floorplan, scan_shift) |
| scan_en and reset trees, depth | 8 | 33, 43 and 34 | 7, 7 and 6 | 7, 7 and 6 | 6, 8 and 5 | 6, 8 and 5 | make static_report (R017) |
| Buffers behind tie cells | 0 | 2,880 | 0 | 0 | 0 | 0 | make static_report (R017) |
| Mutants caught, all and control | 85% and 70% | 96.7%, 95% | 93.3%, 90% | 90.0%, 90% | 93.3%, 90% | 90.0%, 90% | sign-off mutants |
| DRC and LVS, kit decks | clean | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | sign-off drc and lvs |
| Kit DRC, main and density rules | clean | 9,216 off-grid SRAM pins, 135 density (R010) | 9,216 off-grid SRAM pins, 139 density | 9,216 off-grid SRAM pins, 138 density | 9,216 off-grid SRAM pins, 140 density (R019) | 9,216 off-grid SRAM pins, 140 density (R019) | make kit_drc |
| Kit DRC, extra rules on tiles | clean | 6 M2.c1 in SRAMs (R010) | 10 M2.c1 in SRAMs | 10 M2.c1 in SRAMs | 10 M2.c1 in SRAMs (R019) | 10 M2.c1 in SRAMs (R019) | make kit_drc_extra |
| Cells added or resized, and moved, per ECO | 300 and 800 | 101/0, 104/0 | | 102/0 (ECO 1), 99/0 (ECO 2) | | 166/0 (ECO 1), 100/0 (ECO 2) | sign-off goals |

The 1.1 static-net figures are read on its release databases (R017); the
figures of the first stepping (npusch_rx-eco1, ECO 1 alone) are in
runs/R016_release_1_1.rst and runs/R018_release_1_2.rst.

## Status

Closed in 1.2: the area plan and its review (plan 9, design review 5),
the load conditions behind every per-entry, per-allocation, per-stage and
per-byte gate taken out, with the store benches holding each changed unit
to 1.1 cycle by cycle and a proof of the 1.1 synthesis against the 1.2
synthesis (make equivalence_release), the outline derived at 0.560 and
frozen, the nested clock gates placed at their sinks (clk insertion 3.120
to 2.533 ns), both late changes on the new base, the static-net figures
read on the release databases of both steppings, one clock-gate model for
every unit bench, and make record and make release. The kit's decks with
every rule have run on the GDS of both steppings (R019), and their
markers stand open below.

Open, with the reason:

- Workload power is 31.62 mW against the 26.60 mW of 1.1 (goal 55.0 mW,
  met). The rise is in the flops of the SISO's window stores, whose master
  latches follow their write buses behind closed gates now that no hold
  multiplexer holds D at Q. Putting those D pins at rest took the workload
  to 27.25 mW in a trial, but its clock tree missed the OCV share of the
  plan's split, so it is not in 1.2 (plan 9.1, R017).
- Kit DRC with every rule is not clean on either stepping (R019): 10
  M2.c1 in the row decoder of the kit's two-port SRAM
  (RM_IHPSG13_2P_ROWDEC6), 9,216 off-grid Metal1 pins of the single-port
  SRAMs, and 140 density markers, since the GDS carries no metal fill.
  None lies in the block's own cells or wires. The project does not change
  the kit's views and adds no fill. The sign-off command's own DRC and LVS
  pass.
- The combiner lies in two parts (north band and west) and the register
  file between its readers, not next to the AXI4-Lite pins. Regions that
  pulled them together failed at global route (plan 9.3, R017).
- The store benches and the release proof take release 1.1 from git at
  run time, so they need the repository's history.
- The clock trim takes 1,258 buffers (1.1: 129) and takes a buffer back
  through the layout tool's trials (tools/README.rst). A tool without them
  stops the ECO stage.

## Building and testing

The test command is

    make ci

It runs two branches side by side and prints the flow branch's output
when both have ended. The tests branch runs the model's tests, the unit
benches, the testbench with its coverage and mutants through the sign-off
command, and the four-state smoke run. The flow branch runs the flow at
full size through detailed routing with its route check, the floorplan
and scan check, the early sign-off on the placed design, the static-net
report, the equivalence of the last netlist with the RTL and of release
1.1 with this synthesis, and both late changes with their model tests,
unit benches and equivalence. Run one after the other, the same targets
took 2,030 s in CI on the landing of 6d95902, over the 30 minutes that CI
aims at. Side by side, a clean clone of 4c8f4de with an empty HOME took
879 s through .ci/run on an otherwise idle machine (tests branch 874 s,
flow branch 877 s), and a clone with the same Makefile took 1,156 s while
the kit DRC decks ran on the same machine (R019).

`make signoff` builds every revision from a clean checkout to GDS, the
base and both late changes, runs the project's own checks on each (floorplan
and scan, clock tree, A_DOUT load, scan shift, reset unknowns, clock
gating, idle power, four-state run, equivalence, route check, and the
supply-grid comparison of each ECO with its start) and the sign-off
command whole on each configuration (signoff/npusch_rx.toml,
npusch_rx_eco1.toml and npusch_rx_eco2.toml), and then writes the
hand-off views of stepping A and stepping B (`make views`: GDS, LEF,
Liberty at three corners, netlist, SPEF at three corners, SDC of both
modes). With `make -j 2` the checks of one revision run beside the
sign-off run of another. `make record` runs the sign-off command with
`--record` on each configuration, one after the other, and writes
runs/signoff.csv, and `make release` runs it with `--release`, which
compares the figures with that record. The command takes the two flags
only in runs of their own, so each target runs alone. In R019, `make
record` on the build of R018 ended with exit 0 and wrote the same record
as R018's `make -j 2 signoff SIGNOFF_FLAGS=--record`, and `make release`
after it ended with exit 0.
`make kit_drc` (KIT_DRC_FLAGS=--disable_extra_rules) and `make
kit_drc_extra` run the kit's decks with every rule on one revision's GDS
(REVISION=base or eco2). They take about 100 and 90 minutes and are run
by hand, not by make signoff.
`make ecos` builds only the two late changes, and `make cases`
regenerates tests/cases from the model.

The late changes are patches in eco/ that make applies to a copy of the
sources in build/eco1/src and build/eco2/src. The frozen sources stay as
they are, so that make still rebuilds the base database. Their stages are
flow/eco_scale.tcl and flow/eco_hold.tcl.

The sign-off command leaves out the load on the single-port SRAMs' read
data pins (A_DOUT), because the flow platform's Liberty gives them a limit
that no wire meets. `make check_macro_load` stands in for it and compares
each pin's extracted load with the kit's limit of 0.064 pF at the slow
and fast corners.

The project needs the installed `signoff` command, the IHP SG13G2 kit in
$PDK_ROOT, the ORFS platform in $FLOW_HOME, Verilator, OpenROAD, KLayout,
ImageMagick (for the picture), Magic, Netgen and Python 3 with NumPy and
pytest. The synthesis, layout, simulation and equivalence tools and their
versions are listed in tools/README.rst.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | bit-accurate reference model, signal source and case generator |
| tests/ | generated cases, model tests, unit benches |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout stages in Tcl and their settings, the ECO stages |
| eco/ | the late changes as patches, their make rules and patch cones |
| tools/ | tool-specific scripts, make rules and versions |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | own checks and generators |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table, run records and the sign-off record |
