=============================
npusch_rx integration notes
=============================

1. Block
========

npusch_rx is delivered as a hard block for IHP SG13G2: a flat layout of
standard cells and 13 SRAM macros on a die of 3016.80 x 2328.48 um, with
signal routing on Metal2 to Metal5 and a power grid on Metal1, Metal5 and
TopMetal1. TopMetal2 is left free for the chip. Two steppings share the
outline, the pins, the grid and every layer up to Metal1: stepping A (the
base) and stepping B, which carries both late changes on Metal2 to Metal5
and Via1 to Via4 (section 7). The hand-off views of both are built by
``make views`` (section 8).

2. Pins
=======

The pins are placed by interface along three edges, as listed in the
following table. Every signal pin is on a routing layer of the block's
own, so the chip reaches it from outside the die edge.

================================ ====== ========= ======================================
Pins                             Edge   Layer     Count
================================ ====== ========= ======================================
re\_ (carrier, tone, symbol,      west   Metal3    114
I and Q data, valid, ready)
m_axis\_ (tdata, tlast, tuser,    east   Metal3    36
tvalid, tready)
s_axil\_ (AXI4-Lite slave)        south  Metal2    110
clk, axil_clk                    south  Metal2    2, within 50 um of the edge's middle
rst_n, axil_rst_n                south  Metal2    2
scan_in, scan_out, scan_en,      south  Metal2    34
scan_mode
VDD, VSS                         core   TopMetal1 straps over the whole core
================================ ====== ========= ======================================

3. Power
========

The supply pins are the block's TopMetal1 straps (VDD and VSS, 2.2 um wide
at a pitch of 75.6 um). They sit on Metal5 stripes over the standard-cell
rows and the SRAMs, which join the Metal1 rails and the SRAMs' Metal4 pins.
The chip feeds the straps from TopMetal2 at every crossing.

The static drop inside the block, with every strap fed and the workload's
power at the typical corner, is given in the following table from the
sign-off of release 1.5 (run R026), against the block's limit of 2.5% per
rail. The worse rail is VSS on both steppings.

=========== ================ ============== ==============
Stepping    Workload power   VDD drop       VSS drop
=========== ================ ============== ==============
A (base)    26.77 mW         0.85 mV        1.36 mV (0.11%)
B (metal)   26.85 mW         0.86 mV        1.37 mV (0.11%)
=========== ================ ============== ==============

The chip's own grid must therefore keep its drop at the straps within its
budget less 1.37 mV, and at most 2.38% of the supply if the chip holds
each block to the same 2.5%. Idle, the standard cells draw 2.16 mW of the
22.53 mW under load on stepping A (9.6%) and of 22.63 mW on stepping B
(9.5%) (make idle_power, R026).

4. Clocks and resets
====================

clk (125 MHz) and axil_clk (62.5 MHz) must come from one source with their
rising edges aligned, because paths between the two domains are timed as
single-cycle paths. The insertion delay of each clock, from its pin to the
registers and macros, is given in the following table (make
check_clock_tree on both steppings of release 1.5, run R026). The latest
arrivals include the 5% OCV derate; the mean is the nominal mean over the
registers.

========= ========= ================== =================== ==================
Clock     Stepping  Latest, slow (ns)  Mean, slow (ns)     Latest, fast (ns)
========= ========= ================== =================== ==================
clk       A         2.862              2.605               1.203
clk       B         2.865              2.608               1.204
axil_clk  A         2.625              2.464               1.099
axil_clk  B         2.636              2.467               1.099
========= ========= ================== =================== ==================

The block's clk registers arrive later than its axil_clk registers, by
0.141 ns of mean register arrival at the slow corner on stepping A and
0.142 ns on stepping B. The chip's tree must deliver the two clocks to the
pins within the skew that the crossing paths leave, which the following
table gives as the worst sign-off slack of each kind over the three
corners (make crossing_slack on the sign-off of both steppings of release
1.5, run R026). The path is that of the stepping with the smaller slack.

=================== ============== =========== =========== ============================================================
Crossing            Check, corner  Stepping A  Stepping B  Path
=================== ============== =========== =========== ============================================================
axil_clk to clk     hold, fast     +0.103 ns   +0.103 ns   u_register_file.done_clear_strobe[21] to
                                                           u_stream_output.done[21]
clk to axil_clk     hold, fast     +0.279 ns   +0.279 ns   u_allocation_control.alloc_active[1] to
                                                           u_register_file.cancel_strobe[1]
axil_clk to clk     setup, slow    +0.624 ns   +0.440 ns   u_register_file.ki_shift[3] to
                                                           u_frequency_loop.finish_frequency[14]
clk to axil_clk     setup, slow    +2.012 ns   +1.517 ns   u_combiner.desc_stale[193] to
                                                           u_register_file.s_axil_rdata[17]
=================== ============== =========== =========== ============================================================

A later clk pin takes from the hold slack of axil_clk to clk and from the
setup slack of clk to axil_clk, and a later axil_clk pin from the other
two. The clk pin may therefore arrive at most 0.103 ns after the axil_clk
pin, and the axil_clk pin at most 0.279 ns after the clk pin, on either
stepping.

rst_n and axil_rst_n may be asserted and released at any time, and in any
order or overlap. Each is synchronized inside the block by two flops on its
own clock. The minimum low times are 16 clk cycles for rst_n and 8
axil_clk cycles for axil_rst_n (interface specification, section 5). The
first AXI4-Lite access may follow in the first axil_clk cycle after the
register reset ends, and the first RE in the first clk cycle after the
core reset ends.

5. Port timing
==============

Each port's period is split between the outside and the block. The
outside's share is the input and output delay of the block's constraints
(the SDC's -max values), counted from the mean clock arrival at the
block's registers, and the chip's logic and wires outside the block must
fit within it. The rest
of the period is the block's own share, which the sign-off times with the
block's clock tree. The shares in functional mode are given in the
following table.

========= ========= ======================== ==========================
Ports     Clock     Outside share (SDC)      Block share
========= ========= ======================== ==========================
re\_      clk       3.2 ns of 8 ns           4.8 ns
m_axis\_  clk       4.0 ns of 8 ns           4.0 ns
s_axil\_  axil_clk  8.8 ns of 16 ns          7.2 ns
scan\_    both      25% of the period        75% of the period
========= ========= ======================== ==========================

Every port is timed with an sg13g2_buf_4 driver and a 20 fF load.

6. Scan
=======

Every flop is a mux-D scan flop on one of 16 chains, from scan_in[n] to
scan_out[n]. Chains 0 to 13 run on clk and chains 14 and 15 on axil_clk,
and none mixes the two. scan_en selects shift, and scan_mode bypasses both
reset synchronizers and enables every clock gate, so the tester holds
rst_n and axil_rst_n inactive through the shift. Shift is timed at 40 ns
on both clocks with 25% of the period for the tester on each side. The
chains hold 1,376 to 1,388 flops in stepping A, 22,044 in all. Stepping B
adds the ten HOLD_THRESHOLD flops to chain 15 (1,398 flops), 22,054 in
all (make scan_shift on both steppings, R026). scan_en is
held at 0 and scan_mode at 0 in functional mode, and the outputs scan_out
are then don't-care.

7. Steppings
============

The two steppings have the same pins, outline, grid and clock tree, the
same cells in the same places and the same timing arcs at the ports.
Stepping B is a change in metal alone: it wires spare cells of the base on
Metal2 to Metal5 and Via1 to Via4, so the two share every mask up to
Metal1 and those of TopVia1 and TopMetal1. They differ at the registers in
one field, and inside the decoder in one step, as listed in the following
table.

=========================== ==================== =========================================
Item                        Stepping A (base)    Stepping B (both late changes)
=========================== ==================== =========================================
LOOP_CONTROL[21:12]         reserved, reads zero HOLD_THRESHOLD, RW, reset 0 (0 never holds)
Frequency-loop integrator   updated every slot   held for a slot whose CORRELATION is below
                                                 HOLD_THRESHOLD
Extrinsic scaling           3/4, truncated       11/16, rounded to nearest
Scan chain 15               1,388 flops          1,398 flops
=========================== ==================== =========================================

Both steppings carry 192 clusters of spare cells on a grid, each with
inverters, a buffer, NAND2, NOR2, a multiplexer, an AOI, an XOR and a scan
flop, and four fields of richer clusters (plan, section 9.6), so a later
change can be made in metal alone on either. Stepping B uses 267 of the
spares, and every spare kind still lies within 350 um of every point of
the core, 327.5 um at the worst point (make check_spares, R026).

Software written for stepping A runs unchanged on stepping B, because the
threshold resets to 0. Decoded blocks of weak transmissions can differ
between the steppings because of the scaling.

8. Hand-off views
=================

``make views`` writes the hand-off views of each routed revision to
build/views/REVISION: base from the base layout, and metal from the
metal-only layout that carries both late changes. Each view is written again only when the
content of its inputs changes. The Liberty models are written at the slow,
typical and fast corners, each in a session with only that corner's
libraries and parasitics loaded and with the functional constraints less
their set_driving_cell lines, so that the chip's own drivers are not
counted twice. The two SDC files hold the applied constraints of the routed
block with propagated clocks. The target reads every view back, and fails
unless the LEF, the models, the netlist, the SPEF and the SDC files load
and agree in pins and arcs. The views are listed in the following table.

============== ================================================
View           Content
============== ================================================
GDS            npusch_rx.gds, cells and macros merged
LEF            npusch_rx.lef, abstract with pins and blockages
Liberty        npusch_rx_{slow,typ,fast}.lib, one per corner
Netlist        npusch_rx.v, the final netlist
SPEF           npusch_rx_{slow,typ,fast}.spef
SDC            npusch_rx.func.sdc and npusch_rx.shift.sdc
============== ================================================

The models time the functional mode only. scan_en and scan_mode are held
by case analysis there, so they have no timing arcs, and nor have the
unread address and data bits and the constant s_axil_rresp. The models
keep the block's 5% OCV derates.
