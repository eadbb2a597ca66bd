==============================
R005 First whole sign-off run
==============================

1. Purpose
==========

The first whole run of the sign-off command judged the routed layout of
R004 (RTL of ace67e8, flow of 6a5223b) in both modes and at every corner,
to find what the RTL, the flow or the configuration must still change
before RTL freeze. It ran with eight cores and took 27 minutes.

2. Result
=========

The verdict was SIGNOFF FAIL with 27 checks passed, three failed and four
not applicable. The checks by class are listed in the following table.

=========== ========================================================= =========
Class       Checks                                                    Verdict
=========== ========================================================= =========
function    design, bench, gatesim, coverage, mutants                 pass
logic       size, equiv, rtl, structure, crossings                    structure and crossings fail
timing      corners, parasitics, slack, clocks, electrical, sdc,      pass
            constrained, exceptions
layout      placement, macros, grid, routing, antenna, power, ir      pass
decks       drc, lvs                                                  pass
project     lock, goals, record                                       record fails
=========== ========================================================= =========

The three failures, as the report gives them:

::

    FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_rresp[0], s_axil_rresp[1]
    FAIL  crossings    fail unlisted/func: 110826 crossings with no [[crossing]] entry: u_allocation_control.alloc_active[9] (clk) to u_register_file.s_axil_rdata[9] (axil_clk) ...
    ERROR record       runs/signoff.csv has no row for npusch_rx: run once with --record, and commit it

The figures of the run:

=============================== ==================
Figure                          Value
=============================== ==================
Setup slack, slow (ns)          +0.178
Hold slack, fast (ns)           +0.071
Power, workload (mW)            68.8
Cell area (um2)                 2,544,540
Die area (um2)                  7,370,800
Wire length (um)                10,799,000
bench_drain_cycles              192,886
=============================== ==================

The worst setup path is the read path of u_slot_buffer from A_DOUT[13] to
its capture register, as the plan expects of the SRAM read path. Global
routing had no overflow (R004), and the layout picture is doc/layout.png.

3. Diagnosis and fix
====================

None of the failures is in the design. The read response is tied to OKAY
by the specification, so s_axil_rresp is listed as a constant output. The
crossing search took every path between clk and axil_clk for an
unsynchronized crossing, because the configuration did not say that the
two clocks keep a fixed phase; related_clocks now says so. The record of
figures is written by a run with --record (R006).

4. Not checked
==============

The kit's extra DRC rules and the density rules were not run (decks
extra_rules is false; the extra rules run on one core and take over an
hour at this die size). The SRAM macros are black boxes in DRC and LVS.
The IR drop was computed with the supplies fed at every TopMetal1 pin
shape of the block, as the chip will feed them.
