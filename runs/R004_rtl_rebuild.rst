==============================
R004 Rebuild on the new RTL
==============================

1. Purpose
==========

The combine-word update of the combiner was rewritten with constant field
offsets (ace67e8). The whole flow was run again from synthesis with the
settings of R003, to see whether the layout and the clock targets hold on
the changed netlist.

2. Result
=========

Synthesis gave 129,709 cells against 129,864 before. The flow closed again
without a change of settings. The figures of the two runs are compared in
the following table.

=============================== ========== ==========
Figure                          R003       R004
=============================== ========== ==========
Cells after routing             153,547    152,776
Setup slack, slow (ns)          +0.219     +0.219
Hold slack, slow (ns)           +0.146     +0.209
Hold slack, fast (ns)           +0.067     +0.096
Hold buffers, all stages        1,433      1,582
Root buffers on axil_clk        2          3
Router DRC violations           0          0
clk leaf spread, slow (ns)      0.293      0.203
clk OCV, slow (ns)              0.110      0.150
axil_clk OCV, slow (ns)         0.120      0.099
clk skew with OCV, slow (ns)    0.501      0.486
=============================== ========== ==========

The route check passes all 22 rules. The clock tree check fails at the slow
corner on the clk OCV share alone:

::

    FAIL  slow   clk ocv        0.150 ns, limit 0.100 ns, late u_allocation_control.alloc_active[8]$_DFF_PP0_/CLK, early u_turbo_bank_2.u_macro/A_CLK

3. Diagnosis
============

The OCV share moves by 0.04 ns between two placements of nearly the same
netlist, while the total skew stays within 0.5 ns. The worst pair again
spans the die: the allocation control sits in the upper half, left of
the centre, and turbo bank 2 in the east column. Their branches part at
0.57 ns of a 2.35 ns tree. The share is therefore set by where the tree
first splits, which the tree builder chooses on its own.

4. Sign-off groups
==================

The slack, electrical, clocks, placement, macros, grid, routing, antenna
and lvs groups of the sign-off command passed on this database, one group
at a time. LVS took 18 minutes, with the macros as black boxes. The timing
figures are compared with those of the route check below.

=============================== ============ ============
Figure                          Route check  Sign-off
=============================== ============ ============
Setup slack, slow (ns)          +0.219       +0.178
Hold slack, fast (ns)           +0.096       +0.071
Clock-pin slew, typical (ps)                 99
=============================== ============ ============

The worst setup path at sign-off is the SRAM read path from
u_slot_buffer.u_macro/A_DOUT[13] to its capture register. Note that the
route check read 0.041 ns more setup slack here, where in R003 it read
0.078 ns less, so neither extraction bounds the other.

5. Not checked
==============

The drc group was run on the R003 database only. Power and IR drop were
not run on either database.
