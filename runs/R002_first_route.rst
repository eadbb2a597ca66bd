==============================
R002 First routed database
==============================

1. Purpose
==========

The first pass from detailed placement to a routed database sets up the
clock tree, global and detailed routing and the final views for
SISO_COUNT = 1 (about 134,000 cells and 13 macros), and finds what the flow
leaves open. The flow ran from the committed placement (bea2c2a) with
eight threads at both corners, slow and fast, at every repair.

2. Result
=========

The figures at each stage are given in the following table. Setup and hold
are the worst slack over both corners, estimated from the placement or the
global routes up to the routed stage and from extracted wires after it.

=================== ======== ======== ======== ============ ======== ===================
Stage               WNS (ns) TNS (ns) Hold     Overflow     DRC      Utilization
=================== ======== ======== ======== ============ ======== ===================
Clock tree          +0.16    0.00     +0.10                          58.3%
Global route        +0.03    0.00     +0.10    0                     58.6%
Detailed route                                              0
Extracted, slow     +0.162   0.000    -0.013
Extracted, fast     +2.788   0.000    +0.004
=================== ======== ======== ======== ============ ======== ===================

Global routing found no overflow. The router counted 462 gcell edges over
the adjusted capacity (909 tracks in all), every one of them with real
tracks still free.

Detailed routing started with 7,388 violations (5,065 shorts on Metal2) and
ended clean after five iterations, in 15 s of wall time. The antenna repair
placed 5 diodes on the global routes and 464 jumpers in detailed routing.

3. Diagnosis and fixes
======================

3.1 axil_clk tree
-----------------

Each clock is balanced alone, so the smaller axil_clk tree came out far
earlier than clk, although paths cross between the two domains. The tree
builder gave the latencies below, estimated on the placement.

========= ================ ===========
Clock     Latency (ns)     Skew (ns)
========= ================ ===========
clk       2.044 to 2.313   0.270
axil_clk  1.487 to 1.531   0.044
========= ================ ===========

The clock tree stage now adds sg13g2_buf_2 cells at the root of axil_clk
until the mean register arrivals of the two clocks differ by less than half
a buffer. Seven buffers closed the gap to 0.010 ns by the placement
estimate, and to 0.148 ns on the extracted design at the slow corner.

3.2 Hold after extraction
-------------------------

Hold repair on the global routes aimed at 0.1 ns, but the extracted clock
wires moved the SRAM pins enough that five ends missed hold at the slow
corner, the worst at u_combine_bank_1.u_macro/A_MEN:

::

    u_combine_bank_1.u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)    2.32    2.31   -0.01 (VIOLATED)

A repair stage was added after detailed routing. It extracts the routed
wires, reads them at each corner with the capacitance spread of that corner,
repairs hold to a margin of 0.03 ns and routes the changed nets again. It
inserted 203 hold buffers, and the route stayed clean. The figures before
and after are listed below.

=============================== ========== ==========
Figure                          Before     After
=============================== ========== ==========
Hold slack, slow (ns)           -0.013     +0.199
Hold slack, fast (ns)           +0.004     +0.092
Setup slack, slow (ns)          +0.162     +0.162
Router DRC violations           0          0
=============================== ========== ==========

3.3 Clock targets
-----------------

The clock tree check gave the figures below at the slow corner. Every
target but the OCV share was met.

===================== ========= ========= ========
Figure (ns)           clk       axil_clk  Limit
===================== ========= ========= ========
Insertion delay       2.359     2.400     3.0
Leaf spread           0.259     0.122     0.3
Macro offset          0.121               0.2
OCV                   0.152     0.122     0.1
Skew with OCV         0.532     0.243     0.6
===================== ========= ========= ========

The tree splits at 0.53 ns, so over 1.3 ns of each branch is unshared and
takes the 5% derates. That is taken up in R003.

4. Not checked
==============

The sign-off command was not run on this database, and the GDS was not
checked by the kit's DRC deck.
