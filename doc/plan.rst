================================
npusch_rx design plan
================================

1. Design
=========

npusch_rx is a single-tone NB-IoT uplink shared-channel receiver for IHP
SG13G2 at 125 MHz. It takes frequency-domain resource elements (REs) from
four antennas, estimates the channel and the frequency offset of each of up
to 24 allocations, combines the antennas, accumulates soft bits over
repetitions and turbo-decodes each transport block of up to 448 bits.
Decoded blocks leave on an AXI4-Stream port, and allocations are configured
over AXI4-Lite. The behaviour at the ports and registers is specified in
the interface specification. This document specifies the architecture, the arithmetic
that the reference model (model/npusch_model.py) implements bit for bit,
and the physical plan.

The block is implemented flat as one sign-off level, npusch_rx, of about
103,000 cells and 13 SRAM macros. The turbo crossbar and its bank pins stay
in one placement, and both late changes apply to one routed database.

Notation used below: sra(x, n) is floor(x / 2^n), an arithmetic right shift.
sat(x, a) clamps x to [-a, a]. wrap16(x) is x modulo 2^16. All arithmetic is
on exact integers unless a width is stated.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks are listed in the following table.

======== ======== ================== ========== ===================================================
Clock    Port     Functional         Scan shift Domain
======== ======== ================== ========== ===================================================
clk      clk      8.0 ns (125 MHz)   40 ns      datapath, memories, decoder, stream output
axil_clk axil_clk 16.0 ns (62.5 MHz) 40 ns      AXI4-Lite slave and register file
======== ======== ================== ========== ===================================================

Both come from one source, are edge-aligned and are timed together, so
paths between them are single-cycle paths of 8 ns. A one-cycle event must
still cross on purpose, because every second clk cycle ends on an axil_clk
edge. A phase flag marks that cycle: a flop toggled by axil_clk is sampled
by clk, and the flag is high in the clk cycles in which the sample equals
the toggle flop. Strobes from axil_clk to clk act only in a cycle where
the flag is high, so each acts exactly once. Events from clk toward
axil_clk are avoided by design: counters, done bits and allocation states
live in the clk domain, and the register file reads them as levels.

The crossings are listed in the following table.

============================= ================= =====================================================
Signal                        Direction         Rule
============================= ================= =====================================================
activate strobe               axil_clk to clk   acts in a phase cycle
cancel strobe                 axil_clk to clk   acts in both clk cycles of the strobe, and takes back a block completed at its first edge
DROP_COUNT and DONE clears    axil_clk to clk   act in a phase cycle; a set in the same cycle wins
descriptor and loop fields    axil_clk to clk   levels, changed only while the allocation is Idle
decoder fields                axil_clk to clk   levels, ABSENT_MIN taken at a load's start, ITER_LIMIT and EARLY_STOP at a decoding's start
HOLD_THRESHOLD (stepping B)   axil_clk to clk   level, may change at any time (section 12.2)
allocation states, counters   clk to axil_clk   levels, read by the register file
register reset level          axil_clk to clk   level, sampled by a clk register
core reset level              clk to axil_clk   level, sampled by an axil_clk register
============================= ================= =====================================================

2.2 Resets
----------

Each domain has its own active-low reset. Assertion and release both pass
through a two-flop synchronizer on the domain's own clock (reset_sync),
because logic of one domain feeds the other over timed paths and an
asynchronous assertion would change those paths in mid-cycle. The
synchronized resets drive the asynchronous reset pins of the domain's
flops and are timed for recovery and removal. In scan_mode each
synchronizer output is bypassed to its port. The behaviour under each
reset and the minimum lengths are given in the interface specification,
section 5.

The minimum lengths are derived as follows. The core reset takes effect
two clk cycles after rst_n falls. The register file samples the core reset
level on its next axil_clk edge, at most two more clk cycles later, and
its reaction (VALID reads zero, activation refused) is complete one
axil_clk cycle after that. Flops clear as soon as the synchronized reset
asserts, and no handshake of the core outlives it. That is 2 + 2 + 2 = 6
clk cycles; the specification asks 16 to leave margin for the test
equipment's edge placement. The register reset takes effect two axil_clk
cycles after axil_rst_n falls and is seen by the core on the next clk edge;
8 axil_clk cycles are asked.

2.3 Modes
---------

The sign-off modes are func (scan_en = 0, scan_mode = 0) and shift
(scan_en = 1, scan_mode = 1, both clocks at 25 MHz). Capture is not a timed
mode.

3. Interfaces
=============

The port groups, their edges and their budgets are listed below. A budget
applies to both directions of its interface and counts from the mean clock
arrival at the registers.

======== ===== ========= =============== ===============================================
Prefix   Edge  Clock     Budget (func)   Contents
======== ===== ========= =============== ===============================================
re\_     west  clk       3.2 ns          RE input with carrier, tone and symbol tags
m_axis\_ east  clk       4.0 ns          decoded-block stream
s_axil\_ south axil_clk  8.8 ns          AXI4-Lite slave, 12-bit address, 32-bit data
scan\_   south both      25% of period   scan_en, scan_mode, scan_in[15:0], scan_out[15:0]
(none)   south                           clk, axil_clk, rst_n, axil_rst_n
======== ===== ========= =============== ===============================================

Every input and output of the first three groups meets a register next to
its pin with no logic in front of it. The exceptions are the three ready
inputs of channels on which the block sends (m_axis_tready, s_axil_bready
and s_axil_rready): each passes one gate into its handshake register,
because the sender must know at the clock edge whether its beat was taken. Every port is driven by sg13g2_buf_4
and loaded with 20 fF.

4. Units and pipeline
=====================

Data flows west to east. The units, their memories, their planned sizes
and their measured sizes at SISO_COUNT = 1 are listed below. The measured
figures are the cells of each unit in the synthesis of the whole design at
release 1.1 (run R012), which add up to its 129,411 cells, and at release
1.2 (scripts/unit_cells.py on the synthesis of the frozen RTL), which add
up to 101,452.

=================== ========================================================== ============== ======= ====== ======
Unit (module)       Function                                                   Memory         Planned 1.1    1.2
=================== ========================================================== ============== ======= ====== ======
ingress             handshake, allocation lookup, slot-buffer writes,          slot buffer    4,000   7,927  7,894
                    DMRS dispatch, allocation states
channel_estimator   DMRS strip, derotation, averaging                          context table  6,000   11,517 11,749
frequency_loop      correlation, CORDIC, second-order loop, NCO                context table  9,000   8,927  8,053
combiner            MRC, derotation, pi/2 removal, descrambling, accumulation  combine banks  16,000  37,160 25,648
turbo_decoder       load, SISO, QPP address generators, crossbar, CRC-24A      turbo banks    52,000  41,504 25,725
stream_output       header and payload beats, output register slice                           2,000   1,053  1,054
register_file       AXI4-Lite slave, registers, 24 descriptors                                9,000   17,763 18,027
allocation_control  allocation states and region release                                      (top)   827    889
SRAM wrappers       output registers and their gates of the 13 macros                         (top)   1,292  1,124
(top)               synchronizers, phase flag, scan, ties                                     5,000   1,441  1,289
=================== ========================================================== ============== ======= ====== ======

The planned sizes were made for SISO_COUNT = 4, where the turbo decoder
gave 62,785 cells. The front end (ingress, channel estimator, frequency
loop and combiner) and the register file are larger than planned because
they keep the state of each of the 24 allocations in flops (the combiner
holds 24 x 167 bits of slot parameters, and the register file reads about
4,000 bits through its read multiplexer). The whole design gave 134,216
cells in R001, 129,709 in the synthesis of the 1.0 RTL (R004), 129,411 at
1.1 (R012), whose gates replace no load enable, and 101,452 at 1.2, whose
gates hold their registers (section 9.1).

An RE is taken by the ingress and looked up by carrier and tone. A data RE
is written to the slot buffer; a DMRS RE goes to the channel estimator and
frequency loop, which update the allocation's context and hand the
combiner the slot's parameters (averaged estimates, base phase, frequency
and scrambling bits). The combiner then combines the slot's data REs that
arrived before the DMRS, and each later data RE as it arrives, all read
back from the slot buffer. Completed allocations queue for the turbo
decoder, whose load copies the soft values into the turbo banks. The
decoder's results leave through the stream output.

SRAMs, clock gates and synchronizers sit behind wrappers (sram_512x64,
sram_256x64, sram_2p_256x32, clock_gate, reset_sync). Every SRAM's BIST
inputs are tied inactive and its A_DLY and B_DLY pins are tied to 1. Each
wrapper captures the macro's read data in a register at the macro's pins,
so read data is available two cycles after the address is presented.

The sizing parameter SISO_COUNT (P) may be 1, 2 or 4: the QPP
interleaver is contention-free for every window size that divides the
block, and every K is a multiple of 8. It is set to 1, the allowed value
nearest the planned 103,000 cells (run R001), because the delivery budget
of section 7.6 holds at P = 1 as measured. It was judged again at the first
synthesis of the 1.2 RTL (run R017): P = 1 gives 101,452 cells, 1.5% under
103,000, P = 2 gives 115,377 and P = 4 gives 143,423, so it stays 1.

5. Memories
===========

The 13 macros and their organisation are listed below.

================== ================================ =================================================
Instance           Macro                            Use
================== ================================ =================================================
u_slot_buffer      RM_IHPSG13_1P_512x64_c2_bm_bist  data REs of the current slot, 288 of 512 words
u_context_table    RM_IHPSG13_1P_256x64_c2_bm_bist  eight words per allocation, 192 of 256 words
u_combine_bank_0-6 RM_IHPSG13_1P_512x64_c2_bm_bist  soft sums, 144 words per allocation, 3,456 words
u_turbo_bank_0-3   RM_IHPSG13_2P_256x32_c2_bm_bist  soft values and extrinsics, two blocks
================== ================================ =================================================

5.1 Slot buffer
---------------

Data RE q (0 to 5) of allocation n uses words 12n + 2q and 12n + 2q + 1,
and its DMRS RE words 288 + 2n and 289 + 2n, so that a burst of 24 DMRS REs
at the full port rate is absorbed; 336 of 512 words are used.
Each word holds two antennas (48 bits: I then Q, 12 bits each, antenna 0 or
2 in the low half) and the RE's 16-bit tag {re_symbol, re_tone,
re_carrier} in bits [63:48].

5.2 Context table
-----------------

Allocation n uses words 8n to 8n + 7, as listed below.

==== ================================================================
Word Contents
==== ================================================================
0    averaged estimates of antennas 0 and 1 (I, Q, 16 bits signed each)
1    averaged estimates of antennas 2 and 3
2    previous derotated estimates of antennas 0 and 1
3    previous derotated estimates of antennas 2 and 3
4    NCO phase theta [15:0], frequency word F [31:16]
5    DMRS sequence generator state x1 [30:0], x2 [61:31]
6    scrambling sequence generator state x1 [30:0], x2 [61:31]
7    unused
==== ================================================================

The words are written in full at the allocation's first DMRS (slot count
zero) before any of them is read, so no unknown SRAM content is used.

5.3 Combine banks
-----------------

The seven banks form one linear space of 3,584 words: linear address A is
bank A[11:9], row A[8:0]. Allocation n owns words 144n to 144n + 143, three
streams of 48 words. Soft value d (0 to K + 3) of stream t (0 systematic,
1 parity 1, 2 parity 2) sits in word 144n + 48t + floor(d / 10), bits
[6m + 5 : 6m] with m = d mod 10, as a 6-bit signed saturating sum. The
region therefore holds the whole circular buffer (up to 1,440 positions for
K = 448) in stream order. It is zeroed when the allocation is activated.

A combining update is a read, an add and a write of one word. It is written
back within 6 cycles of its read, SRAM read included. The write lands three
cycles after its read, and combine jobs are issued at most one every four
cycles, so no later read of the same word can be issued before the write
and no forwarding path is needed; an assertion in the combiner checks it.

5.4 Turbo banks
---------------

Bank b holds quarter b of the block in natural order: natural position i
is bank floor(i / (K/4)), row i mod (K/4), plus 128 for the second block
buffer. Each word holds, for natural position i, the systematic value
[5:0], parity 1 [11:6] and extrinsic [19:12] of i, and the parity 2 value
[25:20] of the interleaved step k with pi(k) = i. Bits [31:26] are zero.
Each trellis step of either half-iteration then reads one word. Port A
reads and port B writes. Rows 0 to 127 and 128 to 255 hold two blocks, so
one block is loaded while the other is decoded.

6. Channel estimation, frequency loop and combining
===================================================

6.1 Reference sequences
-----------------------

The pseudo-random sequence c(i) is the length-31 Gold sequence of 3GPP TS
36.211, section 7.2: x1(i+31) = x1(i+3) + x1(i), x2(i+31) = x2(i+3) +
x2(i+2) + x2(i+1) + x2(i), c(i) = x1(i+1600) + x2(i+1600), all modulo 2,
with x1(0) = 1, x1(1..30) = 0 and x2 given by c_init. The DMRS of slot s
(the allocation's slot count, 0 for its first slot) has the sign bit
sigma(s) = c_35(s) xor COVER[s mod 16], where c_35 is the sequence with
c_init = 35 (3GPP TS 36.211, section 10.1.4.1.1). Its reference value is
(1 - 2 sigma)(1 + j)/sqrt(2).

6.2 Phase and rotation
----------------------

Phases are 16-bit unsigned numbers, 65,536 being a full turn. The rotation
table is indexed by idx = theta[15:6] and holds COS(idx) = round(2047
cos(2 pi idx / 1024)) and SIN(idx) = round(2047 sin(2 pi idx / 1024)),
rounded half away from zero (rtl/sincos_table.sv, generated by
scripts/gen_tables.py). Derotation of x = xr + j xi by theta is

    rot(x, theta) = ( sra(xr C + xi S, 11), sra(xi C - xr S, 11) ),   C = COS(idx), S = SIN(idx).

6.3 DMRS processing
-------------------

For a DMRS RE of slot s with antenna samples y_a = I_a + j Q_a, and theta
the allocation's stored NCO phase:

1. Strip: h_a = (1 - 2 sigma(s)) ((I_a + Q_a) + j (Q_a - I_a)), 14 bits.
2. Derotate: g_a = rot(h_a, theta) (theta = 0 for s = 0), at most 15 bits.
3. For s = 0: avg_a = g_a, prev_a = g_a, F = 0, theta = 0, e = 0, and the
   correlation is not computed.
4. For s > 0, the correlation with the previous derotated estimates is
   cr = sum_a (g_a.re prev_a.re + g_a.im prev_a.im) and
   ci = sum_a (g_a.im prev_a.re - g_a.re prev_a.im), and
   (x0, y0) = (sra(cr, 12), sra(ci, 12)).
5. CORDIC vectoring: if x0 < 0 then (x, y, z) = (-x0, -y0, 32768), else
   (x0, y0, 0). Then for i = 0 to 13: if y >= 0, (x, y, z) becomes
   (x + sra(y, i), y - sra(x, i), z + A_i), else (x - sra(y, i),
   y + sra(x, i), z - A_i), with A_i = round(32768 atan(2^-i) / pi).
   The phase error e is z modulo 2^16 taken as signed, and
   CORRELATION = min(1023, sra(x, 5)).
6. Loop: F = sat(F + sra(e, KI_SHIFT), 32767), then the next DMRS phase is
   theta' = wrap16(theta + 7 F + sra(e, KP_SHIFT)).
7. Average: avg_a = avg_a + sra(g_a - avg_a, AVG_SHIFT) per component, and
   prev_a = g_a.
8. The combiner receives, for slot s: avg_a, the base phase theta (before
   the update), F (after it), the slot number of the DMRS RE and the six
   scrambling bits of the slot.

The phase used for data symbol l of the slot is
phi(l) = wrap16(theta + F (l - l_dmrs)), where l_dmrs is 3 for SCS = 0 and
4 for SCS = 1. The symbols that precede the DMRS are therefore derotated
back from the DMRS phase by the loop's frequency, and those after it
forward.

6.4 Scrambling
--------------

The scrambling sequence c(i) uses c_init = C_INIT. Data symbol q (0 to 5)
of slot s uses c(i) with i = 6 (s mod (N_slots L)) + q, so the sequence
starts again with each codeword repetition. The generator state is kept in
context word 6 and advanced by six per slot.

6.5 Combining and soft bits
---------------------------

For data RE q of slot s with samples y_a and the slot's parameters:

1. MRC: zr = sum_a (y_a.re avg_a.re + y_a.im avg_a.im),
   zi = sum_a (y_a.im avg_a.re - y_a.re avg_a.im), then
   z = (sat(sra(zr, 12), 32767), sat(sra(zi, 12), 32767)).
2. Derotate: u = rot(z, phi(l)).
3. Remove the pi/2 rotation: t = u.re + u.im for even q, u.im - u.re for
   odd q.
4. Descramble: t = -t where c(i) = 1.
5. Scale by the input shift S = INPUT_SHIFT, rounding half away from zero:
   v = t for S = 0, else v = sign(t) floor((abs(t) + 2^(S-1)) / 2^S). Then
   v6 = sat(v, 31). Plain truncation would add a mean error of half an LSB
   to every repetition and drive the sums of a weak, highly repeated block
   to one rail.
6. Accumulate: the sum at the bit's position becomes sat(sum + v6, 31).

A positive soft value stands for bit 0. A data RE whose tag slot number
differs from the DMRS slot number is taken as v6 = 0; its position and its
scrambling index still advance.

7. Rate matching and decoding
=============================

7.1 Positions
-------------

The positions follow the rate matching of 3GPP TS 36.212, section 5.1.4.1.
With D = K + 4, R = ceil(D / 32), Kpi = 32 R, ND = Kpi - D and
Ncb = 3 Kpi, and P(c) the 5-bit bit reversal of column c (Table 5.1.4-1),
circular-buffer index w maps to a stream and an index y:

* w < Kpi: stream 0, y = 32 (w mod R) + P(floor(w / R)).
* w >= Kpi: m = w - Kpi, k = floor(m / 2). For even m, stream 1 and
  y = 32 (k mod R) + P(floor(k / R)); for odd m, stream 2 and
  y = (P(floor(k / R)) + 32 (k mod R) + 1) mod Kpi.

Index w is a null position if y < ND, else it holds soft value d = y - ND
of its stream. Codeword bit j (0 to E - 1) sits at the j-th position that
is not null in the sequence w = (k0 + t) mod Ncb, t = 0, 1, 2 ..., with
k0 = R (24 RV + 2). Data symbol q of slot s carries codeword bit
j = 6 (floor(s / L) mod N_slots) + q.

7.2 Load
--------

The load reads the allocation's region and writes, for i = 0 to K - 1,
turbo word i with sys(i), p1(i) and a zero extrinsic, and, for k = 0 to
K - 1, the parity 2 field of turbo word pi(k) with p2(k), using write
masks so that the two passes do not overwrite each other. Tail positions
(d >= K) are not used by the decoder. During the load it forms the soft
magnitude sum sum_i (abs(sys(i)) + abs(p1(i)) + abs(p2(i))) over i < K. A block whose
sum is below ABSENT_MIN is reported ABSENT with CRC_OK = 0: a UE that missed
its grant leaves an all-zero region, which would decode to the all-zero
codeword, and CRC-24A passes on all zeros. The region is free once the
load has read it.

7.3 Constituent decoder
-----------------------

The interleaver is pi(k) = (F1 k + F2 k^2) mod K (3GPP TS 36.212, section
5.1.3.2.3). The trellis state is s = 4 s1 + 2 s2 + s3. For input u the
feedback is a = u xor s2 xor s3, the parity c = a xor s1 xor s3, and the
next state 4 a + 2 s1 + s2 (g0 = 1 + D^2 + D^3, g1 = 1 + D + D^3). The
branch metric of a transition at step t is

    gamma = (u = 0 ? lambda_s(t) + lambda_a(t) : 0) + (c = 0 ? lambda_p(t) : 0).

In the natural half-iteration step i uses sys(i), p1(i) and ext(i). In
the interleaved half-iteration step k uses sys(pi(k)), p2(k) and ext(pi(k)).
The forward metric is alpha_{t+1}(s') = max over the two transitions into s'
of alpha_t(s) + gamma, the backward metric beta_t(s) = max over the two
transitions out of s of beta_{t+1}(s') + gamma, and

    Lambda(t) = max over u = 0 of (alpha_t(s) + gamma + beta_{t+1}(s')) - max over u = 1 of the same.

The extrinsic output is lambda_e = Lambda - lambda_s - lambda_a. Hardware
keeps alpha and beta as 11-bit numbers modulo 2^11 and compares them by
the sign of their 11-bit difference. This is exact as long as the spread
of each metric vector stays below 1,024 (section 7.4), so Lambda equals
the value computed with unbounded integers, and the model computes it so.

Each of the P SISOs handles a segment of W = K / P steps, starting at
step p W. It runs the forward recursion over the whole segment and the
backward recursion over sub-windows of 32 steps (the last one shorter),
computing Lambda during the backward pass. The boundary metrics are:

* alpha at step 0 of either half: 0 for state 0 and -256 for the others.
* alpha at a segment start p W (p > 0): the alpha reached at that step in
  the same half of the previous iteration; all zero in iteration 1.
* beta at step K: all zero (the trellis termination is not used).
* beta at the end b of any other sub-window: the beta computed at step b
  in the same half of the previous iteration; all zero in iteration 1.

The extrinsic written back is sat(sra(3 lambda_e, 2), 127), formed as a
named intermediate three_e = 3 lambda_e in extrinsic_scale. Every extrinsic
write of a half-iteration completes before the next half-iteration reads.

7.4 Metric bound
----------------

Let lambda_s and lambda_p lie in [-31, 31] and lambda_a in [-127, 127].
The branch metrics of one step then lie within a spread of
abs(lambda_s + lambda_a) + abs(lambda_p) <= 158 + 31 = 189. In a trellis of memory
3 every state can be reached from every other in 3 steps, so the spread of
a metric vector, and the difference between the two operands of any
add-compare-select, is bounded by 3 x 189 = 567 (the initial -256 decays
within 3 steps to the same bound). A modulo comparison of n-bit metrics is
exact while the compared values differ by less than 2^(n-1). With 10 bits
the limit is 512, which the operands of a saturated all-zero stretch exceed
(the model measures 567 there, and a 10-bit compare then fails the CRC);
with 11 bits it is 1,024 and the margin is 457. The output maximum compares
sums alpha + gamma + beta, whose spread reaches 2 x 567 + 189 = 1,323 in
the worst case (691 measured on the saturated block), so these sums are
formed from the metrics' 11-bit differences to state 0 and compared in
13-bit arithmetic, which holds values up to 4,095.

7.5 Iterations and CRC
----------------------

One iteration is the natural half followed by the interleaved half. The
hard decision of position pi(k) after the interleaved half is 1 where
Lambda(k) < 0, else 0. After each iteration the decisions c_0 to c_{K-1}
are checked with CRC-24A, g(D) = D^24 + D^23 + D^18 + D^17 + D^14 + D^11 +
D^10 + D^7 + D^6 + D^5 + D^4 + D^3 + D + 1 (3GPP TS 36.212, section 5.1.1),
c_0 first into a zero register; the check passes on a zero remainder. This
is the early-termination use of the CRC shown in "Complexity Reduction of
Blind Decoding Schemes Using CRC Splitting" (section I). With EARLY_STOP
set, the block ends after the first passing iteration, else after
ITER_LIMIT iterations. ITERATIONS reports the count, CRC_OK the last check
(forced to 0 for an ABSENT block).

7.6 Delivery budget
-------------------

The delivery budget is given in the following table, for K = 448 and 8
iterations at P = 4.

====================================================== ==================
Step                                                   Cycles per block
====================================================== ==================
Load (two passes of K writes, overlapped with decode)  about 1,000
Decode (16 half-iterations of about 155 cycles)        about 2,500
CRC check after each iteration (8 x about 60)          about 500
Output (header and 14 payload beats)                   about 20
====================================================== ==================

The table is for P = 4, where the 24 blocks that end in one subframe
leave within about 24 x 3,000 = 72,000 cycles (0.58 ms) against 250,000
cycles (2 ms). At P = 1 the decode takes about four times as long, and the
estimate comes to about 250,000, so P = 1 stands only on a measured figure.
The workload testbench prints FIGURE drain_cycles N, the cycles from the
last RE of that subframe at the ingress to the last beat of the 24th
block. At P = 1 it gave 192,886 cycles (1.54 ms) in the bench run of the
whole sign-off R006, 23% inside the limit, with every block run to 8
iterations (EARLY_STOP = 0). That is about 8,000 cycles a block, so the
estimate above is pessimistic at P = 1.

8. Timing plan
==============

The SRAM read path sets the clock. The 512x64 macro has a clock-to-output
of 6.48 ns at the slow corner, so every macro output is captured by a
register next to its pin edge with no logic in between. That leaves about
0.5 ns of setup slack with OCV and uncertainty. The 0.6 ns skew limit is
shared as 0.15 ns of macro offset (macro clock pins tapped ahead of or
behind the register leaves), 0.25 ns of leaf spread and 0.2 ns of OCV on
unshared branches. The OCV share is the 5% early and 5% late derate on the
delay that the worst pair of sinks does not share; the shared delay ends
at the output of the last cell that drives both, where the timer takes
back clock reconvergence pessimism. A tree that reaches
every corner of the 3.1 x 2.4 mm die of 1.0 and 1.1 (2.99 x 2.31 mm at
1.2) splits about 0.6 ns after the clock pin of a 2.35 ns insertion, so about 1.8 ns stay unshared and the share
comes to 0.15 to 0.18 ns. A designed trunk that carried the clock to the
centre of its sinks before the first split left it at 0.13 to 0.16 ns (run
R007), so the first split of 0.1 ns, which assumed about 1 ns unshared, is
not reachable on this die. The leaf spread was measured at 0.20 ns and the
macro offset at 0.13 ns at the slow corner (R004), and their shares keep
about 20% above those figures. The tree builder may spend up to 0.3 ns of
skew on timing, and the clock-tree check holds what it leaves to these
shares. Macro inputs need up to 0.99 ns of hold at the
slow corner (A_DIN and A_BM), so about 1,900 macro data, mask and address
pins get delay cells, counted in the area. The eight-state
add-compare-select loop is the one recursion that no pipelining removes.
It is built as one adder, a modulo compare and a select, and is timed
first. Port registers sit at the pins (section 3).

9. Floorplan
============

9.1 Area
--------

Release 1.1 gave each store a gate for each entry, allocation, stage or
byte, opened by the word's write condition, and kept the same condition as
a load enable of each register behind it (section 10.3). Every such
register therefore kept a hold multiplexer that its gate made redundant.
The cells of the 1.1 synthesis by unit and kind are listed in the
following table (scripts/cell_kinds.py on the synthesis of commit dc11487).
A hold multiplexer is a cell of the last two levels before a flop's D that
takes the flop's own Q, and the enable decode is the logic and buffering
that drives only the selects of hold multiplexers.

=================== ====== ===== ====== ====== ======== ======== ======= =========
Unit                Flops  Gates Hold   Decode Buffers  Datapath Total   Area um2
=================== ====== ===== ====== ====== ======== ======== ======= =========
ingress             1,392  50    2,087  379    586      3,326    7,820   127,499
channel_estimator   1,129  1     1,731  104    1,009    7,703    11,677  154,646
frequency_loop      1,058  25    1,952  180    552      5,239    9,006   125,066
combiner            6,585  110   11,505 1,438  2,834    15,282   37,754  612,992
turbo_decoder       7,900  206   14,615 1,795  2,943    14,214   41,673  694,355
stream_output       145    1     182    41     95       578      1,042   15,808
register_file       2,772  1     8,186  1,114  1,273    4,474    17,820  271,291
(top and wrappers)  762    153   73     28     579      1,011    2,606   57,067
Total               21,743 547   40,331 5,079  9,871    51,827   129,398 2,058,723
=================== ====== ===== ====== ====== ======== ======== ======= =========

Of the 20,173 flops with a hold multiplexer, 12,345 sit behind a gate whose
enable is their select (23,130 hold cells and 2,903 decode cells). The 153
gates of the top and the wrappers are the 13 wrapper gates, the root gate
of the allocation control and 139 gates that synthesis inferred from the
read enables under the wrappers' gates. Those inferred gates are gone at
1.2, where the read registers load on every edge of their gate. Each
class of gated register is listed in the following table with its gate,
and with whether its gate's enable is its load condition.

============================================= ====== =============================== ===========================================
Registers                                     Flops  Gate                            Release 1.2
============================================= ====== =============================== ===========================================
SISO input_lifo, alpha_lifo, alpha_store,     5,427  one an entry, half or window,   multiplexer removed
beta_store, segment registers                        opened by the entry's write
Turbo queue entries, captured positions,      711    one a store, opened by its      multiplexer removed
decode parameters, result bytes, CRC byte,           update
result registers, queue pointers
Turbo load parameters, setup, gaps, address,  490    one a store, opened by its      multiplexer removed, selects between
read state, queue words, pass, work, field,          update                          two sources stay
sum, start positions
Crossbar read and write ports, decisions      352    one a port or bank              multiplexer removed
Combiner slot parameters per allocation,      5,588  one an allocation or stage      multiplexer removed, the last branch
job registers, stage carries, track and                                              of each update taken as implied
desc_stale per allocation
Frequency-loop status per allocation          624    one an allocation               multiplexer removed
SRAM wrapper read registers                   680    one a wrapper                   multiplexer removed
Ingress queue state per allocation            360    one an allocation, shared by    written and queued load every edge,
                                                     five fields                     the three flags keep their conditions
Ingress DMRS count per allocation             648    one an allocation, opened on    multiplexer stays, because the gate
                                                     the DMRS offer                  opens on the offer and the count loads
                                                                                     on the issue
Unit registers behind a root gate only        about  the unit's root gate            multiplexer stays, the gate serves every
                                              4,300                                  register of the unit
Register file                                 2,772  one root gate on axil_clk       multiplexer stays (below)
============================================= ====== =============================== ===========================================

The register file's 2,568 descriptor flops are written by word and byte
strobe, and each merges the written bytes with its stored ones, so both the
merge and the hold path are multiplexers on every bit. A gate for each
descriptor byte (about 330 gates on axil_clk) would remove them and about
7,000 cells. It is left for a later release, because the outline below
meets its goal without it and it would change the axil_clk tree and its
balance to clk.

The first synthesis of the 1.2 RTL gave 101,452 cells (101,439 standard
cells and the 13 macros) and 1,810,977 um2 of standard-cell area, against
129,411 cells and 2,058,723 um2 at 1.1. No flop was added or removed.

The routed base draws 31.62 mW over the workload against 26.60 mW at 1.1,
17.05 mW of it in flops against 10.94 mW (runs R017 and R018), so the
revision does not hold the power of 1.1. The SISO window stores alone rose
from 0.57 to 6.52 mW, almost all of it internal power. Their write buses
change in every decode cycle, and behind a closed gate the clock rests
low, so each flop's master latch follows every toggle of its D pin, which
the hold multiplexer had held at Q. Stores with quiet buses (the
combiner's slot parameters at 0.13 mW, the track at 0.10 mW) did not rise.
An AND of each entry's D pins with its write enable (7,011 cells) took the
workload to 27.25 mW, and an AND for each group of four entries took 1,310
cells, whose power was not measured. Both layouts missed the clock tree's
OCV share (0.208 and 0.217 ns against 0.2 ns), because the SISO's gated
branches came out 0.19 and 0.26 ns later than without them (R017), so
neither is in 1.2. Closing that tree with the D pins at rest is the first
step of a later revision.

After layout, 1.1 added 24,098 cells (153,509 placed), of which 15,402
were repair buffers on the load enables and write strobes. The routed 1.2
base holds 124,515 cells (run R017): the layout added 23,063, among them
13,321 repair buffers, 5,224 tie cells, 4,540 clock buffers, 1,258 of them
from the clock trim, and 1,185 delay cells for hold.

9.2 Outline
-----------

The outline is a rectangle of 1.3:1 (width to height). Utilization is the
area of standard cells and macros over the core area, with every flop
counted at its scan flop's area (sg13g2_sdfrbpq_1 is 63.5 um2 against
49.0 um2). The outline is derived from the netlist frozen with the RTL at a
starting utilization of 56% and then fixed.

The derivation for release 1.2 is given in the following table, with the
1.1 outline for comparison.

============================== ============== ==============
Figure                         1.1            1.2
============================== ============== ==============
Standard cells with scan flops 2,375,000 um2  2,127,204 um2
Macros                         1,679,066 um2  1,679,066 um2
Starting utilization           0.559          0.560
Core                           3070.08 x      2972.64 x
                               2362.50 um     2286.90 um
Die                            3090.24 x      2992.80 x
                               2385.18 um     2309.58 um
Die area                       7,370,779 um2  6,912,111 um2
============================== ============== ==============

The die of 6.91 mm2 is 6.2% smaller than that of 1.1 and 2.0% inside the
7.05 mm2 goal. The core keeps the margins of 11.34 um to the south and
north and 10.08 um to the west and east of 1.1.

The derivation of release 1.3 against the die-area goal of 7.05 mm2 is
given in the following table. The power means of section 10.4 add 9,309
um2 of standard cells to the 1.2 synthesis (9,321 um2 with every flop at
its scan twin's area), and the spares of section 9.6 add 37,275 um2, both
counted at the same starting utilization of 56%.

============================== ============== ==============
Figure                         1.2            1.3
============================== ============== ==============
Standard cells with scan flops 2,127,204 um2  2,136,525 um2
Spare cells                    none           37,275 um2
Macros                         1,679,066 um2  1,679,066 um2
Starting utilization           0.560          0.560
Core                           2972.64 x      2990.88 x
                               2286.90 um     2302.02 um
Die                            2992.80 x      3011.04 x
                               2309.58 um     2324.70 um
Die area                       6,912,111 um2  6,999,765 um2
============================== ============== ==============

The 1.3 die is 1.3% larger than that of 1.2 and 0.7% inside the goal. The
core of 6,231 sites by 609 rows is frozen with the 1.3 RTL, as in 1.2. The
split store gates of section 10.1 (932 copies, about 28,700 um2) are added
by the layout, as the clock tree is, and do not count at the floorplan.

Release 1.4 keeps the RTL of 1.3 and changes only the spares: the grid
gains an XOR in each cluster and the fields of section 9.6 are added. The
outline is derived again in the same way, as the following table gives.

============================== ============== ==============
Figure                         1.3            1.4
============================== ============== ==============
Standard cells with scan flops 2,136,525 um2  2,136,525 um2
Spare cells                    37,275 um2     52,255 um2
Macros                         1,679,066 um2  1,679,066 um2
Starting utilization           0.560          0.560
Core                           2990.88 x      2996.64 x
                               2302.02 um     2305.80 um
Die                            3011.04 x      3016.80 x
                               2324.70 um     2328.48 um
Die area                       6,999,765 um2  7,024,558 um2
============================== ============== ==============

The 1.4 die is 0.35% larger than that of 1.3 and 0.36% inside the goal, and
its core of 6,243 sites by 610 rows is frozen with it.

9.3 Macro arrangement
---------------------

Nine macros are 784 um wide and 119 to 191 um tall, with every pin on one
long edge, so a row along an edge holds at most three of them with their
40 um channels (2,433 um of the 2,973 um core). The floorplan script
derives every position from the outline by query and fails on a macro
outside the core or inside another's halo of 20 um. The positions follow
the data flow from west to east and are listed in the following table, in
um from the core's lower left corner.

================= ================ ================ ==========================================
Macro             Lower left       Pin edge facing  Reason
================= ================ ================ ==========================================
slot buffer       0, 2094          south            written by the ingress at the RE pins, read
                                                    by the combiner
combine banks 0,1 824, 2094 and    south            north combiner band, beside the slot
                  1649, 2094                        buffer
combine bank 3    1094, 1523       north            north combiner band
combine banks 4,5 1094, 1293 and   south, north     central combiner band, facing each other
                  1094, 801
combine bank 6    1094, 567        south            south band, toward the turbo load
combine bank 2    1606, 0          north            south band, east of the clock pins
context table     0, 0             north            channel estimator and frequency loop
turbo banks 0,2   2269, 1538 and   south, north     upper SISO band
                  2269, 1160
turbo banks 1,3   2269, 983 and    south, north     lower SISO band, back to back with the
                  2269, 609                         upper pair at the crossbar
================= ================ ================ ==========================================

The resource-element pins lie on the west edge between the context table
and the slot buffer, and the stream pins on the east edge in the upper
SISO band. The AXI4-Lite, reset and scan pins lie on the south edge from
the context table to combine bank 2, on both sides of the clock pins at
the middle of the edge.

The placer puts the combiner along the north combiner band and in the
central column, next to six of its banks, with its slot-parameter stores
(2,688 flops of param_average and their 24-way read) to the west beside
the channel estimator that writes them. The register file, whose 2,568
descriptor flops drive about 5,000 nets to every unit, sits in the middle
of the west half between its readers. Three arrangements that pull these
units together were placed and routed globally on the 1.2 netlist (run
R017), and each was worse than this one:

- the seven combine banks in one column with the combiner in three bands
  between facing pairs missed setup by 0.92 ns before repair and 0.39 ns
  after it at global route,
- a region for the register file along the south edge between its bus
  pins overflowed, since 5,014 nets had to leave it across 3,940 tracks,
- a region for the combiner around the north row and the central column
  missed setup by 0.79 ns after the clock tree and overflowed.

This arrangement met setup with 0.48 ns to spare at global route, so the
combiner keeps its two parts and the register file its middle position.

9.4 Channels at the bank pin edges
----------------------------------

A 512x64 macro has 206 functional pins (data in, data out and mask of 64
bits, 9 address bits and 5 controls) and 142 BIST pins tied inactive, all
on Metal2 along its 784 um pin edge. The room in front of each pin edge at
the 1.2 outline is listed in the following table, with the horizontal
tracks that leave it sideways on Metal3 and Metal5 within its rows (its
height less two halos), after the router takes 0.50 and 0.15 of their
0.42 um tracks.

================================= ========= ================ ============= ===============
Space                             Height um Pin edges        Nets entering Tracks each end
================================= ========= ================ ============= ===============
North combiner band               379       banks 0, 1, 3,   824           1,090
                                            slot buffer
Central combiner band             300       banks 4, 5       412           835
South band                        376       banks 6, 2       412           1,080
SISO band (each)                  237, 241  two turbo banks  about 300     640
================================= ========= ================ ============= ===============

A two-port turbo bank has 218 functional pins, of which the wrapper ties
68 and leaves the 32 of B_DOUT open, and 154 BIST pins. The nets entering
are the functional pins alone, since each BIST pin takes a tie cell next
to it. The strap vias from Metal1 to TopMetal1 take about one horizontal
track in nine on Metal3 and Metal5, which the table does not subtract. Every space could carry all of its nets out sideways, and
most of them end on the wrapper registers, the SISOs and the combiner cells
inside it. The global routes are judged around these spaces before detailed
routing (run R017).

9.5 Power grid
--------------

The power grid uses Metal5 and TopMetal1 only, with Metal5 stripes across
each macro's Metal4 supply pins. Signals route on Metal1 to Metal5, and
TopMetal2 stays empty. The static drop is at most 2.5% on each rail.

9.6 Spare cells
---------------

The base carries a fabric of spare cells, so that a change after masks can
be made in metal alone. It has two parts: a regular grid of clusters over
the whole core for changes that nobody knows yet, and fields of richer
clusters beside the two late changes that are known (section 12). Each grid
cluster contains the cells listed in the following table.

============= ================= ======= ========= ===========================================
Kind          Cell              In each Area um2  Use
============= ================= ======= ========= ===========================================
Inverter      sg13g2_inv_2      2       7.26      inversion, a short delay
Buffer        sg13g2_buf_2      1       9.07      a new leaf driver, a delay, a net split
NAND          sg13g2_nand2_1    2       7.26      any logic with the inverters
NOR           sg13g2_nor2_1     2       7.26      any logic with the inverters
Multiplexer   sg13g2_mux2_1     1       18.14     a select or a hold
AOI           sg13g2_a21oi_1    1       9.07      a gated term
XOR           sg13g2_xor2_1     1       14.52     a sum bit or a compare
Scan flop     sg13g2_sdfrbpq_1  1       63.50     a new register with reset and scan
Tie low       sg13g2_tielo      7       7.26      the cluster's own inputs
============= ================= ======= ========= ===========================================

A grid cluster takes 208.7 um2. The grid has an even number of columns at
most 200 um apart and rows about 50 core rows (189 um) apart, which gives
16 by 12 clusters (187.3 um by 50.8 rows) on the 1.4 core, 192 in all and
40,062 um2. An even count keeps the middle of the core, where the clock
ports enter from the south edge, clear of clusters. A cluster whose spot
lies on a macro or inside its halo stands at the nearest free row stretch
outside it. Every point of the core lies within 350 um of each kind,
measured along x and y as the wires of a change run. The worst point lies
between combine banks 5 and 6, where the nearest row is 232 um away; on the
1.5 base it is 327.5 um from an AOI.

The grid of release 1.3, without the XOR, cannot carry the first late
change. Mapped onto its kinds alone, the scaler of section 12.1 takes 127
cells (37 AOI, 39 NAND, 29 NOR, 19 inverters, 2 multiplexers and a
buffer), while the eight clusters within 350 um of the old cone hold 72
gates (8 AOI, 16 NAND) and the old cone's 59 cells add 5 AOI and 5 NAND.
An adder in NAND and NOR gates is also about twice as deep as in the
library's full set, and across clusters 187 um apart its path would not
meet the clock. Release 1.4 therefore adds fields where the changes sit.
Each field cluster contains the cells in the following table, 18 gates and
two flops in 406.4 um2.

============= ================= ======= ===========================================
Kind          Cell              In each Use
============= ================= ======= ===========================================
Inverter      sg13g2_inv_2      2       inversion
Buffer        sg13g2_buf_2      1       a net split, a leaf copy
NAND          sg13g2_nand2_1    3       carry and decode logic
NOR           sg13g2_nor2_1     3       carry and decode logic
AOI           sg13g2_a21oi_1    3       carry terms, a gated term
OAI           sg13g2_o21ai_1    2       carry terms
XOR           sg13g2_xor2_1     1       a sum bit
XNOR          sg13g2_xnor2_1    1       a sum bit, a compare
Multiplexer   sg13g2_mux2_1     2       a select or a hold
Scan flop     sg13g2_sdfrbpq_1  2       a new register with reset and scan
Tie low       sg13g2_tielo      14      the cluster's own inputs (12 in the loop
                                        field, whose flops are clocked)
============= ================= ======= ===========================================

A field is a column of field clusters on every fourth row, centred on the
cells of its pattern as global placement leaves them, so that the rows
between its clusters stay with the logic around it. The KP_SHIFT and
KI_SHIFT registers are read by the frequency loop and by the register
file's read data, and global placement can leave them anywhere between
the two: on the first 1.5 placement they stood 500 um from the loop, and
the loop field with them 770 um from the frequency field, so the threshold
compare of stepping B missed setup by 1.717 ns. After global placement
they are therefore moved onto the centroid of the finish_frequency
registers (setting placement_anchors), and the loop field stands beside
the frequency field. A field whose box
would reach into a macro's halo and three rows beyond, where an SRAM's pin
edge carries its clock leaf and buffers, moves to the nearest clear spot.
The fields are listed in the following table.

=========== ========================================= ======== =============== ================
Field       Centred on                                Clusters Cells           Shift to clear
=========== ========================================= ======== =============== ================
scale       the extrinsic_scale cone                  12       240 and 168     0
                                                                   ties
loop        KP_SHIFT and KI_SHIFT of LOOP_CONTROL     6        120 and 72 ties 15.1 um
frequency   the 16 finish_frequency registers (F')    8        160 and 112     30.2 um
                                                                   ties
readback    the AXI4-Lite read data register          4        80 and 56 ties  0
=========== ========================================= ======== =============== ================

The flops of the loop field are clocked in the base. Once the clock tree
is built, each joins the nearest leaf with room of the tree of the
register file's root gate, which clocks KP_SHIFT, or a copy of the
nearest leaf buffer whose input has room, and its clock tie is removed.
On the 1.5 base every flop joins a leaf with room, and no leaf buffer is
copied. A change that takes them for new
registers then leaves the clock tree as it stands, and the requirement
that new flops join existing clock-gate leaves holds without a new leaf.
The flops are hung on the tree after it is built, rather than given to
the tree builder as sinks: tied to the gate's net before the tree was
built, they moved the clk tree by 0.35 to 0.4 ns, to 3.078 ns of
insertion with OCV, although no clk sink changed. The twelve flops rest in
reset, with D, SCD and SCE tied low, and add twelve clock pins to the
tree. The 30 field clusters take 12,193 um2 as
the floorplan counts them, with a tie for every clock pin, so the spares
are counted at 52,255 um2 in all (52,168 um2 as placed). The outline is
derived again at 56% with them (section 9.2), which gives a core of 6,243
sites by 610 rows and a die of 7,024,558 um2.

Each tie cell drives at most four data inputs of the cluster beside it,
and each flop's CLK outside the loop field has a tie of its own, so that a
change that moves it onto a clock leaf leaves the other ties as they are. No buffer stands
behind a tie, and the outputs stay open. The spare flop's D, SCD, SCE, CLK
and RESET_B are tied low, so it rests in reset with no clock.

The spares are placed after the static-net trees, on legal sites and
fixed, and every spare gate, tie cell and tie net is marked dont_touch, so
that detailed placement, the clock-tree builder, timing repair and the late
changes leave them as they stand. The spare flop is not marked, because the
tree builder may stop on a dont_touch register, but its inputs are tied and
its output is open, so no repair touches it. Scan stitching and the scan_en
tree come before the spares, so the chains do not take them in, and the
scan and clock-gating checks leave them out by name.

A change in metal alone cuts a spare's input from its tie and joins it to
the new net on Metal1 to Metal5. Every net is limited to a fanout of 8. A
spare flop therefore joins the nearest scan_en net and reset net with
fewer than eight loads within reach of the cluster, and takes its clock
from a leaf of the gate that it belongs behind: in the loop field it
already sits on one. A grid flop that a future change takes joins the
nearest leaf of its gate with room, or a spare buffer beside it copies the
nearest leaf buffer whose input has room, so that no sink of the base
moves. A data net that new loads take over the limit is split with a spare
buffer. The buffer takes at least one load more than its own input adds,
the new loads first and then the old loads nearest to them. The flop joins
a scan chain between two consecutive flops of its own clock domain nearest
to it. A grid cluster gives up its last spare of a kind only while the
clusters beside it in its row and column keep one, so that the grid's
reach holds after the change. An own check reads the
final database and shows that each grid kind lies within 350 um of every
point of the core, that every spare input is tied with no buffer behind
the tie (the loop field's clock pins on a clock net), that every spare
output is open and that every count is met, and on a metal-only change
that every spare that the stage lists is wired, that every other spare is
as in the base, and what reach is left (make check_spares). The scan,
scan-enable and clock-gating checks leave out only the spare flops whose D
pin is still on a tie net, so a flop that a change wires is counted.

10. Clock tree and power
========================

10.1 Clock tree
---------------

The clock ports sit at the middle of the south edge. Each unit has a root
clock gate placed at its centroid, enabled only while the unit has work.
Below it, stores that are written a word at a time have a gate for each
word (section 10.3), and synthesis adds register-level gates from the
remaining enables, so that at least 90% of the flops sit behind a gate.
The tree holds insertion delay within 3.0 ns and skew within 0.6 ns at
every register and macro clock pin, with the axil_clk tree balanced to clk
within 0.3 ns. IHP's fanout limit of 8 binds the tree.

Before the tree is built, each root gate is placed at the centroid of its
unit's cells and each nested gate at the centroid of the clock pins that
it drives, so that a gated branch starts where its sinks are. On the 1.2
layout this took the insertion of clk from 3.120 to 2.533 ns and its OCV
share from 0.235 to 0.188 ns at the slow corner (run R017).

Release 1.2 left the tree's balance to the trim after routing. Before the
trim, the registers of clk spread from 2.073 to 2.412 ns at the slow corner
(run R017), and the trim took 1,258 buffers to bring them within 0.20 ns.
The spread has three causes, read on the routed 1.2 base before its trim
and on its tree stage:

- Gate levels. 14,235 of the 18,967 clk registers sit behind two gates (a
  unit root gate and a store gate), 4,711 behind one and 21 behind none.
  A gate costs 0.19 to 0.27 ns at the slow corner (0.268 ns for the turbo
  decoder's root gate, 0.185 ns for an alpha_lifo entry gate), against
  about 0.15 ns for a tree buffer, so each gated branch needs fewer buffers
  after its gate to arrive with the rest.
- Placement. A store gate drives one entry, but its flops lie where their
  bit of the write bus and the read multiplexer pull them. The 77 flops of
  an alpha_lifo entry span 616 x 700 um on average and those of a
  beta_store entry 656 x 707 um, so the gate at their centroid feeds a
  subtree of three levels across the SISO area. The latest register of
  1.2 lies 370 um from its entry gate, at 2.412 ns, 0.08 ns after the next
  latest branch.
- The tree builder's balance. On its own estimate the builder left the
  gated registers from 2.225 to 2.407 ns and the 21 free ones from 2.068 ns
  (0.339 ns in all). Routing then moved each unit's branch by its own amount,
  0.04 to 0.16 ns earlier than the estimate, most for the long branches to
  the channel estimator and the banks at the edges of the die.

The causes were met in three steps, each routed and read before any
touch-up (run R020):

- The builder's own settings, on the 1.2 netlist: a skew bound of 0.2 ns,
  the non-default rule on every tree net, clock routing on Metal3 to
  Metal5 only, bounds on the distance between buffers or on the diameter
  of a sink cluster, and a tree built without regard to the data paths
  gave a routed spread of 0.413 to 0.674 ns, and the bounds added 11,000 to
  16,000 buffers.
- A balance in the tree stage, which delayed each early branch at the
  highest cell whose sinks all lay early, on the estimate that the
  extraction rules give. It brought the estimate within 0.21 ns with 766
  buffers, but routing moved each branch by its own amount again (0.358 ns
  routed on the 1.2 netlist).
- Store gates split by their sinks. After global placement, each store gate
  whose sinks spanned more than 300 um (width and height of their box) got
  a copy for every part of a bisection of its sinks, with the same clock,
  enable and test enable. On the 1.3 netlist 219 gates got 932 copies, and
  the latest register moved out of the SISO, but the routed registers
  still spread 0.360 ns. The copies drew 2.8 mW more in the clock group
  (1.43 mW in gates against 0.45 mW, 7.05 mW in tree buffers against 5.23
  mW), and the proof of the layout against the synthesis could no longer
  pair the registers behind them, so the split was not kept.

The tree stage therefore builds the tree as in 1.2, with each nested gate
at the centroid of its sinks, and the ECO stage balances the routed tree
on the extraction (flow/clock_balance.tcl). It puts one buffer at a time
before the highest cell of the tree whose sinks all lie early and have room
below the latest register, and takes it back where the branch would pass
the latest register, until every register arrives within 0.20 ns of the
latest and every macro clock pin at most 0.10 ns ahead of the earliest
register. One buffer at a gate or a branch moves all of its sinks, where
the 1.2 trim at the leaves needed one for each leaf. The touch-up's buffers
are timed without their wires, and the router moves the clock wires around
them, so the stage extracts the routed result again and makes up to three
more passes while the registers still spread more than 0.20 ns. In each
pass, every register whose clock slew at the slow corner lies over the
tree's aim of 0.15 ns has its leaf driver sized up, or gets a buffer of its
own at the centroid of such registers on its net. On the 1.3 base one
register behind a leaf drawn 200 um across a spread store entry had 0.159
ns, which came to 154 ps at the typical corner, over the 150 ps that
sign-off allows. The figures of the 1.3 base are in runs R020 and R021.

The builder sizes the trunk from the clk pin for its wires alone. On the
1.5 base it drove it with four inv_4 in a row, 0.6 ns that every register
shares, and the insertion came to 3.179 ns with OCV (3.009 ns on the same
netlist without the anchor of section 9.6). The tree stage therefore sizes
each tree cell of clk that drives one tree cell and nothing else, the
repeaters of that shared path, to the largest of its kind.

On the routed extraction the touch-up's estimate of a raised branch falls
short by up to 0.09 ns: on the 1.5 base one branch raised to the latest
register ended past it once routed and took the latest with it, and the
next pass filled the rest of the tree behind it with 225 buffers. The
passes after routing therefore stop each raised branch 0.10 ns below the
latest register. The routed 1.5 base then has 2.862 ns of insertion, a
leaf spread of 0.230 ns, a macro offset of 0.052 ns and 0.473 ns of skew
with OCV at the slow corner, with 210 balance buffers (runs R026 and
R027). Its OCV share is 0.191 ns, inside the split above by 0.009 ns:
the latest register, behind a SISO alpha_lifo entry gate, and the
context table's clock pin part below clkbuf_leaf_0_clk, 0.674 ns after
the clk pin, so 3.82 ns of their insertion is unshared. Before the
touch-up the same routed tree has a share of 0.173 ns (run R027), since
the touch-up delays the early branches, the context table's among them.

10.2 Power of release 1.0
-------------------------

Power is judged at the typical corner over the workload test (sections
13 and 7.6), with the activity of the routed netlist. Release 1.0 drew
68.84 mW, and release 1.1 must draw at most 55.0 mW, 20% less. The groups
of the sign-off power report are listed in the following table.

======================= ======== =========================================================
Group                   mW       Content
======================= ======== =========================================================
Sequential              41.29    21,743 flops
Clock                   17.98    tree buffers and 729 clock gates
Combinational           7.30     logic and repair buffers
Macros                  2.27     13 SRAMs
Total                   68.84
======================= ======== =========================================================

A flop clocked in every cycle draws 5.4 uW at the typical corner, whether
or not its data changes (u_rst_sync_core and u_phase_flag, which have no
gate, measure 5.4 to 7.0 uW). The largest stores draw 1.8 to 2.6 uW a flop,
the figure of a flop whose clock runs whenever its unit works, although
they load one word at a time. Their gate is the unit's root gate, because
synthesis infers no gate below an instantiated one, so their load enables
stayed multiplexers. The gated part of the tree (12.9 mW of the 17.98 mW) follows the
same duty and adds about a third to each store's own power. The stores are
listed in the following table, from the instance power table of the 1.0
sign-off run (R011).

=============================== ====== ===== ========================================= =========
Store                           Flops  mW    Written                                   Gate in 1.0
=============================== ====== ===== ========================================= =========
u_siso.alpha_lifo               2,464  6.42  one of 32 entries a cycle, forward pass   unit
u_siso.beta_store               2,464  6.22  one of 28 entries at each window's end    unit
u_combiner.param_average        2,688  4.77  one of 24 allocations at each DMRS        unit
u_combiner.track                984    1.75  the job's allocation, once a job          unit
u_siso.input_lifo               480    1.28  one of 32 entries a cycle, forward pass   unit
u_turbo_decoder.result_bits     448    1.18  one bit a decision, cleared a block       unit
u_combiner.desc_stale           384    0.77  one of 24 allocations                     unit
u_combiner.param_frequency      384    0.72  one of 24 allocations at each DMRS        unit
u_combiner.param_theta          384    0.65  one of 24 allocations at each DMRS        unit
u_ingress.slots_received        384    0.64  one of 24 allocations at a slot's end     unit
=============================== ====== ===== ========================================= =========

The window stores of the SISO are addressed, not shifting. alpha_lifo and
input_lifo hold 32 entries, one for each step of a window. The forward
pass writes the entry of its step, and the backward pass reads the same
index in the same cycle, which returns the older entry, so one store
serves the window being pushed and the window being read back. Each entry
is written once in 32 cycles, yet in 1.0 all 32 are clocked in every
cycle of a decode. beta_store holds the 88-bit boundary metrics of each window of
both halves (2 x 14 entries) and is written once a window.

With no allocation active, the unit root gates are closed, and the idle
window of the workload test measured 5.93 mW of standard-cell power, 5.14
mW of it in the clock (R011, own idle-power check), 10.7% of the 55.13 mW
that the standard cells draw under load. What still toggles is the part of
the tree that no gate stops: it runs to 729 gate cells and 318 flops. Of
these, 583 gates and 176 flops are in the register file on axil_clk,
inferred register-level gates with no root gate above them, and each SRAM
wrapper's read-data gates and read flag sit on clk, 139 gates and 13 flops.
The remaining leaves are the seven unit root gates, 116 ingress flops at
the RE port, the synchronizers, the phase flag, five stream-output flops
and the macros' clock pins.

10.3 Power plan of release 1.1
------------------------------

Every store of the table above gets a gate for each entry, allocation or
byte, through the clock_gate wrapper, clocked from its unit's gated clock
and enabled by exactly that word's write condition, with scan_en as its
test enable. A word's flops are then clocked only in the cycles in which
it is written. Each register keeps its 1.0 load condition under the
gate, and the gate is opened by that same signal, so a store's function
does not rest on its gate and the cell area stays that of 1.0 (a starting
utilization of 56% in the locked outline). Release 1.2 takes those load
conditions out (section 9.1), so each store then rests on its gate, and
the store benches run every changed unit beside 1.1 and compare its
outputs and stores in each cycle. Register names and widths are
kept, and no flop is added or removed. The register file gets a root gate on axil_clk, open only
while a transaction, a pending response or an event from the clk domain
can change it, and each SRAM wrapper gets one gate for its read registers,
enabled by read_issued, the flag of a read issued in the cycle before,
which has no reset and is unknown until the first clock edge. The macros' clock pins
stay on the ungated clock, because their clock-to-output binds the read
path.

The saving of a store is estimated as 1.3 times its flop power (the flop
and its share of the gated tree) times the share of cycles in which it is
not written. A gate cell costs about 1.2 uW in each cycle that its clock
runs. The estimates are listed in the following table.

=========================================== ========== =====================================
Change                                      Saving mW  Basis
=========================================== ========== =====================================
alpha_lifo, input_lifo per entry (32 each)  9.7        1.3 x 7.70 x 31/32
beta_store per entry (28)                   7.8        1.3 x 6.22 x 27/28
param_average, frequency, theta per alloc   7.7        1.3 x 6.14 x 23/24
track, desc_stale, slots_received per alloc 3.9        1.3 x 3.16 x 23/24
result_bits per byte (56)                   1.5        1.3 x 1.18 x 55/56
New gates (about 400, behind unit gates)    -0.3       1.2 uW at about half duty
=========================================== ========== =====================================

The sum of 30 mW would take the workload to about 39 mW. The goal of 55.0
mW therefore holds even if only the SISO stores and param_average reach
their estimate.

The idle share is judged as the own idle-power check measures it: the
standard-cell power of the idle window of the workload test over that of
its load window, both at the typical corner on the routed netlist. In 1.0
the load window drew 55.13 mW of standard-cell power, 83% of the workload's
average. At the same ratio the load window of 1.1 draws about 30 mW, so
idle power must stay within about 4.5 mW. Idle power is almost all in the
free tree, whose leaves fall from 1,060 to about 60 (the unit, wrapper and
register-file root gates, the RE port gate, the synchronizers, the phase
flag, the SRAM wrappers' read flags and the macros' clock pins). Idle power
is therefore estimated at 1 to 2 mW, 3% to 7% of the load.

Measured on release 1.1 (clean run R016, with the clock trim of section
10.1): the workload draws 26.60 mW, against the 39 mW estimate. Of that,
10.94 mW is sequential, 6.61 mW clock tree, 6.79 mW combinational and
2.27 mW macros. Idle, the standard cells draw 2.03 mW of the 22.83 mW
under load (8.9%). Stepping B draws 26.64 mW, with an idle share of 8.9%.
Release 1.2, whose gates hold their registers (section 9.1), draws 31.62
mW (clean run R018): 17.05 mW sequential, 6.15 mW clock tree, 6.15 mW
combinational and 2.27 mW macros. Idle, the standard cells draw 1.68 mW of
the 24.83 mW under load (6.7%).

10.4 Power plan of release 1.3
------------------------------

Release 1.2 removed the hold multiplexers behind the store gates (section
9.1), so the D pin of a gated flop now follows its write bus while the gate
is closed. The clock of a closed gate rests low, and the master latch of
each flop behind it is then transparent and draws internal power on every
toggle of D. The stores whose D pins move behind a closed gate are listed
in the following table, from the instance power table and the activity of
the 1.2 sign-off power check (clean run R018, scripts/power_table.py).
Toggles are counted per flop and per clock cycle over the whole workload.

=================== ====== ========== ============ ====== ====== ===============================
Store               Flops  D toggles  CLK toggles  1.2 mW 1.1 mW Written
=================== ====== ========== ============ ====== ====== ===============================
u_siso.alpha_lifo   2,464  0.251      0.033        3.45   0.43   one of 32 entries a cycle
u_siso.beta_store   2,464  0.192      0.001        2.41   0.05   one of 28 entries a window
u_siso.input_lifo   480    0.246      0.033        0.66   0.09   one of 32 entries a cycle
=================== ====== ========== ============ ====== ====== ===============================

Every other gated store moves its D pins at under 0.07 toggles a cycle or
is clocked in most cycles, and draws at most 0.14 mW (u_ingress
slot_write_data). The three SISO stores alone rose from 0.57 to 6.52 mW, and the
difference is almost all D activity. Synthesis removes alpha_store and the
boundary registers with one SISO, because no neighbour reads them.

Each group of four entries takes its write data through an AND with the
group's write condition, so the D pins of the other groups rest at zero.
The write condition of a group is decoded from the same registered slot or
window as the entry gates, so it settles early in the cycle. Behind a
written group the D pins follow the bus for four cycles of the window and
return to zero, which leaves about 2.3 toggles a window where the bus
would give 15. A group of four keeps the bus load at eight AND inputs a bit,
a quarter of the 32 D pins that each bus bit drove at 1.2, so the bus and
the AND cells together cost less than the D pins did. An AND per entry
would halve the remaining D activity of the LIFOs for four times the cells
(7,011 cells in the R017 trial against 1,410 here). The means and their
cost in the 1.3 synthesis are listed in the following table.

=================== ========================= ====== ==========================================
Store               Means                     ANDs   Expected D toggles a cycle
=================== ========================= ====== ==========================================
u_siso.alpha_lifo   AND per group of 4 slots  616    0.039 (2.3 a window, one window in 60
                                                     cycles)
u_siso.input_lifo   AND per group of 4 slots  120    0.039
u_siso.beta_store   AND per group of 4        704    0.002 (one write cycle per group write)
                    windows of each half
=================== ========================= ====== ==========================================

The 1.3 synthesis has 102,849 standard cells against 101,439 at 1.2
(scripts/cell_kinds.py on both netlists). The turbo decoder has 1,712 more
cells (1,378 of them datapath, which holds the ANDs, and 194 buffers) and
10,401 um2 more area, and the other units together come out 302 cells and
1,092 um2 smaller, as synthesis maps them anew. The standard-cell area grows
by 9,309 um2 in all. It meets the 8.0 ns clock with 0.30 ns to spare by the
synthesis estimate (1.2: 0.33 ns). The AND adds one gate to the D path of
each store, after the subtraction that normalizes alpha and after the
beta add-compare-select, and takes the load of each bus bit from 28 or 32
D pins down to eight AND inputs.

The D power of each store is taken as its 1.2 power less its 1.1 power,
which had D at rest behind hold multiplexers, and it scales with the D
toggle rate. That leaves alpha_lifo at 0.43 + 3.02 x 0.039 / 0.251 = 0.90
mW, input_lifo at 0.18 mW and beta_store at 0.08 mW, 1.16 mW for the
three against 6.52 mW at 1.2. The AND cells and the bus
are estimated at 0.2 mW. The workload is then expected at 31.62 - 5.36 +
0.2 = 26.5 mW with the 1.2 clock tree. The idle power stays at about 1.7
mW, because the stores rest with their unit's root gate closed, and the
saving falls in the load window, so the idle share rises from 6.7% to
about 8.5% (1.68 of 19.7 mW), within 15%. The 1.2 trim's 1,258 buffers
drew about 0.9 mW, and the touch-up of section 10.1 takes fewer buffers
in their place.

11. Scan
========

Every flop is a mux-D scan flop, and every clock gate has its test enable
tied to scan_en. scan_en and the output of each reset's scan_mode bypass
drive designed buffer trees of fanout 8 at most and depth 8 at most,
built by clusters of their sinks after scan stitching and held against
repair, and every tie cell sits beside a cluster of at most four loads
with no buffer behind it (flow/static_trees.tcl). There are 16 chains of at most 1,400 flops, balanced
within 10%. No chain mixes clock domains or ends on a synchronizer's first
stage. Flops are swapped after the floorplan and stitched by location
after global placement.

12. Late changes
================

Both late changes are made on the routed base database, in two steppings.
Stepping A is the base revision. Stepping B carries both changes. Up to
release 1.3 it was made with new cells, the first change applied to the
base database and the second to the database that carries the first. From
release 1.4 it is made in metal alone on spare cells of the base (section
12.3), and the two all-layer stages run beside it for comparison. Each change is a scripted stage that finds its objects
by query, and each is counted against its own start database: at most
300 instances added or resized and 800 moved. Macros, pins, the power
grid and the clock tree are kept. Each stepping has its own sign-off
configuration with the base's limits and a frozen comparison against its
start database (ports, pins and their order, outline and clock tree, with
each new clock sink listed), and the supply wires of the grid are compared
with the start by a script of the project, because the comparison has no
key for them.

12.1 Extrinsic scaling by 11/16
-------------------------------

Stepping B writes back the extrinsic

    scaled = sat(sra(11 lambda_e + 8, 4), 127)

in place of sat(sra(3 lambda_e, 2), 127) of section 7.3. The shift rounds
11 lambda_e / 16 to the nearest integer, and a tie (lambda_e = 8 modulo 16,
where the fraction is exactly one half) is rounded towards plus infinity,
so 8 gives 6 and -8 gives -5. The result is then limited to [-127, 127].
lambda_e is the 14-bit signed output of the extrinsic stage, so
11 lambda_e + 8 needs 18 bits. It is formed from the named intermediate
as 4 three_e - lambda_e + 8. The following values can be checked by hand.

=========== ============== ===========
lambda_e    11 e + 8       scaled
=========== ============== ===========
0           8              0
1           19             1
8           96             6
-8          -80            -5
-9          -91            -6
184         2032           127
185         2043           127
186         2054           127
-185        -2027          -127
-186        -2038          -127
8191        90109          127
-8192       -90104         -127
=========== ============== ===========

The change replaces the cells of each SISO's extrinsic_scale instance,
which the scripted stage finds by their hierarchical name. Synthesis keeps
the module's border in every SISO (tools/synth.tcl), and the stage stops
with an error if it finds no such cone. The new cone
is synthesized from the changed module alone, with the same libraries and
cell restrictions as the base, and the stage reads it as a table of mapped
cells. The old cone is found by the fan-in and fan-out of the changed
registers, and each port bit of the new cone is joined to its register's
net by bus index. Its cells are placed legally in the old
cone's region, whose density cap of 65% leaves the room. The old cone has
about 60 cells and the new one is expected to have 100 to 150, with no
flop, so no clock sink or scan flop is added. At SISO_COUNT = 1 there is
one SISO, so the change stays within the 300 instances. At SISO_COUNT = 4
whole cones would not fit, and the stage would have to keep each SISO's
three_e adder and replace only the tail behind it. The extrinsic stays within
[-127, 127], so the metric bound of section 7.4 holds unchanged. The
saturated case given there, which fails the CRC with 10-bit metrics at
3/4 scaling, decodes at 11/16, but still needs more iterations than with
exact metrics. The change is covered by a
unit test of the module over all 16,384 input values against the formula,
by the model's regenerated cases in the top-level testbench on the changed
RTL and on the changed netlist, and by the equivalence proofs of the
changed netlist against the changed RTL.

12.2 Frequency-loop integrator hold
-----------------------------------

Stepping B adds the field HOLD_THRESHOLD to LOOP_CONTROL[21:12] (RW,
reset value 0), where the base reads zero and ignores writes. The reset
value of LOOP_CONTROL stays 0x00000253.

For each DMRS of slot s > 0 of an allocation, step 6 of section 6.3 becomes

    F' = F                              if CORRELATION < HOLD_THRESHOLD
    F' = sat(F + sra(e, KI_SHIFT), 32767)   otherwise
    theta' = wrap16(theta + 7 F' + sra(e, KP_SHIFT))

where CORRELATION is the value computed for that slot in step 5. Only the
integrator holds. The proportional term sra(e, KP_SHIFT) and the NCO's
phase advance 7 F' go on as before, with the held F', so the allocation's
phase keeps following the phase error while its frequency word stays.
The combiner receives the held F' for the slot's data symbols, and
DESC_STATUS.FREQUENCY reads F'. CORRELATION is updated in every slot s > 0,
held or not, and both fields read zero until the second DMRS, as in the
base. The hold multiplexer sits ahead of the register that takes F', so
the phase advance, the context write, the combiner and the status all see
the held value. A correlation equal to the threshold does not hold, so the
threshold 0 never holds and the design then behaves exactly as stepping A.
The hold is qualified by s > 0, so slot 0 sets F = 0 whatever the
threshold and whatever a previous allocation of the same descriptor left.

The threshold is read at the loop update of each slot, in the cycle in
which the CORDIC result is taken, some tens of clk cycles after the slot's
DMRS REs have entered. Seen at the ports, a write whose response (BVALID)
comes before the first DMRS RE of a slot is taken applies to that slot,
and a write whose data beat comes after DESC_STATUS has shown that slot's
CORRELATION does not. A slot whose DMRS is in flight during the write may
use either value. HOLD_THRESHOLD may be written while allocations are
active. The same write also writes KP_SHIFT, KI_SHIFT and AVG_SHIFT, so
software must write them unchanged, or use the byte strobes: byte lane 1
writes bits [15:8] (AVG_SHIFT and threshold bits [3:0]) and lane 2 writes
bits [21:16] (threshold bits [9:4]).

The ten new threshold flops sit in the register file with the other
LOOP_CONTROL fields. They take their clock from the leaf nets of the same
clock gate as those fields, each on a leaf with room under the fanout
limit of 8. In 1.0 that gate opened on a write to LOOP_CONTROL. In 1.1 it
is the register file's root gate, whose leaves next to the fields are full,
so each flop takes the nearest leaf with room of that gate's tree, and its
reset and scan enable the nearest leaf with room of their designed trees
(section 11). The flops join the
scan chain on axil_clk that holds those fields, next to its nearest
flop, so the chain grows by ten and stays within 1,400 flops and the 10%
balance. Their reset is the register reset (axil_rst_n), like the other
fields. The threshold reaches the frequency loop directly, since axil_clk
and clk are edge-aligned and timed together (section 2.1). In the
frequency loop a 10-bit comparator of CORRELATION against the threshold
selects between the stored F and the sum of step 6 ahead of the register
that takes F'. The read path ORs the threshold into bits [21:12] of the
read data when LOOP_CONTROL is addressed, since those bits read zero at
that address in the base. The change is expected to add about 70 to 100
instances: 10 flops, 10 write multiplexers, about 20 cells of comparator,
16 multiplexers on F and about 20 cells of read path.

The change is covered by testbench runs of the changed design: the whole
base test list with the threshold at its reset value, the read-back,
byte-lane writes and reset value of the field (each reset alone), a
threshold above a weak allocation's correlation that freezes FREQUENCY
while its REs keep arriving, a threshold written in the middle of an
allocation, a correlation equal to the threshold and one just below it,
and a descriptor activated again under a high threshold. The slots that
judge the hold are chosen with sra(e, KI_SHIFT) not zero and F off its
rails, so that a held and an updated F differ. The model implements the hold, so the runs compare
decoded blocks and status with it bit for bit. The changed netlist is
proved equivalent to the changed RTL, and the scan-shift check runs
through every chain of the changed database.

12.3 Metal-only stepping
------------------------

From release 1.4, stepping B is made from the routed base by a change in
metal alone, so that both steppings share every base layer and stepping B
needs only new metal and via masks. The two changes of sections 12.1 and
12.2 are made together by one scripted stage (flow/eco_metal.tcl) that
rewires spare cells and base cells and adds, removes, moves or resizes no
cell. Stepping B ships from this database (npusch_rx-metal). The
all-layer stages of the earlier releases still run on the base as
npusch_rx-eco1 and npusch_rx-eco2, and npusch_rx-eco1 holds the proof of
the first change alone, since the metal-only stage writes no database with
the first change only.

Each cone of a change is synthesized alone onto the spare kinds, with
every other cell of the library barred (tools/synth_fabric.tcl). The
cones, the cells that they take by kind and the spares that the stage
used on the 1.5 base are listed in the following table.

=================== ===== =================================================== ======================
Cone                Cells By kind                                             Spares used
=================== ===== =================================================== ======================
extrinsic_scale     123   29 NOR, 28 NAND, 26 AOI, 21 OAI, 11 INV, 4 XNOR,    122 and 11 net splits
                          2 MUX, 1 XOR, 1 BUF
loop_control_patch  61    16 NOR, 15 INV, 10 NAND, 10 AOI, 10 MUX              61
frequency_hold\_    63    16 MUX, 16 INV, 10 NAND, 9 AOI, 7 NOR, 5 OAI         63
patch
threshold flops     10    10 scan flops                                       10
=================== ===== =================================================== ======================

The scaler's mapped cone drives its bit 7 by a buffer from the input's
sign bit. The base already has that net, so the stage keeps it and leaves
the buffer out, which is why 122 of the 123 cells are bound.

The scaler's cone is mapped to a budget of 2.5 ns, so that its depth fits
the path from the SISO's lambda_extrinsic registers to its extrinsic
registers with the spare cells' wires, and the two patch cones to 1.5 ns
(eco/metal/scale.sdc, eco/eco2/cones.sdc). A budget of 3.5 ns gave 95 cells
but a cone 2.4 times slower than its estimate once bound, 2.0 ns short of
the clock.

The stage first gives each cell of a cone a place at the mean of what it
connects to, then binds it to the nearest free spare of its kind, the
scarcest kinds first, and binds each cell again among its bound
neighbours until the choice settles. In the two patch cones, which sit in
paths of the base, each net of the base pulls in proportion to its setup
slack in the base, so that the read-back term sits at the read data
register rather than between the threshold flops and the address decoder.
Of the 267 spares used, 63 are grid cells and 204 field cells, and the
reach of what is left stays within 350 um for every kind, 327.5 um at
worst (make check_spares).

Base cells are rewired but not reused. The old scaler cone of 59 cells
stays in place with its inputs on their registers, so that no input
floats, and its seven drivers of the output bits are cut, which leaves it
without a load. It is dead logic that toggles with the extrinsic values,
a few microwatts. The base read path has no cells for the bits [21:12] of
LOOP_CONTROL, which synthesis folded into the read multiplexer as zero, so
the read-back term is added after the multiplexer, ahead of the read data
register. Eleven of the scaler's input registers would carry more than
eight loads with both cones on them, so a spare buffer takes the new
loads of each.

The ten threshold flops and where they join the base are given in the
following table, from the stage's spare report. All ten are flops of the
loop field, which the base already clocks from the register file's root
gate (section 9.6). They join the scan chain that holds the loop field's
flops, chain 15 on axil_clk in the 1.5 base, which grows from 1,388 to
1,398 flops.

======= ====================== ====================================== ==================== ====================
Bit     Spare flop             Clock leaf net                          Reset net            scan_en net
======= ====================== ====================================== ==================== ====================
0       spare_loop_0_5_flop_2  clknet_leaf_8_u_register_file__00001_  axil_rst_n_branch_4  scan_en_branch_1601
1       spare_loop_0_4_flop_2  clknet_leaf_8_u_register_file__00001_  axil_rst_n_branch_4  scan_en_branch_1601
2       spare_loop_0_5_flop_1  clknet_leaf_57_u_register_file__00001_ axil_rst_n_branch_4  scan_en_branch_1601
3       spare_loop_0_3_flop_2  clknet_leaf_8_u_register_file__00001_  axil_rst_n_branch_4  scan_en_branch_1601
4       spare_loop_0_4_flop_1  clknet_leaf_8_u_register_file__00001_  axil_rst_n_branch_4  scan_en_branch_1601
5       spare_loop_0_2_flop_2  clknet_leaf_7_u_register_file__00001_  axil_rst_n_branch_4  scan_en_branch_1601
6       spare_loop_0_3_flop_1  clknet_leaf_7_u_register_file__00001_  axil_rst_n_branch_4  scan_en_branch_1601
7       spare_loop_0_1_flop_2  clknet_leaf_7_u_register_file__00001_  axil_rst_n_branch_6  scan_en_branch_1599
8       spare_loop_0_2_flop_1  clknet_leaf_7_u_register_file__00001_  axil_rst_n_branch_6  scan_en_branch_1599
9       spare_loop_0_0_flop_2  clknet_leaf_6_u_register_file__00001_  axil_rst_n_branch_6  scan_en_branch_1599
======= ====================== ====================================== ==================== ====================

The change may alter Metal1 to Metal5 and Via1 to Via4 only. Every layer
below Metal1 (wells, implants, Activ, GatPoly, Cont), every cell, filler
and tie with its place, the macros and pins, the ports, the TopMetal1
supply grid and TopVia1 stay as in the base, and the Metal5 stripes of the
grid are compared with the base by the supply-grid script. The base has no
metal fill, and its filler cells carry only the Metal1 rails. A project
script compares the GDS of the change with the base layer by layer and
datatype and fails on any change outside the metal and via layers that it
may alter (make compare_masks). It fails, as it must, on a copy of the
base GDS with one cell moved by a site (make compare_masks_fault).

On the router's extraction of the 1.5 base, the worst new paths through
each cone are given in the following table (the stage's report), setup
at the slow corner with OCV and hold over the corners. Sign-off's own
figures for the change are in the run records.

=================== ========== ========= =========================================================
Cone                Setup      Hold      Worst setup path
=================== ========== ========= =========================================================
extrinsic_scale     +2.281 ns  +0.320 ns lambda_extrinsic[3] to extrinsic[3], 15 spares, 0.303 pF
                                         on their outputs
loop_control_patch  +0.878 ns  +0.244 ns read_address[5] to s_axil_rdata[12], through the
                                         read-back term
frequency_hold\_    +0.316 ns  +0.308 ns ki_shift[3] to finish_frequency[10], the integrator's
patch                                    adder and the hold multiplexer
=================== ========== ========= =========================================================

Sign-off judges the change as npusch_rx-metal (signoff/npusch_rx_metal.toml)
with the base's limits, proved against the RTL of both changes, and with a
frozen comparison against the base that keeps the base layers, ports,
pins, their order and the outline, TopMetal1 and TopVia1 by layer, and the
whole clock tree.

13. Verification
================

The top-level testbench plays cases that the reference model generates and
compares every decoded block, status read and port event with the model bit
for bit. Its twelve runs are listed in design.json. Unit testbenches in
tests/unit cover the SISO, the combiner, the frequency loop, the register
file, the stream output and the turbo decoder. The store benches
(tests/unit/stores_*) run each gated unit beside its 1.1 source, taken
from git at commit dc11487, and compare every output and every gated store
in each cycle, so that each store of 1.2, whose function rests on its gate,
is held to 1.1. The SISO bench runs the unit beside its 1.2 source (commit
dddb977) instead, since 1.3 changes the SISO alone, and also checks in every
cycle that the write data of each group of four entries is zero unless the
cycle writes one of its entries (section 10.4). The 1.3 RTL is frozen at
commit dd7a3b1, and its synthesis is proved against the 1.2 synthesis
register by register (make equivalence_release). tests/model checks the
model against the arithmetic of sections 6 and 7. The sign-off command
measures the testbench's coverage and its mutants.

The draw of the sign-off command depends on the RTL's lines. On the 1.2
RTL it leaves four survivors in the base, mutants 21 and 29 of all and 95
and 97 of the control draw. Mutants 21 and 95 (94 at 1.1) cannot be seen
at the ports, so no test catches them. They are listed in the following
table. Mutants 29 (bit 0 of the load's parity magnitude stuck at 0) and 97
(the ingress job pick taking every symbol as written) were looked at with
the unit benches. The turbo-decoder bench now plays two noiseless blocks of
K = 104 whose soft magnitudes sum to 9,672, with ABSENT_MIN at the sum and
one above it (plan 7.2), and fails on mutant 29. Mutant 97 stays in the
table, because every RE of an active allocation is delivered (interface
specification, section 2.3), so no data symbol is missing when its job
starts.

====== =============================================== =================================================
Mutant Change                                          Why no port shows it
====== =============================================== =================================================
21     the core-reset sampler of the register file     Its reset value is held only while the register
       (rtl/npusch_rx.sv) is never reset               reset blocks every AXI4-Lite read, and the first
                                                       read after that reset returns a sample taken at a
                                                       later edge, which is the same either way.
95     the combiner loads c2_average_high, c2_slot     The c1 registers keep their values from one job
       and c2_absent when at[1] is low, not high       to the next, and jobs are at least four cycles
                                                       apart, so the stage loads the same values either
                                                       way before they are used.
97     the ingress takes every data symbol as written  Every RE of every slot of an active allocation
       when it picks a job (job_candidate_absent)      arrives in time order, so each data symbol ahead
                                                       of the DMRS is written before its job is picked,
                                                       and the flag is never set.
====== =============================================== =================================================

The draw on stepping B's RTL also leaves mutant 17 of the changed scaler,
which holds bit 9 of the shifted value at 1 in the comparison against -127.
It changes the output only for extrinsics from about -930 to -746, which
the top-level testbench does not produce. The scaler's unit testbench,
which compares all 16,384 inputs with the formula, fails it on 183 inputs.
