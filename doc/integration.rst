=============================
npusch_rx integration notes
=============================

1. Block
========

npusch_rx is delivered as a hard block for IHP SG13G2: a flat layout of
standard cells and 13 SRAM macros with signal routing on Metal1 to Metal5
and a power grid on Metal5 and TopMetal1. TopMetal2 is left free for the
chip. The hand-off views are built by ``make views`` (section 5).

2. Clocks and resets
====================

clk (125 MHz) and axil_clk (62.5 MHz) must come from one source with their
rising edges aligned, because paths between the two domains are timed as
single-cycle paths. The chip's clock tree must therefore deliver both
clocks to the block's pins with a relative skew that the chip's own timing
accounts for. The block's internal trees are balanced to each other.

rst_n and axil_rst_n may be asserted and released at any time; each is
synchronized inside the block. The minimum low times are 16 clk cycles for
rst_n and 8 axil_clk cycles for axil_rst_n (doc/interface.rst, section 5).

3. Port timing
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

4. Power
========

The block's supply pins are its TopMetal1 straps (VDD and VSS). The static
drop inside the block is at most 2.5% per rail with the straps fed as the
chip will feed them. The chip's own drop adds to this, so the chip's
budget must leave room for it.

5. Hand-off views
=================

``make views`` writes the hand-off views of each routed revision to
build/views/REVISION: base from the base layout, and eco2 from the layout
that carries both late changes. Each view is written again only when the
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
