=========================================
R017 Area recovery of release 1.2
=========================================

1. Purpose
==========

Release 1.1 kept each register's load condition behind the gate that
already applied it, so that the locked 1.0 outline stayed within its
utilization band. Release 1.2 must fit a die of at most 7.05 mm2 at the
same 56% starting utilization with every 1.1 target held. This run takes
the redundant load conditions out of the RTL, derives the outline from the
new netlist, chooses the macro arrangement at global route, and closes the
clock tree and both late changes on the new base. Every layout ran at 4
threads in the build of the working tree; the clean run of the release is
R018.

2. Synthesis
============

Commit 1ab84b1 takes the load condition out of every process behind a
per-entry, per-allocation, per-stage or per-byte gate (plan 9.1). The cells
of the whole-design synthesis by kind are compared in the following table
(scripts/cell_kinds.py, 1.1 synthesized anew from dc11487).

================= ========= =========
Kind              1.1       1.2
================= ========= =========
Flops             21,743    21,743
Clock gates       547       408
Hold multiplexers 40,331    17,198
Enable decode     5,079     2,083
Buffers           9,871     8,002
Datapath          51,827    52,003
Total cells       129,398   101,439
Macros            13        13
Area, um2         2,058,723 1,810,977
================= ========= =========

The 139 gates that 1.1 synthesis inferred from the read enables under the
SRAM wrappers' gates are gone, since the read registers now load on every
edge of their gate. Flops that keep a hold multiplexer fall from 20,173 to
7,608, and none of them shares its select with its gate (12,345 at 1.1).
The register file keeps 8,523 hold cells (plan 9.1). By unit, the combiner
falls from 37,754 to 25,880 cells and the turbo decoder from 41,673 to
25,262.

SISO_COUNT was judged at this synthesis against the 103,000 cells of the
plan, with the figures below.

=========== ======= ========= ======================================
SISO_COUNT  Cells   Registers Synthesis estimate at 8.0 ns
=========== ======= ========= ======================================
1           101,452 21,743    met, 0.33 ns to spare
2           115,377 25,805    met, 0.19 ns to spare
4           143,423 34,291    missed by 1.21 ns
=========== ======= ========= ======================================

It stays 1, 1.5% under 103,000, with the drain of 192,886 cycles.

The synthesized netlist is proved equal to the RTL (make equivalence_rtl),
and the 1.1 netlist is proved equal to it register by register with each
gate taken as its flops' enable (make equivalence_release, 8 s). A proof
of the 1.1 RTL against the 1.2 netlist instead ended undecided after 854 s
with no relation between the registers found, and is not used. The locked
testbench passed with coverage of 99.92% of lines and 99.84% of branches
and mutants of 93.3% (28 of 30) and 90% (18 of 20), and the store benches
passed against 1.1.

3. Outline
==========

The floorplan stage derived a core of 2972.64 x 2286.90 um (6,193 sites by
605 rows) at 0.560 with scan flops counted, and a die of 2992.80 x 2309.58
um, 6,912,111 um2 (1.1: 7,370,779 um2). It was frozen at 5c50236, and the
layout rebuilt from the frozen size gave the same final DEF as from the
derived one.

4. Arrangement at global route
==============================

Five placements of three macro arrangements were made on the 1.2 netlist
and judged at global route before any detailed routing. Their figures are listed in the
following table (worst setup at the slow corner on estimated wires).

=============================== ============ ============ =============== ========================
Arrangement                     After tree   Global route Edges over      Verdict
                                                          capacity
=============================== ============ ============ =============== ========================
Combine banks in one column,                 -0.39 ns     2,748, 5,666    worse, not routed
combiner in three bands                                   tracks
The same with regions for the   -1.23 ns     overflow                     overflow, stopped
combiner and the register file
1.1 arrangement, register-file  -0.09 ns     overflow     5,014 nets      overflow, stopped
region along the south edge                               across 3,940
                                                          tracks
1.1 arrangement, combiner       -0.79 ns     overflow                     overflow, stopped
region around its banks
1.1 arrangement on the new      +0.53 ns     +0.48 ns     428, 1,084      kept
outline                                                   tracks
=============================== ============ ============ =============== ========================

In the column arrangement the worst path ran from the combiner to the
allocation control, over a repair inverter driving 0.259 pF and five delay
cells that hold repair had put on it. With the regions added, 7,199 hold
buffers followed the tree. The register file drives about 5,000 nets to every unit, so a region
at its bus pins could not let them out. The 1.1 arrangement, derived again
from the smaller core by the macro script, leaves the combiner along the
north band and in the central column and the register file between its
readers (plan 9.3).

The edges over the router's adjusted capacity around the bank pin edges
on the routed base are given in the following table (congestion report of
the global route, 1,081 tracks over at 426 edges in all, none without a
free track).

========================== ===== ============
Space                      Edges Tracks over
========================== ===== ============
North combiner band        15    17
Central combiner band      16    15
South band                 2     2
Upper SISO band            2     2
Lower SISO band            1     1
========================== ===== ============

At 1.1 the same report had 486 tracks over at 320 edges.

5. Clock tree
=============

On the kept arrangement the routed clk tree had an insertion of 3.120 ns
at the slow corner (limit 3.0 ns) and an OCV share of 0.235 ns (0.2 ns),
both at alpha_lifo entries behind two gates. The step that R014 named was
taken: each of the 400 nested gates is placed at the centroid of the clock
pins it drives before the tree is built (flow/cts.tcl). The figures before
and after, both with the trim of the ECO stage, are compared in the
following table (own clock-tree check, slow corner).

==================== ========= ========== =========
Figure               1.1 R016  1.2 before 1.2 after
==================== ========= ========== =========
clk insertion        2.754 ns  3.120 ns   2.533 ns
Leaf spread          0.200 ns  0.200 ns   0.205 ns
Macro offset         0.082 ns  0.063 ns   0.085 ns
OCV share            0.185 ns  0.235 ns   0.188 ns
Skew with OCV        0.467 ns  0.499 ns   0.479 ns
axil_clk to clk      0.114 ns  0.065 ns   0.029 ns
==================== ========= ========== =========

The registers still spread from 2.073 to 2.412 ns (0.339 ns) before the
trim, so the trim stays. It took 1,258 buffers in five rounds (1.1: 129),
because most leaves now lie below the floor of 0.20 ns under the latest
register.

6. Late changes
===============

The patches in eco/ apply to the 1.2 RTL unchanged, so none was rebased.
The first change's stage stopped on the new base:

::

    eco_scale: output u_turbo_decoder.g_siso\[0\].u_siso.u_extrinsic_scale._002_ of
    u_turbo_decoder.g_siso\[0\].u_siso.u_extrinsic_scale. reaches 7 registers

Repair had put two inverters in a row inside the old cone, and the stage
took in a repair cell only when every neighbour was already inside.
Candidates now start inside and are dropped once they touch a port or a
cell outside. The stage then routed, but the new cone missed setup by
0.630 ns after extraction, as repair had timed its new nets with no wire.
It now repairs on the placement estimate, routes and extracts, and sizes
the new cells again on the extraction before the final route.

The second change's stage found no leaf with room below the register
file's root gate (all 347 leaves drive eight pins). It now copies the
nearest leaf buffer whose input has room. The results are listed in the
following table, with those of 1.1 (R013).

=============================== ========== ========== ========== ==========
Figure                          ECO 1, 1.1 ECO 1, 1.2 ECO 2, 1.1 ECO 2, 1.2
=============================== ========== ========== ========== ==========
Cells added                     102        166        99         100
Cells removed                   60         66         0          0
Cells resized and moved         0 and 0    0 and 0    0 and 0    0 and 0
Worst setup through the change  +1.687 ns  +0.626 ns  +0.185 ns  +0.698 ns
Worst hold through the change   +0.452 ns  +0.616 ns  +0.224 ns  +0.207 ns
Design setup, slow corner       +0.102 ns  +0.069 ns  +0.102 ns  +0.069 ns
=============================== ========== ========== ========== ==========

7. Routed base and static nets
==============================

The routed databases of 1.1 (clean run R016) and 1.2 (this run, rebuilt
byte for byte by the clean run R018) are compared in the following table, with the
static nets read by make static_report on the final stage of each, after
the last repair and the clock trim.

================================= ============ ============ ============ ============
Figure                            1.1 base     1.1 step. B  1.2 base     1.2 step. B
================================= ============ ============ ============ ============
Cells, fill excluded              153,509      153,650      124,515      124,615
Cells named rebuffer              17,869       17,869       13,321       13,381
Rebuffers on nets over 8 sinks    15,875       15,878       11,525       11,534
Rebuffers on long wires           1,378        1,378        1,205        1,203
scan_en buffers, depth            3,263, 7     3,263, 7     3,249, 6     3,249, 6
Core reset buffers, depth         531, 7       531, 7       541, 8       541, 8
Core reset recovery, removal      +5.209,      +5.209,      +4.938,      +4.937,
                                  +0.541 ns    +0.541 ns    +0.451 ns    +0.451 ns
Register reset buffers, depth     435, 6       435, 6       441, 5       441, 5
Register reset recovery, removal  +12.827,     +12.821,     +13.211,     +12.530,
                                  +0.636 ns    +0.639 ns    +0.559 ns    +0.559 ns
Tie cells, buffers behind ties    5,300, 0     5,300, 0     5,224, 0     5,224, 0
================================= ============ ============ ============ ============

The rebuffers on nets of more than 8 sinks fall by 4,350, most of them in
the turbo decoder (4,525 to 2,675) and the combiner (4,302 to 2,250). The
rest drive the register file's write strobes (2,414), the channel
estimator's and the top's enables (1,488 and 1,386) and the ingress
(706), whose gates are shared (plan 9.1). The route check of the base gave
setup +0.172 ns at the slow corner, hold +0.087 ns at the fast corner and
shift setup +24.133 ns, with no router DRC marker, open or antenna
violation.

8. Power
========

The sign-off power check of the first clean run of this base (commit
5c50236, R018) gave 31.62 mW over the workload, above the 26.60 mW of 1.1
and within the goal of 55.0 mW. The groups and the largest stores are
compared in the following table, with the trial described below (sign-off
power check, typical corner, scripts/power_table.py on its instance
table).

=============================== ========= ========= =========================
Group or store (mW)             1.1 R016  1.2 base  Trial, D pins at rest
=============================== ========= ========= =========================
Sequential                      10.94     17.05     11.29
Clock (tree and gates)          6.61      6.15      7.27
Combinational                   6.79      6.15      6.42
Macros                          2.27      2.27      2.27
Total                           26.60     31.62     27.25
u_siso.alpha_lifo               0.43      3.45      0.55
u_siso.beta_store               0.05      2.41      0.04
u_siso.input_lifo               0.09      0.66      0.10
u_combiner.param_average        0.03      0.13      0.13
=============================== ========= ========= =========================

The rise is in the sequential group and there almost entirely in the
SISO's window stores, whose flops draw internal power (3.43 of 3.45 mW for
alpha_lifo). Their write buses change in every decode cycle. Behind a
closed gate the clock rests low, so the master latch of each of the 5,584
flops follows every toggle of its D pin, where the hold multiplexer of 1.1
had held D at Q. The clock group fell by 0.46 mW, since the 1.1 stores'
decode and enable trees are gone, less the 1,258 trim buffers.

Two trials put the stores' D pins at rest on the frozen outline procedure.
An AND of each entry's D pins with its write enable added 7,011 cells
(108,463 synthesized, die 7,004,229 um2) and took the workload to 27.25
mW (sign-off power check alone, --only power). Its clk tree needed 2,862
trim buffers and missed the OCV share (0.208 ns, latest sink at 2.706
ns), and with the trim stopped at 0.22 ns (2,341 buffers) it still did
(0.208 ns at 2.718 ns). An AND for each group of four entries
added 1,310 cells (102,762 synthesized, die 6,932,286 um2), missed setup
by 0.068 ns at global route and the OCV share by 0.017 ns after routing
(latest sink at 2.794 ns). Its power was not measured. In both, the
alpha_lifo entries' gated branches came out later than in the base, so
neither trial was kept, and 1.2 ships at 31.62 mW.

9. Not checked here
===================

IR drop and the sign-off figures of the three configurations are in R018.
The kit DRC with every rule is run on the GDS of both steppings and
recorded there.
