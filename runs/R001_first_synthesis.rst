==============================
R001 First full synthesis
==============================

1. Purpose
==========

The first synthesis of the complete RTL counts the cells so that the sizing
parameter SISO_COUNT can be set to the allowed value nearest the planned
103,000 cells. The RTL is that of the units as first integrated
(committed as 36ca641), synthesized at the slow corner with the real 8 ns clock, the
functional constraints, register-level clock gating and kept register
names, with SISO_COUNT overridden at elaboration.

2. Result
=========

The cell counts are given in the following table.

=========== ======= ========= ============= ===================================
SISO_COUNT  Cells   Registers Area (um2)    Timing estimate at 8 ns
=========== ======= ========= ============= ===================================
4           199,985 34,049    4,864,475     missed by 1.56 ns (combiner)
2           156,113 25,753    4,140,953     met, 0.34 ns to spare
1           134,216 21,786    3,789,441     met, 0.26 ns to spare
=========== ======= ========= ============= ===================================

The area includes the 13 macros (1,679,066 um2). Synthesized alone, the
units gave the cell counts below (each unit's own trial synthesis, with
register-level clock gating).

=================== ======= ======= ==========================================
Unit                Cells   Plan    Main contributor
=================== ======= ======= ==========================================
turbo_decoder (P=1) 23,552  52,000  one SISO of 13,668 (alpha LIFO 5,100)
turbo_decoder (P=4) 62,785  52,000  four SISOs
combiner            25,010  16,000  24 x 167 bits of slot parameters, muxes
register_file       10,799  9,000   read multiplexer of about 4,000 bits
channel_estimator   8,994   6,000
frequency_loop      6,991   9,000
ingress             6,503   4,000
stream_output       968     2,000
allocation_control  505
=================== ======= ======= ==========================================

3. Decision
===========

SISO_COUNT = 1 is the allowed value nearest 103,000 cells, and it also
keeps the design within the size at which the sign-off command fits this
machine at 130 nm (about 150,000 cells). The plan accepts it only with a
measured delivery figure: the workload run at SISO_COUNT = 1 gave
FIGURE drain_cycles 192,886, against the limit of 250,000 cycles (2 ms),
so the choice stands with 23% margin. The front end and the register
file are above their planned sizes because they keep per-allocation state
in flops; that is recorded here and left as it is.
