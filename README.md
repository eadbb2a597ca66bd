# npusch_rx

npusch_rx is a single-tone NB-IoT uplink shared-channel (NPUSCH) receiver
for IHP SG13G2 at 125 MHz. It takes resource elements from four receive
antennas, estimates the channel and the frequency offset of up to 24
pi/2-BPSK allocations, combines the antennas, accumulates soft bits over
repetitions in seven combine banks and turbo-decodes each transport block
of up to 448 bits (LTE rate 1/3, QPP interleaver, max-log-MAP, CRC-24A
early termination). Decoded blocks leave on a 32-bit AXI4-Stream port, and
allocations are configured over AXI4-Lite. The block is flat: 134,581
cells after routing (105,446 synthesized, SISO_COUNT = 1, and 4,464 spare
and tie cells) and 13 SRAM macros on a die of 3016.80 x 2328.48 um (7.02
mm2). It ships in two steppings on one set of base masks: stepping A (the
base, npusch_rx) and stepping B (npusch_rx-metal), which carries both late
changes (extrinsic scaling by 11/16, integrator hold below a correlation
threshold) wired to spare cells of the base in metal alone.

**1.5 (four RTL repairs), commits ce331aa and c3b0e56: signed off on all
four configurations; one own clock check open.** The RTL mends four faults
seen at the ports of both steppings: a cancel answered OKAY could be
followed by its block, region zeroing took the lowest pending index and
could starve an activation, REs that followed an allocation's last RE on
a shared tone were taken by it and lost, and a register reset of the
minimum length left blocks in the decoder queue (commit ac736b9, section
Status). Each has a testbench test that fails on the RTL before ac736b9
and passes on it (R026). The design was laid out again (layout H of R026,
304cbec). A clean clone of ce331aa with an empty build folder ran `make -j
2 signoff SIGNOFF_FLAGS=--record`; npusch_rx-eco1 and npusch_rx-metal gave
SIGNOFF PASS there, and npusch_rx and npusch_rx-eco2 gave SIGNOFF PASS in
runs of their own with --record in the same clone, the base after its
drc run had been stopped from outside and npusch_rx-eco2 after c3b0e56
took out a frozen exception that matched no change (R026, section 6).
runs/signoff.csv is that record. A clean clone of 1c40468 on a newly
installed machine then ran `make -j 2 signoff` with exit 0 (R027): the
same layout byte for byte, SIGNOFF PASS on all four configurations and
every own check passing. The clk OCV share is 0.191 ns against the plan's
0.2 ns on both steppings, with the shared tree taken back where the timer
takes back clock reconvergence pessimism, and make installs the model
tests' pytest itself. `make release` has not run on 1.5. The 1.5 columns
below come from the clone of R026 except where they name R027, and so do
the figures of the integration notes (doc/integration.rst), with the
crossing slack read from its sign-off folders (R026, section 9).

**Release 1.4 (metal-only stepping B), commit b3aea75: signed off on both
steppings, released.** Stepping B now changes Metal2 to Metal5 and Via1 to Via4
alone, so it needs eight new masks where 1.3 needed a full set. The base
carries a spare grid with an XOR in each cluster and four fields of richer
clusters beside the two changes (plan 9.6), on an outline derived again at
56% with them. The metal-only stage binds 263 spares and adds, removes,
moves or resizes no cell; sign-off's frozen comparison finds no change in
the base layers, the clock tree, TopMetal1 or TopVia1. A clean clone of
b3aea75 with an empty build folder ran `make -j 2 signoff
SIGNOFF_FLAGS=--record` with every own check (run R024): npusch_rx,
npusch_rx-eco1, npusch_rx-metal and npusch_rx-eco2 gave SIGNOFF PASS,
every own check passed on all four, and runs/signoff.csv is its record.
Stepping A ships from build/flow, stepping B from build/metal. The
all-layer stages of earlier releases still run on the 1.4 base as
npusch_rx-eco1 and npusch_rx-eco2, for comparison. Release 1.3 rebuilds
from commit 43ef319, 1.2 from dddb977, 1.1 from dc11487 and 1.0 from
0ecfbd7. The figures of 1.3 and 1.2 (clean runs R021 and R018) are in the
columns below, and those of 1.0 and 1.1 (R011, R016) in
runs/release_figures.md.

![Layout by unit](doc/layout.png)

## Targets and results

Each figure names the check and the run that made it. "Sign-off" is the
installed `signoff` command, "own" a check of this project (make target in
brackets). Stepping B is the database that carries both late changes: the
metal-only change from 1.4, the all-layer changes before.

| Target | Limit | 1.5 base (R026) | 1.5 stepping B, metal (R026) | 1.4 base (R024) | 1.4 stepping B, metal (R024) | 1.3 base (R021) | 1.3 stepping B (R021) | 1.2 base (R018) | 1.2 stepping B (R018) | Source |
|---|---| --- | --- |---|---|---|---|---|---|---|
| Die area | 7,050,000 um2 | 7,024,558 um2 | 7,024,558 um2 | 7,024,558 um2 | 7,024,558 um2 | 6,999,765 um2 | 6,999,765 um2 | 6,912,111 um2 | 6,912,111 um2 | sign-off goals |
| Cells synthesized, placed | about 103,000 | 105,446, 134,581 | 134,581 placed, none added | 102,862, 129,711 | 129,711 placed, none added | 102,862, 128,572 | 128,710 placed | 101,452, 124,502 | 124,702 placed | synthesis, sign-off |
| Power of the workload (typical corner) | 27.0 mW (1.3) | 26.77 mW | 26.85 mW | 25.82 mW | 25.90 mW | 26.31 mW | 26.36 mW | 31.62 mW | 31.71 mW | sign-off power |
| Idle standard-cell power over full load | 15% | 9.6% (2.16 of 22.53 mW) | 9.5% (2.16 of 22.63 mW) | 8.3% (1.80 of 21.53 mW) | 8.3% (1.80 of 21.63 mW) | 9.3% (2.06 of 22.13 mW) | 9.3% (2.07 of 22.13 mW) | 6.7% (1.68 of 24.83 mW) | 6.7% (1.68 of 24.93 mW) | own (idle_power) |
| Setup at the slow corner, extracted, 5% OCV | 0 ns at 8.0 ns | +0.219 ns | +0.222 ns | +0.319 ns | +0.319 ns | +0.262 ns | +0.254 ns | +0.217 ns | +0.094 ns | sign-off slack |
| Hold at the fast corner | 0 ns | +0.030 ns | +0.030 ns | +0.050 ns | +0.050 ns | +0.046 ns | +0.040 ns | +0.058 ns | +0.058 ns | sign-off slack |
| Scan shift setup, slow | 0 ns at 40 ns | +22.845 ns | +22.811 ns | +22.829 ns | +22.801 ns | +23.191 ns | +23.158 ns | +24.123 ns | +24.112 ns | sign-off slack |
| Delivery of 24 blocks of K = 448 | 250,000 cycles | 192,887 | 192,887 | 192,886 | 192,886 | 192,886 | 192,886 | 192,886 | 192,886 | sign-off bench |
| clk insertion delay (slow) | 3.0 ns | 2.862 ns | 2.865 ns | 2.596 ns | 2.597 ns | 2.760 ns | 2.760 ns | 2.533 ns | 2.539 ns | own (check_clock_tree) |
| clk skew with OCV (slow) | 0.6 ns | 0.473 ns (R027) | 0.471 ns (R027) | 0.490 ns | 0.491 ns | 0.462 ns | 0.463 ns | 0.479 ns | 0.485 ns | own (check_clock_tree) |
| clk leaf spread, macro offset, OCV (slow) | 0.25, 0.15, 0.2 ns | 0.230, 0.052, 0.191 ns (R027) | 0.229, 0.050, 0.191 ns (R027) | 0.197, 0.095, 0.198 ns | 0.198, 0.095, 0.198 ns | 0.198, 0.088, 0.176 ns | 0.199, 0.088, 0.176 ns | 0.205, 0.085, 0.188 ns | 0.211, 0.085, 0.189 ns | own (check_clock_tree) |
| clk tree as its stage builds it, routed: leaf spread, macro offset, OCV, skew (slow) | 0.25, 0.15, 0.2, 0.6 ns | **0.485**, 0.131, 0.173, **0.789** ns (R027) | kept from the base | 0.378, 0.108, 0.188, 0.674 ns | kept from the base | 0.459, 0.157, 0.201, 0.818 ns | not read | 0.339 ns leaf spread (R017), rest not read | not read | own (check_clock_tree_routed, R024, R020) |
| Buffers of the routed tree's touch-up | 129 (1.1) | 210 | none added | 143 | none added | 228 | 228 | 1,258 | 1,258 | ECO stage log |
| axil_clk skew with OCV, balance to clk | 0.6, 0.3 ns | 0.213, 0.141 ns (R027) | 0.110, 0.142 ns (R027) | 0.161, 0.082 ns | 0.158, 0.081 ns | 0.185, 0.159 ns | 0.185, 0.160 ns | 0.208, 0.029 ns | 0.208, 0.029 ns | own (check_clock_tree) |
| Static IR drop, worse rail | 2.5% | 0.11% | 0.11% | 0.07% | 0.07% | 0.06% | 0.06% | 0.06% | 0.06% | sign-off ir |
| Flops behind clock gates | 90% | 99.9% | 99.9% | 99.9% | 99.9% (10 threshold flops gated) | 99.9% | 99.9% | 99.9% | 99.9% | own (clock_gating) |
| Utilization at the floorplan, scan flops counted | 55% to 57% | 55.8% before the spares | 55.8% before the spares | 56.0% with the spares (55.2% without) | 56.0% with the spares (55.2% without) | 56.0% with the spares (55.4% without) | 56.0% with the spares (55.4% without) | 56.0% | 56.0% | own (check_floorplan) |
| Scan chains | 16, at most 1,400, within 10% | 1,376 to 1,388 | 1,376 to 1,398 | 1,354 to 1,388 | 1,354 to 1,398 | 1,354 to 1,388 | 1,354 to 1,398 | 1,354 to 1,388 | 1,354 to 1,398 | own (check_floorplan, scan_shift) |
| scan_en and reset trees, depth | 8 | not read | not read | 7, 8 and 5 | 7, 8 and 5 | 6, 8 and 6 | 6, 8 and 6 | 6, 8 and 5 | 6, 8 and 5 | make static_report (R024, R021, R017) |
| Buffers behind tie cells | 0 | not read | not read | 0 | 0 | 0 | 0 | 0 | 0 | make static_report (R024, R021, R017) |
| Spare cells, each kind within reach of every point | 350 um along x and y | 192 clusters and 30 field clusters, 327.5 um | 267 spares taken, 327.5 um left | 192 clusters and 30 field clusters, 328 um | 263 spares taken, 328 um left | 192 clusters, 328 um | 192 clusters, 328 um | none | none | own (check_spares) |
| Masks changed by stepping B | metal and via only (1.4) |  | Metal2 to Metal5, Via1 to Via4 | | Metal2 to Metal5, Via1 to Via4 | | all layers | | all layers | own (compare_masks) |
| Mutants caught, all and control | 85% and 70% | 93.3%, 90% | 90.0%, 90% | 93.3%, 90% | 90.0%, 90% | 93.3%, 90% | 90.0%, 90% | 93.3%, 90% | 90.0%, 90% | sign-off mutants |
| DRC and LVS, kit decks | clean | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | sign-off drc and lvs |
| Kit DRC, main and density rules | clean | not finished (R026) | not run | 9,216 off-grid SRAM pins, 140 density (R025) | 9,216 off-grid SRAM pins, 140 density (R025) | 9,216 off-grid SRAM pins, 137 density (R022) | 9,216 off-grid SRAM pins, 137 density (R022) | 9,216 off-grid SRAM pins, 140 density (R019) | 9,216 off-grid SRAM pins, 140 density (R019) | make kit_drc |
| Kit DRC, extra rules on tiles | clean | 9 M2.c1 in SRAMs (R026) | 9 M2.c1 in SRAMs (R026) | 9 M2.c1 in SRAMs (R025) | 9 M2.c1 in SRAMs (R025) | 10 M2.c1 in SRAMs (R021) | 10 M2.c1 in SRAMs (R022) | 10 M2.c1 in SRAMs (R019) | 10 M2.c1 in SRAMs (R019) | make kit_drc_extra |
| Cells added or resized, and moved, per ECO | 300 and 800 |  | 0/0 (both changes, metal only); all layers: 100/0 (ECO 1), 99/0 (ECO 2) | | 0/0 (both changes, metal only); all layers: 101/0 (ECO 1), 100/0 (ECO 2) | | 99/0 (ECO 1), 98/0 (ECO 2) | | 166/0 (ECO 1), 100/0 (ECO 2) | sign-off goals |

The skew with OCV and the OCV share of the 1.4 and earlier columns were
read with the shared tree taken back at the input of the last cell that
two sinks share, the 1.5 columns at its output, where the timer takes it
back (R027, section 3).

The 1.3 and 1.2 stepping B columns are the all-layer changes. The figures
of the first stepping (npusch_rx-eco1, ECO 1 alone) are in
runs/R024_release_1_4.rst, runs/R021_clean_runs_1_3.rst and
runs/R018_release_1_2.rst.

### Stepping B in metal alone against the all-layer changes

Both were built on the same 1.4 base and signed off in R024. The following
table sets the metal-only change beside the all-layer one.

| Figure | npusch_rx-metal | npusch_rx-eco2 (all layers) | Source |
|---|---|---|---|
| Setup, slow corner with OCV | +0.319 ns | +0.319 ns | sign-off slack |
| Hold, fast corner | +0.050 ns | +0.050 ns | sign-off slack |
| Power of the workload | 25.90 mW | 25.85 mW | sign-off power |
| Cells added, resized, moved, removed | 0, 0, 0, 0 (263 spares wired) | 201, 0, 0, 61 (101 and 100 added by the two stages) | sign-off frozen |
| Nets rerouted against the start | 645 (base) | 232 (base to first change) and 253 (first to second) | sign-off frozen |
| Masks changed against the base | 8: Metal2 to Metal5, Via1 to Via4 | 16: Activ, GatPoly, Cont, pSD, NWell and Metal1 to Metal5 with their vias | own (compare_masks) |

### Worst paths

The five worst setup paths at the slow corner and hold paths at the fast
corner of each configuration, across both modes, come from sign-off's own
timing (make signoff_paths) and are in runs/R024_release_1_4.rst. On the
base and on stepping B alike the sign-off hold figure (+0.050 ns) is the
scan link from u_combiner.symbol_odd_at[2] to the SCD pin of
u_combiner.scrambling_at[7], timed in functional mode, where a clock skew
of +0.169 ns meets a data path of 0.181 ns through two cells. The setup
figure (+0.319 ns) is the combiner's path from combined_im[28] to
rotate_second[25], 6.950 ns of data path against a clock skew of -0.179 ns.

## Status

Closed in 1.4: the metal-only stepping B (plan 12.3, design review 7): the
spare fabric with its fields, the outline derived again at 56% with them,
the metal-only stage, its sign-off configuration with the frozen base
layers, clock tree, TopMetal1 and TopVia1, its proof against the RTL of
both changes, the mask comparison with the base and its failing test on a
copy with one cell moved, the own checks that name the spares taken and
measure the fabric's reach after the change, the worst paths from
sign-off's own timing, SIGNOFF PASS on all four configurations from a
clean checkout of b3aea75 with every own check passing, and `make
release` with exit 0 in that checkout (R024). On a clean checkout of
b3aea75 built again, `make record` on its own ended with exit 0 on all
four and wrote the same record, and the kit's extra rules ran on every
tile of both steppings (R025).

Closed in 1.5 (ce331aa, with the sign-off configuration of c3b0e56): the
four RTL repairs of ac736b9 with their tests (cancel_race, reset_flush,
zero_order, shared_tone and tone_chains, each in an existing bench run),
the release pairs and the release 1.2 proof with the repair diff applied,
the interface specification's rules for them, the layout again with the
three late-change stages, and SIGNOFF PASS with --record on all four
configurations from a clean clone (R026, section 6). tone_chains runs two
chains of twelve descriptors, each chain on one shared tone with
repetitions; it fails on the RTL before ac736b9 and on the two surviving
mutants of the last-RE logic that it was written for (R026, section 5),
and the clean sign-off's mutant runs caught all three mutants drawn in
that logic. A clean clone of c41d4c2 passed the test command (R026). The
integration notes, the plan's metal-only section (plan 12.3) and design
review cases C6 and C7 give the figures of the 1.5 clean clone, and the
notes give the skew that its crossing slack leaves to the chip (R026,
section 9). `make -j 2 signoff` from a clean checkout ends with exit 0 on
a newly installed machine (R027).

Open in 1.5, with the reason:

- `make release`, the worst-path extraction (make signoff_paths) and make
  static_report have not run on 1.5.
- The kit's main and density rules have not finished on 1.5 (stopped
  twice for memory beside sign-off runs, R026 section 7). The extra rules
  on the tiles of both steppings mark the same nine Metal2 spacings (M2.c1)
  inside the kit's two-port SRAM row decoder as on 1.4, line for line alike,
  and nothing of the block's own; they are not a pass.
- tone_chains leaves two orders of REs untried: descriptor 3 meets no
  closing DMRS of the other chain inside its final repetition, and
  descriptor 23, the last to end, has no other chain in its last slot.
- The DMRS dispatch keeps the lowest index first. It is bounded only while
  the REs of each allocation arrive in time order (interface
  specification, section 2.3), because each DMRS then comes with six other
  REs of its slot; input that breaks that order can hold a higher
  descriptor's DMRS back for as long as it lasts.

Open since 1.4 (figures of 1.4 unless said), with the reason:

- The kit's main and density rules mark the kit's SRAM views and the
  missing fill on both 1.4 steppings, rule for rule the same on each, and
  nothing in the block's own cells or wires (R025): 9,216 off-grid Metal1
  pins of the single-port SRAMs, 8 global densities and 132 windows (the
  GDS carries no fill; 129 at 1.3). They are not a pass. The extra rules
  mark nine Metal2 spacings (M2.c1) inside the kit's two-port SRAM row
  decoder on each stepping, line for line alike, and nothing of the
  block's own (R025).
- The clk tree as its stage builds it misses the plan's split before the
  touch-up: leaf spread 0.485 ns and skew with OCV 0.789 ns at the slow
  corner on the routed 1.5 base (0.378 and 0.674 ns on 1.4), against 0.25
  and 0.6 ns (R027). The touch-up after routing meets the split with 210
  buffers. The tree builder's result moves by up to 0.4 ns of insertion
  with placements a fraction of a micron apart (R023), so the margin of
  the OCV share (0.191 ns against 0.2 ns on 1.5) is thin.
- The combiner lies in two parts (north band and west) and the register
  file between its readers, not next to the AXI4-Lite pins. Regions that
  pulled them together failed at global route (plan 9.3, R017).
- The store benches and the release proof take releases 1.1 and 1.2 from
  git at run time, with the repair diff of ac736b9 applied, so they need
  the repository's history.
- The floorplan check reads the utilization at the floorplan, before the
  spares are placed (0.552 on 1.4, 0.558 on 1.5), while the outline counts
  them (0.560 on 1.4).
- The metal-only stage leaves the old scaler cone of 59 cells in place
  with its outputs cut, so that none of its inputs floats. It toggles with
  the extrinsic values and serves no function.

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
the RTL and of release 1.2 (with the repairs of ac736b9 applied) with this
synthesis, both all-layer late changes
and the metal-only stage with their model tests, unit benches and
equivalence, the metal-only change's spare check and its mask comparison
with the base, and the mask comparison's failing run on a copy of the base
with one cell moved. A clean clone of c41d4c2 with an empty HOME passed
.ci/run in 3,229 s (tests branch 1,895 s) beside sign-off runs and kit
decks, so not on an idle machine; in R019 the 1.2 flow took 879 s on an
idle one. The bench runs twelve runs, as the sign-off allows, and a run
may list several tests (+test=resets,reset_flush), each started from a
restart of the bench and both resets.

`make signoff` builds every revision from a clean checkout to GDS, the
base, the two all-layer late changes and the metal-only change, runs the
project's own checks on each (floorplan and scan, spare cells, clock tree,
A_DOUT load, scan shift, reset unknowns, clock gating, idle power,
four-state run, equivalence, route check, the supply-grid comparison of
each ECO with its start, and the mask comparison of the metal-only change
with the base) and the sign-off command whole on each configuration
(signoff/npusch_rx.toml, npusch_rx_eco1.toml, npusch_rx_eco2.toml and
npusch_rx_metal.toml), and then writes the hand-off views of stepping A
(build/flow) and stepping B (build/metal) (`make views`: GDS, LEF,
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
(REVISION=base, metal or eco2). They take about 100 and 90 minutes and
are run by hand, not by make signoff.
`make ecos` builds only the late changes, `make metal_checks` the
metal-only change with its spare and mask checks, and `make cases`
regenerates tests/cases from the model.

The late changes are patches in eco/ that make applies to a copy of the
sources in build/eco1/src and build/eco2/src; the metal-only change takes
the sources of the second, which carry both. The frozen sources stay as
they are, so that make still rebuilds the base database. The stages are
flow/eco_scale.tcl and flow/eco_hold.tcl (all layers) and
flow/eco_metal.tcl (metal alone), which maps each changed cone onto the
spare kinds (eco/metal/scale.sdc gives the scaler's budget) and binds its
cells to spares of the base.

The sign-off command leaves out the load on the single-port SRAMs' read
data pins (A_DOUT), because the flow platform's Liberty gives them a limit
that no wire meets. `make check_macro_load` stands in for it and compares
each pin's extracted load with the kit's limit of 0.064 pF at the slow
and fast corners.

The project needs the installed `signoff` command, the IHP SG13G2 kit in
$PDK_ROOT, the ORFS platform in $FLOW_HOME, Verilator, OpenROAD, KLayout,
ImageMagick (for the picture), Magic, Netgen and Python 3 with NumPy and
its venv module; make installs pytest 9.2.0 from PyPI into build/pytest
for the model's tests. The synthesis, layout, simulation and equivalence
tools and their versions are listed in tools/README.rst.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | bit-accurate reference model, signal source and case generator |
| tests/ | generated cases, model tests, unit benches |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout stages in Tcl and their settings, the ECO stages |
| eco/ | the late changes as patches, their make rules, patch cones and budgets |
| tools/ | tool-specific scripts, make rules and versions |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | own checks and generators |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table, run records and the sign-off record |
