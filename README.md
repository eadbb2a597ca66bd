# npusch_rx

npusch_rx is a single-tone NB-IoT uplink shared-channel (NPUSCH) receiver
for IHP SG13G2 at 125 MHz. It takes resource elements from four receive
antennas, estimates the channel and the frequency offset of up to 24
pi/2-BPSK allocations, combines the antennas, accumulates soft bits over
repetitions in seven combine banks and turbo-decodes each transport block
of up to 448 bits (LTE rate 1/3, QPP interleaver, max-log-MAP, CRC-24A
early termination). Decoded blocks leave on a 32-bit AXI4-Stream port, and
allocations are configured over AXI4-Lite. The block is flat: 153,509
cells after routing (129,398 synthesized, SISO_COUNT = 1) and 13 SRAM
macros on a die of 3090.24 x 2385.18 um. It ships in two steppings:
stepping A (the base) and stepping B, which carries both late changes
(extrinsic scaling by 11/16, integrator hold below a correlation
threshold) as ECOs on the routed base database.

**Release 1.1 (low power), commit dc11487: signed off on both
steppings.** A clean clone of that commit, with an empty build folder, was
built by `make -j 2 signoff` with every own check (run R016). The sign-off
command then ran whole on each revision with `--record`, and again with
`--release`, each in a run of its own, because the command takes the two
flags only apart. npusch_rx, npusch_rx-eco1 and npusch_rx-eco2 gave
SIGNOFF PASS in both runs, and every own check passed on all three. The
base draws 26.60 mW of workload power against the 55.0 mW goal (68.84 mW
in 1.0). The kit DRC with every rule still has markers in the kit's SRAM
views and from the missing fill (see Status). Release 1.0 rebuilds from
commit 0ecfbd7, and its figures (clean run R011) are in the 1.0 column
below.

![Layout by unit](doc/layout.png)

## Targets and results

Each figure names the check and the run that made it. "Sign-off" is the
installed `signoff` command, "own" a check of this project (make target in
brackets). Stepping B is the database that carries both late changes.

| Target | Limit | 1.0 base (R011) | 1.1 base (R016) | 1.1 stepping B (R016) | Source |
|---|---|---|---|---|---|
| Power of the workload (typical corner) | 55.0 mW | 68.84 mW | 26.60 mW | 26.64 mW | sign-off power |
| Idle standard-cell power over full load | 15% | 10.7% (5.93 of 55.13 mW) | 8.9% (2.03 of 22.83 mW) | 8.9% (2.04 of 22.93 mW) | own (idle_power) |
| Setup at the slow corner, extracted, 5% OCV | 0 ns at 8.0 ns | +0.178 ns | +0.186 ns | +0.186 ns | sign-off slack |
| Hold at the fast corner | 0 ns | +0.071 ns | +0.074 ns | +0.074 ns | sign-off slack |
| Scan shift setup, slow | 0 ns at 40 ns | +20.106 ns | +22.903 ns | +22.888 ns | sign-off slack |
| Delivery of 24 blocks of K = 448 | 250,000 cycles | 192,886 | 192,886 | 192,886 | sign-off bench |
| clk insertion delay (slow) | 3.0 ns | 2.348 ns | 2.754 ns | 2.754 ns | own (check_clock_tree) |
| clk skew with OCV (slow) | 0.6 ns | 0.486 ns | 0.467 ns | 0.466 ns | own (check_clock_tree) |
| clk leaf spread, macro offset, OCV (slow) | 0.25, 0.15, 0.2 ns | 0.203, 0.133, 0.150 ns | 0.200, 0.082, 0.185 ns | 0.199, 0.082, 0.185 ns | own (check_clock_tree) |
| axil_clk skew with OCV, balance to clk | 0.6, 0.3 ns | 0.216, 0.009 ns | 0.272, 0.114 ns | 0.280, 0.116 ns | own (check_clock_tree) |
| Static IR drop, VDD | 2.5% | 0.13% | 0.06% | 0.06% | sign-off ir |
| Flops behind clock gates | 90% | 98.5% | 99.9% | 99.9% | own (clock_gating) |
| Utilization at the floorplan, scan flops counted | 55% to 57% | 56.0% | 55.9% | 55.9% | own (check_floorplan) |
| Scan chains | 16, at most 1,400, within 10% | 1,354 to 1,388 | 1,354 to 1,388 | 1,354 to 1,398 | own (check_floorplan, scan_shift) |
| scan_en and reset trees, depth | 8 | 33, 43 and 34 | 7, 8 and 5 | 7, 8 and 5 | make static_report (R012) |
| Buffers behind tie cells | 0 | 2,880 | 0 | 0 | make static_report (R012) |
| Mutants caught, all and control | 85% and 70% | 96.7%, 95% | 93.3%, 90% | 90.0%, 90% | sign-off mutants |
| DRC and LVS, kit decks | clean | pass (main rules) | pass (main rules) | pass (main rules) | sign-off drc and lvs |
| Kit DRC, extra rules on tiles | clean | 6 M2.c1 in SRAMs (R010) | 10 M2.c1 in SRAMs | 10 M2.c1 in SRAMs | make kit_drc_extra (R016) |
| Cells added or resized, and moved, per ECO | 300 and 800 | 101/0, 104/0 | | 102/0 (ECO 1), 99/0 (ECO 2) | sign-off goals |

The figures of the late changes' first stepping (npusch_rx-eco1, ECO 1
alone) are in runs/R016_release_1_1.rst.

## Status

Closed in 1.1: the power plan and its review (plan 10, design review 4),
per-entry, per-allocation and per-byte clock gates with each register's
load condition kept, the register file's and SRAM wrappers' gates near the
root, store benches against 1.0, the designed scan_en, reset and tie
trees, the rewritten first late-change stage, the clock trim of the routed
tree (R015), both late changes on the 1.1 base, and sign-off of all three
revisions with every own check passing, the record and the release bars
(R016).

Open, with the reason:

- Kit DRC with every rule is not clean, and the markers lie in the kit's
  own views. The extra rules (make kit_drc_extra, on 4 x 2 tiles) gave 10
  M2.c1 markers on each stepping, all inside the row decoder of the kit's
  two-port SRAM (RM_IHPSG13_2P_ROWDEC6, turbo banks 0 to 3). None lies in
  the block's own cells or wires. The main and density rules gave 9,216 off-grid markers on each
  stepping, on the Metal1 pins of the kit's single-port SRAMs (as in 1.0).
  They also gave 139 density markers (base) and 138 (stepping B), because
  the GDS carries no fill (R016). The project does not change
  kit views, so these markers stand. They are written here and are not a
  pass. On tiles the M2.c1 count depends on the tiling, so it cannot be
  compared with the untiled count of 1.0 (6).
- The store benches take release 1.0 from git at run time, so they need
  the repository's history. tests/unit holds four copies of the clock-gate
  model.
- The static-net figures (R012) were read on the database before the last
  repair margin and the clock trim, not on the release database.
- The clock trim takes back a buffer through the layout tool's trials
  (tools/README.rst). A tool without them stops the ECO stage.

## Building and testing

The test command is

    make ci

It runs the model's tests, the unit benches, the testbench with its
coverage and mutants through the sign-off command, the four-state smoke
run, the flow at full size through detailed routing with its route check,
the floorplan and scan check, the early sign-off on the placed design, the
equivalence of the last netlist with the RTL, and both late changes with
their model tests, unit benches and equivalence. A clean clone with an
empty HOME took 26 minutes for it through .ci/run (commit e2802ef), within
the 30 minutes that CI aims at, so the late changes run in CI too.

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
sign-off run of another. `make release` applies the release bars.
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
