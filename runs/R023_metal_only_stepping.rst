=========================================================
R023 Spare fabric of 1.4 and the metal-only stepping B
=========================================================

1. Purpose
==========

Release 1.3 shipped stepping B with new cells (99 and 98 added by the two
ECO stages), so it needed a full mask set. These runs decide whether the
1.3 spare grid can carry both late changes in metal alone, design the 1.4
fabric where it cannot, rebuild the base on it and bring up the metal-only
stage (flow/eco_metal.tcl). Every run used the frozen 1.3 RTL and the
working checkout at the commits named below; the figures are from the
router's own extraction, not sign-off. Sign-off of the result is R024.

2. The 1.3 grid
===============

The new extrinsic scaler was mapped by synthesis onto the 1.3 spare kinds
alone (the flow's library with every other cell barred) at a 4 ns budget.
It took 127 cells. The 1.3 base DEF was read for the clusters within
350 um of the old cone's centroid (2374.7, 799.3 um).

============ ============ ================================== ===========
Kind         Cone needs   Eight clusters within 350 um       Old cone
============ ============ ================================== ===========
AOI          37           8                                  5
NAND         39           16                                 5
NOR          29           16                                 4
Inverter     19           16                                 4
Multiplexer  2            8                                  0
Buffer       1            8                                  0
============ ============ ================================== ===========

Within 500 um there are 13 clusters, still 13 AOI against 37. The grid
cannot carry the first change within reach, so the fabric was redesigned
(plan 9.6) and the base built again, as the plan's first finding says.
The old cone's other 41 cells are XOR, XNOR, OAI, NAND3 and wider gates
that the spare kinds do not match.

3. Runs of the 1.4 fabric
=========================

Each row is one base or stage run that decided something, in order.

==== =================================== ======================================== ==========================================
Run  Change                              Result                                   Cause and next step
==== =================================== ======================================== ==========================================
a    Fields of 2 x 5, 2 x 3, 2 x 4         Stage: setup -2.013 ns through the       The mapped cone (3.5 ns budget, 95
     clusters at the three sites,          scaler, -1.387 ns through the            cells) ran 2.4 times its estimate on
     every eighth row; cone at 3.5 ns      read-back                                spare wires; the loop field sat on
                                                                                    the wrong register group and the
                                                                                    read-back had no field
b    Cone at 2.5 ns (123 cells), a         Base: hold -1.215 ns and setup           Two field clusters were pushed into the
     read-back field, fields on every      -0.901 ns at turbo bank 3                pin edge of turbo bank 3; its clock
     second row                                                                     leaf became a buf_1 on 0.16 pF
c    Fields clear of macros (halo and      Base passes route check; stage setup     The read-back cells were pulled to the
     three rows), one column each          -0.636 ns at s_axil_rdata                integrator's field by the threshold
                                                                                    and select nets
d    Patch cones weigh each base net       Stage: setup +0.314 ns, new paths        check_spares found nand2 and nor2 more
     by its start slack; the scaler's      +0.446 ns; own spare check fails         than 350 um from the south edge: the
     cone not                              reach (376.5 and 394.2 um)               write logic emptied clusters 4_0, 5_0
e    A grid cluster keeps its last         Spare check passes; design review 7      Reviewer: a new clock leaf, last-of-
     spare of a kind                       raised C1 to C9                          kind rule too strict, wired spares left
                                                                                    out of the checks
f    Loop field tied to the gate's net     Own clock check fails: insertion         The placement moved by tenths of a
     before the clock tree                 3.078 ns, leaf spread 0.282 ns           micron and the clk tree came out 0.35
                                                                                    ns later, with 58 slow clock pins
g    Slow clock pins size up their         Insertion 2.992 ns, OCV 0.213 ns         The tree as drawn is still 0.25 ns
     leaf driver                                                                    later than without the tie to the gate
g2   Fields on every fourth row            Insertion 2.836 ns, OCV 0.213 ns         Without the tie to the gate the same
                                                                                    settings gave 2.586 ns and 0.198 ns
h    Loop field hung on the tree after     Insertion 2.596 ns, leaf spread 0.197    Kept (b3aea75)
     it is built                           ns, OCV 0.198 ns; stage setup +0.203
                                           ns, hold +0.073 ns
==== =================================== ======================================== ==========================================

Runs g2 and h differ only in when the twelve loop flops join the
register file's tree. Without them at the tree stage, the same settings
gave 2.586 ns of insertion with OCV; with them, 2.836 ns, and 3.078 ns on
every second row (run f). The clk tree has no sink in the register
file, so the builder's result moved with the placement alone, which the
tie had shifted by tenths of a micron. The hang after the tree keeps the
builder's input as in run h.

4. Result at b3aea75
====================

The stage binds 263 spares (51 grid, 212 field) and adds, removes, moves
or resizes no cell. The figures of the stage log (build/metal/reports/
eco_metal.rpt) are given in the following table.

============================ ===========================
Figure                       Value
============================ ===========================
Spares used                  263
Cells added, resized, moved  0, 0, 0
Nets touched                 590
Router DRC, antennas         0, 0
Setup, start and after       +0.203 ns, +0.203 ns
Setup through new cells      +0.575 ns
Hold, start and after        +0.074 ns, +0.073 ns
Scaler cone, setup and hold  +1.565 ns, +0.465 ns
Threshold cone               +1.273 ns, +0.312 ns
Hold cone                    +0.575 ns, +0.327 ns
============================ ===========================

The own checks on the metal layout: check_spares 26 of 26 (reach of
every kind within 350 um after the change, every listed spare wired and
every other as in the base), the supply-grid comparison, the floorplan
and scan check with the ten flops on chain 14 (1,398 flops), and the
mask comparison with the base, which finds changes on Metal2 to Metal5
and Via1 to Via4 alone (2,243 to 5,875 um2 of XOR on the metals) and none
on Metal1, TopVia1, TopMetal1 or any layer below Metal1.

The all-layer stepping B on the same base changes 16 layers, among them
Activ (1,163 um2), GatPoly, Cont, pSD and NWell, since it adds 101 and 100
cells.

5. Not run here
===============

Sign-off of the four configurations, the record and the release bars,
and the kit's decks with every rule on the 1.4 GDS are in R024 and R025.
