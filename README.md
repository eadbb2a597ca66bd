# npusch_rx

npusch_rx is a single-tone NB-IoT uplink shared-channel (NPUSCH) receiver
for IHP SG13G2 at 125 MHz. It takes resource elements from four receive
antennas, estimates the channel and the frequency offset of up to 24
pi/2-BPSK allocations, combines the antennas, accumulates soft bits over
repetitions in seven combine banks and turbo-decodes each transport block
of up to 448 bits (LTE rate 1/3, QPP interleaver, max-log-MAP, CRC-24A
early termination). Decoded blocks leave on a 32-bit AXI4-Stream port, and
allocations are configured over AXI4-Lite. The block is flat: about
130,000 standard cells and 13 SRAM macros.

![Placed layout](doc/layout.png)

## Targets and results

Figures come from commit bea2c2a unless a row says otherwise; the run that
made each figure is named in the last column and recorded in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 8.0 ns | worst slack +0.43 ns after detailed placement (ideal clocks) | R002 |
| Hold at the slow and fast corners | 0 ns | -0.67 ns before the clock tree (SRAM inputs) | R002, open |
| Delivery of 24 blocks of K = 448 at 8 iterations | 250,000 cycles (2 ms) | 192,886 cycles | workload bench run |
| Cells (planned about 103,000) | 206,000 | 129,864 at SISO_COUNT = 1 | R002 |
| Utilization at the floorplan, scan flops counted | 56% | 56.0% | R002 |
| Aspect ratio of the core | 1.3:1 | 1.300 (3070.56 x 2362.50 um) | R002 |
| Flops behind clock gates | at least 90% | 98.5% (21,425 of 21,743) | R002 |
| Scan chains | 16, at most 1,400 flops, within 10% | 1,354 to 1,388 flops, 2.4% apart | R002 |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | not built yet | open |
| Static IR drop per rail | 2.5% | not run yet | open |
| Idle standard-cell power over full load | at most 15% | not measured yet | open |
| DRC and LVS | clean | not run yet | open |

## Status

Closed: the specification (doc/interface.rst) and design plan
(doc/plan.rst), the reference model and its generated test cases, the full
RTL at SISO_COUNT = 1, the testbench runs against the model, synthesis and
placement on the designed floorplan with setup met, scan chains stitched,
and the early sign-off on the placed design.

Open: clock tree, routing, GDS, the whole sign-off run, coverage and
mutants, and the late changes. The design is not signed off. Open items
with their figures stand in signoff/pending.

## Building and testing

The test command is

    make ci

It runs the model's tests, the testbench through the sign-off command
(`signoff run signoff/npusch_rx.toml --only lock,design,bench`), the flow
at full size as far as it reaches, the floorplan and scan check, and the
early sign-off on the placed design. Other targets: `make cases`
(regenerates tests/cases from the model), `make synth`, `make place`,
`make picture` and `make signoff` (the whole sign-off run).

The project needs the installed `signoff` command, the IHP SG13G2 kit in
$PDK_ROOT, Verilator, OpenROAD, KLayout and Python 3 with NumPy; the
synthesis, layout, simulation and equivalence tools and their versions
are listed in tools/README.rst.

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
| runs/ | run table and run records |
