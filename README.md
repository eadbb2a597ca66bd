# npusch_rx

npusch_rx is a single-tone NB-IoT uplink shared-channel (NPUSCH) receiver
for IHP SG13G2 at 125 MHz. It takes resource elements from four receive
antennas, estimates the channel and the frequency offset of up to 24
pi/2-BPSK allocations, combines the antennas, accumulates soft bits over
repetitions in seven combine banks and turbo-decodes each transport block
of up to 448 bits (LTE rate 1/3, QPP interleaver, max-log-MAP, CRC-24A
early termination). Decoded blocks leave on a 32-bit AXI4-Stream port, and
allocations are configured over AXI4-Lite. The block is flat: 152,776
cells after routing (129,709 synthesized, SISO_COUNT = 1) and 13 SRAM
macros on a die of 3090.24 x 2385.18 um.

![Routed layout](doc/layout.png)

## Targets and results

The figures come from the RTL of commit ace67e8 laid out by the flow of
commit 6a5223b (run R004 in runs/), judged by the whole sign-off run R006 on that layout (SIGNOFF PASS),
except where a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, extracted, 5% OCV | 0 ns at 8.0 ns | +0.178 ns (SRAM read path of u_slot_buffer) | sign-off slack |
| Hold at the fast corner | 0 ns | +0.071 ns | sign-off slack |
| Scan shift mode, both clocks at 40 ns | 0 ns | met | sign-off slack |
| Delivery of 24 blocks of K = 448 at 8 iterations | 250,000 cycles (2 ms) | 192,886 cycles | bench workload run |
| Clock insertion delay, clk and axil_clk | 3.0 ns | 2.348 ns and 2.299 ns (slow) | scripts/check_clock_tree, R004 |
| Clock skew with OCV | 0.6 ns | 0.486 ns (clk), 0.216 ns (axil_clk) | scripts/check_clock_tree, R004 |
| OCV share of the skew (plan) | 0.1 ns | 0.150 ns on clk at the slow corner | open, signoff/pending |
| axil_clk balanced to clk | 0.3 ns | 0.009 ns | scripts/check_clock_tree, R004 |
| Static IR drop per rail | 2.5% | passed | sign-off ir |
| Idle standard-cell power over full load | 15% | 10.7% (5.93 of 55.13 mW) | make idle_power |
| Flops behind clock gates | 90% | 98.5% (21,425 of 21,743) | make clock_gating |
| Utilization at the floorplan, scan flops counted | 56% | 56.0%, core 3070.08 x 2362.50 um | check_floorplan, R004 |
| Scan chains | 16, at most 1,400 flops, within 10% | 1,354 to 1,388 flops, 2.4% apart | check_floorplan |
| Router DRC, opens, antennas | 0 | 0 | route_check, R004 |
| DRC and LVS | clean | both pass (kit's extra rules not run) | sign-off drc, lvs |
| RTL line and branch coverage | 90% | 99.96% and 99.93% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |

## Status

RTL freeze is declared at commit ace67e8, with the outline fixed at a core
of 3070.08 x 2362.50 um (7.253 mm2) and a die of 3090.24 x 2385.18 um
(7.371 mm2). From here on every RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and plan, the reference model and its cases,
the RTL at SISO_COUNT = 1, the testbench with coverage and mutants,
synthesis, scan, clock tree, routing and GDS, timing in both modes at both
corners, IR drop, DRC and LVS, equivalence, gate-level simulation and
idle power.

Open: the design is not signed off as a whole. The sign-off command gave
SIGNOFF PASS on this layout (run R006, 29 checks passed), but the
project's own clock-tree check fails on the OCV share of the clk skew at
the slow corner (0.150 ns against the plan's 0.1 ns, while the total skew
of 0.486 ns is within 0.6 ns); it stays in signoff/pending. The kit's
extra DRC rules and the density rules were not run, because the extra
rules take over an hour at this die size. The two late changes have not
been started.

## Building and testing

The test command is

    make ci

It runs the model's tests, the testbench with its coverage and mutants
through the sign-off command, the four-state smoke run, the flow at full
size through detailed routing with its route check, the floorplan and scan
check, the early sign-off on the placed design and the equivalence of the
last netlist with the RTL. `make signoff` builds every stage from a clean
checkout, runs the project's own checks (clock tree, scan shift, reset
unknowns, clock gating, idle power, equivalence) and then the sign-off
command whole. `make cases` regenerates tests/cases from the model.

The project needs the installed `signoff` command, the IHP SG13G2 kit in
$PDK_ROOT, Verilator, OpenROAD, KLayout, Magic, Netgen and Python 3 with
NumPy and pytest. The synthesis, layout, simulation and equivalence tools
and their versions are listed in tools/README.rst.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | bit-accurate reference model, signal source and case generator |
| tests/ | generated cases, model tests, unit benches |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout stages in Tcl and their settings |
| tools/ | tool-specific scripts, make rules and versions |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/ | own checks and generators |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table, run records and the sign-off record |
