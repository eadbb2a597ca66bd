# npusch_rx

npusch_rx is a single-tone NB-IoT uplink shared-channel (NPUSCH) receiver
for IHP SG13G2 at 125 MHz. It takes resource elements from four receive
antennas, estimates the channel and the frequency offset of up to 24
pi/2-BPSK allocations, combines the antennas, accumulates soft bits over
repetitions in seven combine banks and turbo-decodes each transport block
of up to 448 bits (LTE rate 1/3, QPP interleaver, max-log-MAP, CRC-24A
early termination). Decoded blocks leave on a 32-bit AXI4-Stream port, and
allocations are configured over AXI4-Lite. The block is flat: 128,572
cells after routing (102,862 synthesized, SISO_COUNT = 1, and 3,264 spare
and tie cells) and 13 SRAM macros on a die of 3011.04 x 2324.70 um (7.00
mm2). It ships in two steppings: stepping A (the base) and stepping B,
which carries both late changes (extrinsic scaling by 11/16, integrator
hold below a correlation threshold) as ECOs on the routed base database.

**Release 1.3 (power recovery), commit 43ef319: signed off on both
steppings.** The SISO's window stores now take their write data through an
AND per group of four entries, so their D pins rest behind closed gates,
and the workload draws 26.31 mW (stepping B 26.36 mW) against 31.62 mW at
1.2 and the goal of 27.0 mW. The routed clk tree is balanced top-down on
the extraction with 228 buffers, where 1.2's trim at the leaves took
1,258, and the base carries 192 clusters of spare cells for changes in
metal alone. A clean clone of 43ef319 with an empty build folder ran `make
-j 2 signoff SIGNOFF_FLAGS=--record` with every own check (run R021):
npusch_rx, npusch_rx-eco1 and npusch_rx-eco2 gave SIGNOFF PASS, every own
check passed on all three revisions, and runs/signoff.csv is its record.
In the same clone, `make record` wrote that record again byte for byte and
`make release` compared each configuration with it, both with exit 0, and
the kit's decks with every rule have run on the GDS of both steppings
(run R022). Release 1.2 rebuilds from commit dddb977, release 1.1
from dc11487 and release 1.0 from 0ecfbd7. The figures of 1.2 and 1.1
(clean runs R018 and R016) are in the columns below, and those of 1.0
(R011) in runs/release_figures.md.

![Layout by unit](doc/layout.png)

## Targets and results

Each figure names the check and the run that made it. "Sign-off" is the
installed `signoff` command, "own" a check of this project (make target in
brackets). Stepping B is the database that carries both late changes.

| Target | Limit | 1.1 base (R016) | 1.1 stepping B (R016) | 1.2 base (R018) | 1.2 stepping B (R018) | 1.3 base (R021) | 1.3 stepping B (R021) | Source |
|---|---|---|---|---|---|---|---|---|
| Die area | 7,050,000 um2 | 7,370,779 um2 | 7,370,779 um2 | 6,912,111 um2 | 6,912,111 um2 | 6,999,765 um2 | 6,999,765 um2 | sign-off goals |
| Cells synthesized, placed | about 103,000 | 129,411, 153,509 | 153,650 placed | 101,452, 124,502 | 124,702 placed | 102,862, 128,572 | 128,710 placed | synthesis, sign-off |
| Power of the workload (typical corner) | 27.0 mW (1.3) | 26.60 mW | 26.64 mW | 31.62 mW | 31.71 mW | 26.31 mW | 26.36 mW | sign-off power |
| Idle standard-cell power over full load | 15% | 8.9% (2.03 of 22.83 mW) | 8.9% (2.04 of 22.93 mW) | 6.7% (1.68 of 24.83 mW) | 6.7% (1.68 of 24.93 mW) | 9.3% (2.06 of 22.13 mW) | 9.3% (2.07 of 22.13 mW) | own (idle_power) |
| Setup at the slow corner, extracted, 5% OCV | 0 ns at 8.0 ns | +0.186 ns | +0.186 ns | +0.217 ns | +0.094 ns | +0.262 ns | +0.254 ns | sign-off slack |
| Hold at the fast corner | 0 ns | +0.074 ns | +0.074 ns | +0.058 ns | +0.058 ns | +0.046 ns | +0.040 ns | sign-off slack |
| Scan shift setup, slow | 0 ns at 40 ns | +22.903 ns | +22.888 ns | +24.123 ns | +24.112 ns | +23.191 ns | +23.158 ns | sign-off slack |
| Delivery of 24 blocks of K = 448 | 250,000 cycles | 192,886 | 192,886 | 192,886 | 192,886 | 192,886 | 192,886 | sign-off bench |
| clk insertion delay (slow) | 3.0 ns | 2.754 ns | 2.754 ns | 2.533 ns | 2.539 ns | 2.760 ns | 2.760 ns | own (check_clock_tree) |
| clk skew with OCV (slow) | 0.6 ns | 0.467 ns | 0.466 ns | 0.479 ns | 0.485 ns | 0.462 ns | 0.463 ns | own (check_clock_tree) |
| clk leaf spread, macro offset, OCV (slow) | 0.25, 0.15, 0.2 ns | 0.200, 0.082, 0.185 ns | 0.199, 0.082, 0.185 ns | 0.205, 0.085, 0.188 ns | 0.211, 0.085, 0.189 ns | 0.198, 0.088, 0.176 ns | 0.199, 0.088, 0.176 ns | own (check_clock_tree) |
| clk tree as its stage builds it, routed: leaf spread, macro offset, OCV, skew (slow) | 0.25, 0.15, 0.2, 0.6 ns | not read | not read | 0.339 ns leaf spread (R017), rest not read | not read | 0.459, 0.157, 0.201, 0.818 ns | not read | own (check_clock_tree_routed, R020) |
| Buffers of the routed tree's trim or touch-up | 129 (1.1) | 129 | 129 | 1,258 | 1,258 | 228 | 228 | ECO stage log |
| axil_clk skew with OCV, balance to clk | 0.6, 0.3 ns | 0.272, 0.114 ns | 0.280, 0.116 ns | 0.208, 0.029 ns | 0.208, 0.029 ns | 0.185, 0.159 ns | 0.185, 0.160 ns | own (check_clock_tree) |
| Static IR drop, VDD | 2.5% | 0.06% | 0.06% | 0.06% | 0.06% | 0.06% | 0.06% | sign-off ir |
| Flops behind clock gates | 90% | 99.9% | 99.9% | 99.9% | 99.9% | 99.9% | 99.9% | own (clock_gating) |
| Utilization at the floorplan, scan flops counted | 55% to 57% | 55.9% | 55.9% | 56.0% | 56.0% | 56.0% with the spares (55.4% without) | 56.0% with the spares (55.4% without) | own (check_floorplan) |
| Scan chains | 16, at most 1,400, within 10% | 1,354 to 1,388 | 1,354 to 1,398 | 1,354 to 1,388 | 1,354 to 1,398 | 1,354 to 1,388 | 1,354 to 1,398 | own (check_floorplan, scan_shift) |
| scan_en and reset trees, depth | 8 | 7, 7 and 6 | 7, 7 and 6 | 6, 8 and 5 | 6, 8 and 5 | 6, 8 and 6 | 6, 8 and 6 | make static_report (R017, R021) |
| Buffers behind tie cells | 0 | 0 | 0 | 0 | 0 | 0 | 0 | make static_report (R017, R021) |
| Spare cells, each kind within reach of every point | 350 um along x and y | none | none | none | none | 192 clusters, 328 um | 192 clusters, 328 um | own (check_spares) |
| Mutants caught, all and control | 85% and 70% | 93.3%, 90% | 90.0%, 90% | 93.3%, 90% | 90.0%, 90% | 93.3%, 90% | 90.0%, 90% | sign-off mutants |
| DRC and LVS, kit decks | clean | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | sign-off drc and lvs |
| Kit DRC, main and density rules | clean | 9,216 off-grid SRAM pins, 139 density | 9,216 off-grid SRAM pins, 138 density | 9,216 off-grid SRAM pins, 140 density (R019) | 9,216 off-grid SRAM pins, 140 density (R019) | 9,216 off-grid SRAM pins, 137 density (R022) | 9,216 off-grid SRAM pins, 137 density (R022) | make kit_drc |
| Kit DRC, extra rules on tiles | clean | 10 M2.c1 in SRAMs | 10 M2.c1 in SRAMs | 10 M2.c1 in SRAMs (R019) | 10 M2.c1 in SRAMs (R019) | 10 M2.c1 in SRAMs (R021) | 10 M2.c1 in SRAMs (R022) | make kit_drc_extra |
| Cells added or resized, and moved, per ECO | 300 and 800 |  | 102/0 (ECO 1), 99/0 (ECO 2) |  | 166/0 (ECO 1), 100/0 (ECO 2) |  | 99/0 (ECO 1), 98/0 (ECO 2) | sign-off goals |

The 1.1 static-net figures are read on its release databases (R017); the
figures of the first stepping (npusch_rx-eco1, ECO 1 alone) are in
runs/R016_release_1_1.rst and runs/R018_release_1_2.rst.

## Status

Closed in 1.3: the power plan and its review (plan 10.4, 10.1, 9.6 and
9.2, design review 6), the SISO window stores' D pins held at rest by an AND
per group of four entries, with the SISO store bench holding the unit to
1.2 cycle by cycle and checking the rest of each group's write data, and a
proof of the 1.2 synthesis against the 1.3 one (make equivalence_release),
the spare-cell fabric and its own check (make check_spares), the outline
derived at 0.560 with the spares counted and frozen, the workload power of
both steppings under 27.0 mW and under the 26.60 mW of 1.1, the routed clk
tree balanced top-down on the extraction with 228 buffers (1.2: 1,258) and
a clock-slew pass, both late changes on the new base, the five worst
setup and hold paths of both releases with their cell and wire delay (R020,
R021), SIGNOFF PASS on all three configurations from a clean checkout
of 43ef319 with every own check passing (R021), make record and make
release with exit 0 in that checkout, and the kit's decks with every rule
on the GDS of both steppings (R022).

Open, with the reason:

- The clk tree as its stage builds it misses the plan's split before the
  touch-up: leaf spread 0.459 ns, macro offset 0.157 ns, OCV share 0.201 ns
  and skew with OCV 0.818 ns at the slow corner on the routed base, against
  0.25, 0.15, 0.2 and 0.6 ns. The builder's own settings, a balance in the
  tree stage and store gates split by their sinks were tried (R020). The
  builder balances on its estimate, routing moves each unit's branch by its
  own amount, and the flops of a store entry spread over up to 700 um. The
  touch-up after routing meets the split, with 228 buffers against the 129
  of 1.1. It takes a buffer back through the layout tool's trials
  (tools/README.rst), so a tool without them stops the ECO stage.
- The kit's decks with every rule mark the kit's SRAM views and the
  missing fill on both 1.3 steppings, as on 1.1 and 1.2, and nothing in the
  block's own cells or wires (R022). The main rules mark 9,216 off-grid
  Metal1 pins of the single-port SRAMs, the density rules 8 global
  densities and 129 windows (the GDS carries no fill), and the extra rules
  10 M2.c1 in the row decoder of the kit's two-port SRAM
  (RM_IHPSG13_2P_ROWDEC6). They are not a pass.
- The combiner lies in two parts (north band and west) and the register
  file between its readers, not next to the AXI4-Lite pins. Regions that
  pulled them together failed at global route (plan 9.3, R017).
- The store benches and the release proof take releases 1.1 and 1.2 from
  git at run time, so they need the repository's history.
- The floorplan check reads the utilization at the floorplan, before the
  spares are placed (0.554), while the outline counts them (0.560).

## Building and testing

The test command is

    make ci

It runs two branches side by side and prints the flow branch's output
when both have ended. The tests branch runs the model's tests, the unit
benches, the testbench with its coverage and mutants through the sign-off
command, and the four-state smoke run. The flow branch runs the flow at
full size through detailed routing with its route check, the floorplan
and scan check, the spare-cell check, the early sign-off on the placed
design, the static-net report, the equivalence of the last netlist with
the RTL and of release 1.2 with this synthesis, and both late changes with
their model tests, unit benches and equivalence. Side by side, a clean
clone of 4c8f4de with an empty HOME took 879 s through .ci/run on an
otherwise idle machine (R019), and the landing of 1.2's last commit took
975 s in CI.

`make signoff` builds every revision from a clean checkout to GDS, the
base and both late changes, runs the project's own checks on each (floorplan
and scan, spare cells, clock tree, A_DOUT load, scan shift, reset unknowns, clock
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
after it ended with exit 0; in R022 the same held on the clean checkout
of release 1.3.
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
