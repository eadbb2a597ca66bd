======================================
R012 Low-power base of release 1.1
======================================

1. Purpose
==========

Release 1.0 drew 68.84 mW over the workload, 41.29 mW of it in flops that
are clocked in every cycle in which their unit works, although most of
them load one word at a time. Release 1.1 must draw at most 55.0 mW with
the idle share held within 15%, and its static high-fanout nets (scan_en,
the two resets and the constants) must be designed trees rather than the
chains that repair had strung. This run builds the 1.1 base from the RTL
frozen at 9b01e2f with the flow of that commit, and measures it against
the 1.0 layout (R011).

2. Changes
==========

Each store of plan 10.2 has a gate for each entry, allocation or byte,
nested behind its unit's root gate and opened by the word's load
condition, which the register keeps as in 1.0. The register file has a
root gate on axil_clk, opened by the bus valids and pending transfers, and
each SRAM wrapper a gate for its read data. Synthesis gives 547 gates
(729 in 1.0), of which 206 are in the turbo decoder, 110 in the combiner,
50 in the ingress and 25 in the frequency loop. A first synthesis without
the load conditions gave 101,009 cells and a starting utilization of
0.525, because the gates had replaced about 11,000 hold multiplexers. The
outline is locked, so the conditions were kept: 129,411 cells and 0.559.

The first sign-off run of this base stopped in its rtl check, which reads
the RTL as a netlist:

::

    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

An unpacked array whose entries are written under different gated clocks
reads as a memory with one write port per clock, which cannot be mapped
to flops. The 14 such stores (alpha_lifo, input_lifo, alpha_store and
beta_store of the SISO, the decoder's queue_entry, the combiner's track
and its eight stage registers) were declared as packed arrays with the
same names, widths and indices at 9b01e2f, which moved the RTL freeze
there. The figures below are of that RTL.

The new stage static_nets (flow/static_trees.tcl) finds scan_en, the
output of each reset's scan_mode bypass and the tie nets by query after
scan stitching, removes what repair had built on them, and builds trees of
fanout 8 at most and depth 8 at most by clusters of their sinks, with a
tie cell beside each cluster of up to four close pins. Its cells and nets
are held against later repair.

3. Result
=========

Power at the typical corner over the workload (sign-off power check of the
clean run R014, the 1.0 figures from R011) is compared in the following
table.

=============================== ========= =========
Group or store                  1.0 (mW)  1.1 (mW)
=============================== ========= =========
Sequential                      41.29     10.94
Clock (tree and gates)          17.98     6.48
Combinational                   7.30      6.78
Macros                          2.27      2.27
Total                           68.84     26.46
u_siso.alpha_lifo               6.43      0.43
u_siso.beta_store               6.22      0.05
u_siso.input_lifo               1.28      0.09
u_combiner.param_average        4.77      0.03
u_combiner.track                1.75      0.02
u_combiner.desc_stale           0.77      0.00
u_combiner.param_frequency      0.72      0.00
u_combiner.param_theta          0.65      0.00
u_turbo_decoder.result_bits     1.18      0.01
u_ingress.slots_received        0.64      0.00
=============================== ========= =========

The stores fell by more than the plan's estimate of 30 mW in total, and
the flops outside them fell too: 41.29 mW went to 10.94 mW, because the
decoder's and the load's group gates also stop their pipelines and
parameters between blocks. The store rows come from
scripts/power_table.py on the instance tables of both runs.

The static nets are compared in the following table (make static_report
on the 1.0 database and on this one, final stage, extracted).

=============================== ===================== =====================
Net                             1.0                   1.1
=============================== ===================== =====================
scan_en buffers and inverters   4,224                 3,261
scan_en depth                   33                    7
Core reset buffers, depth       667, 43               561, 8
Core reset recovery (slow)      +0.776 ns             +4.994 ns
Core reset removal (fast)       +0.254 ns             +0.532 ns
Register reset buffers, depth   621, 34               415, 5
Register reset recovery (slow)  +7.975 ns             +13.084 ns
Tie cells                       2,752                 5,327
Buffers behind tie cells        2,880                 0
Cells named rebuffer            25,719                17,462
Placed cells, fill excluded     152,776               152,375
=============================== ===================== =====================

The remaining rebuffer cells of placement repair were read by what their
trees drive (static report, final stage). 15,402 of them, in 2,316 trees,
drive nets of more than 8 sinks: the decoded load enables and write
strobes of the stores, which reach every hold multiplexer of their word
(u_turbo_decoder 4,375, u_combiner 4,062, u_register_file 2,486, top
1,520, u_channel_estimator 1,490, u_ingress 690, u_frequency_loop 597).
1,401 are on long wires, most of them from the combine banks' outputs,
309 on paths within 1 ns of their limit and 350 elsewhere.

Timing of this base at sign-off (R014): setup at the slow corner +0.186 ns
(1.0: +0.178 ns), hold at the fast corner +0.078 ns, shift setup +22.903
ns. The static-net figures above were read on the database of the same
flow before the stores were packed and before the last repair kept 0.1 ns
in hand, and were not read again on the final one. Router DRC, opens and antennas
are 0, and the floorplan check passes at a starting utilization of 0.559.

4. Not checked here
===================

Idle power, the clock tree, the late changes and the sign-off of the whole
configuration are judged in the clean run R014. The power note of the
sign-off command applies: the activity comes from a run without cell
delays, so glitch power is left out, as in 1.0.
