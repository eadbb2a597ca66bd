# Figures of releases 1.0 to 1.2

The README's table of targets against results as it stood at release 1.2
(commit 813b63a). Each figure names the check and the run that made it.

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
