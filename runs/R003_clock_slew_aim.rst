==============================
R003 Clock tree slew aim
==============================

1. Purpose
==========

R002 missed the OCV share of the clock skew (0.1 ns) on both clocks at the
slow corner. This run looks for a shallower tree, since every level below
the first split of the tree is unshared between the two registers of the
worst pair and takes the early and late derates.

2. Cause
========

Left to itself, the tree builder aims at a slew of 84 ps at the register
pins at the slow corner, from the pace of the libraries. With that aim the
clk tree had 15 to 20 levels. It splits at 0.53 ns, and
its leaves lie at 2.0 to 2.3 ns, so each branch of the worst pair carried
about 1.5 ns of unshared delay.

3. Trials
=========

Two settings of the tree builder's skew bound and slew aim (both in ns) were
tried from the same placement, each routed, repaired and extracted. The
following table gives the figures of the clock tree check at the slow
corner.

=================================== ========= ========= ========= =========
Setting                             clk OCV   axil OCV  clk skew  clk spread
=================================== ========= ========= ========= =========
R002: skew 0.3, default slew aim    0.152     0.122     0.532     0.259
skew 0.3, slew aim 0.15             0.110     0.120     0.501     0.293
skew 0.25, slew aim 0.15            0.161     0.106     0.491     0.253
=================================== ========= ========= ========= =========

The tighter skew bound gave a deeper clk tree (latency up to 2.38 ns), so
the first setting with a slew aim of 0.15 ns was kept. Sign-off read 99 ps
at the register clock pins at the typical corner, under its limit of
150 ps.

4. Result
=========

The figures of the kept setting are listed below, from the same flow as
R002 with the slew aim changed.

=============================== ========== ==========
Figure                          R002       R003
=============================== ========== ==========
Setup slack, slow (ns)          +0.162     +0.219
Hold slack, slow (ns)           +0.199     +0.146
Hold slack, fast (ns)           +0.092     +0.067
Setup slack at global route     +0.03      +0.30
Hold buffers after routing      203        14
Router DRC violations           0          0
clk insertion, slow (ns)        2.359      2.221
clk OCV, slow (ns)              0.152      0.110
axil_clk OCV, slow (ns)         0.122      0.120
axil_clk to clk, slow (ns)      0.148      0.040
=============================== ========== ==========

Only two root buffers were needed on axil_clk, since its tree came out
1.82 to 1.92 ns deep against 1.88 to 2.17 ns for clk. The route check
passes all 22 rules. The clock tree check passes at the fast corner and
fails at the slow corner on the OCV share alone:

::

    FAIL  slow   clk ocv        0.110 ns, limit 0.100 ns, late u_combine_bank_5.read_data[12]$_DFFE_PP_/CLK, early u_slot_buffer.u_macro/A_CLK
    FAIL  slow   axil_clk ocv   0.120 ns, limit 0.100 ns, late u_register_file.desc_f1[180]$_DFFE_PP0P_/CLK, early u_register_file.write_data[2]$_DFF_P_/CLK

The total skew with OCV stays within 0.6 ns (0.501 ns on clk and 0.305 ns
on axil_clk), because the macro offset and the leaf spread are under their
shares.

5. Sign-off groups
==================

The layout-side checks of the sign-off command were run on this database,
one group at a time. Their results are listed below.

=================================== ======== ===============================================
Group                               Verdict  Figures
=================================== ======== ===============================================
slack, electrical, clocks           pass     setup +0.297 ns (slow), hold +0.074 ns (fast)
placement, macros, grid, routing,   pass     0 router violations, 0 opens, 0 shorts,
antenna                                      utilization 58.3%
drc                                 pass     590 rules of the kit's deck, no marker, 19.5 min
=================================== ======== ===============================================

The kit's extra rules and the density rules were not run, and the macros
were checked as black boxes. LVS was run on the database of R004.

Sign-off read the register clock pins at 99 ps of slew at the typical
corner, and the registers at the ports within 0.135 ns of the mean clock
arrival. Its setup slack at the slow corner is 0.078 ns better than that of
the route check, whose extraction differs from that of sign-off.

6. Open
=======

The OCV share is still missed by 0.010 ns on clk and 0.020 ns on axil_clk.
The worst clk pair spans the die from the slot buffer at the north-west
corner to combine bank 5, and the axil_clk tree branches right below its
two root buffers. A shorter unshared branch needs a trunk that carries the
clock further before it splits, which the tree builder does not offer.
