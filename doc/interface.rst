=====================================
npusch_rx interface specification
=====================================

1. Overview
===========

npusch_rx receives frequency-domain resource elements (REs) of single-tone
NB-IoT uplink shared-channel allocations from four antennas, decodes each
allocation's transport block and delivers it on a 32-bit AXI4-Stream port.
Software configures up to 24 allocation descriptors over AXI4-Lite. This
document specifies everything that is visible at the ports and registers.
The arithmetic behind the soft values and the decoder is specified in the
design plan, sections 5 to 8, and the reference model
(model/npusch_model.py) implements both documents bit for bit.

All multi-bit fields are unsigned unless marked signed (two's complement).
Bit 0 is the least significant bit.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the following table.

============================ ===== ========= ========================================================
Port                         Dir   Clock     Description
============================ ===== ========= ========================================================
clk                          in              Core clock, 125 MHz
axil_clk                     in              Register clock, 62.5 MHz, edge-aligned with clk
rst_n                        in    (async)   Core reset, active low
axil_rst_n                   in    (async)   Register reset, active low
re_valid                     in    clk       RE transfer valid
re_ready                     out   clk       RE transfer ready
re_data_i[47:0]              in    clk       In-phase samples, 12 bits signed per antenna, antenna a in [12a+11:12a]
re_data_q[47:0]              in    clk       Quadrature samples, same packing
re_carrier[1:0]              in    clk       Carrier index 0 to 3
re_tone[5:0]                 in    clk       Tone index within the carrier, 0 to 47
re_symbol[7:0]               in    clk       [2:0] SC-FDMA symbol within the slot (0 to 6), [7:3] slot number modulo 32
m_axis_tdata[31:0]           out   clk       Stream data
m_axis_tvalid                out   clk       Stream valid
m_axis_tready                in    clk       Stream ready
m_axis_tlast                 out   clk       Last beat of a block
m_axis_tuser                 out   clk       Header beat marker
s_axil_awaddr[11:0]          in    axil_clk  Write address (byte address, bits [1:0] ignored)
s_axil_awvalid               in    axil_clk  Write address valid
s_axil_awready               out   axil_clk  Write address ready
s_axil_wdata[31:0]           in    axil_clk  Write data
s_axil_wstrb[3:0]            in    axil_clk  Write byte strobes
s_axil_wvalid                in    axil_clk  Write data valid
s_axil_wready                out   axil_clk  Write data ready
s_axil_bresp[1:0]            out   axil_clk  Write response (00 OKAY, 10 SLVERR)
s_axil_bvalid                out   axil_clk  Write response valid
s_axil_bready                in    axil_clk  Write response ready
s_axil_araddr[11:0]          in    axil_clk  Read address
s_axil_arvalid               in    axil_clk  Read address valid
s_axil_arready               out   axil_clk  Read address ready
s_axil_rdata[31:0]           out   axil_clk  Read data
s_axil_rresp[1:0]            out   axil_clk  Read response (always 00 OKAY)
s_axil_rvalid                out   axil_clk  Read data valid
s_axil_rready                in    axil_clk  Read data ready
scan_en                      in              Scan shift enable, low in functional mode
scan_mode                    in              Scan mode, bypasses the reset synchronizers, low in functional mode
scan_in[15:0]                in              Scan chain inputs
scan_out[15:0]               out             Scan chain outputs
============================ ===== ========= ========================================================

Every input and output of the re\_, m_axis\_ and s_axil\_ groups meets a
register next to its pin with no logic in front of it, except that
m_axis_tready, s_axil_bready and s_axil_rready pass one gate into their
handshake registers. In functional mode
scan_en and scan_mode are held low and scan_out carries no meaning.

2.2 Clocks
----------

clk and axil_clk come from one source. Every axil_clk rising edge coincides
with a clk rising edge, and every second clk cycle ends on an axil_clk edge.
Paths between the two domains are timed as ordinary single-cycle paths.

2.3 Resource-element input
--------------------------

A transfer takes place on a rising clk edge where re_valid and re_ready are
both high. re_ready is registered and can fall at any time. After a transfer
the block deasserts re_ready for at least three cycles, so at most one RE
is taken every four cycles. Each RE is looked up by (re_carrier, re_tone)
among the active allocations that have not yet taken their last RE, and
the lowest-numbered one that matches takes it. An allocation has taken its
last RE once it has taken symbol 6 of the last of its N_slots x L x M
slots (section 3.2). An RE is dropped, and DROP_COUNT is incremented, when

* no such allocation matches,
* re_symbol[2:0] is 7, or
* its allocation is being cancelled (section 4.4).

A dropped RE is counted at the third clk edge after its transfer.

For an allocation with subcarrier spacing SCS = 0 (15 kHz) the DMRS symbol
is symbol 3; for SCS = 1 (3.75 kHz) it is symbol 4. Every other symbol is a
data symbol. Within one allocation, REs must arrive in time order: symbols
0 to 6 of one slot, then those of the next slot, and every RE of every
slot of an active allocation must be delivered. A data RE whose slot number
(re_symbol[7:3]) differs from that of the DMRS it is combined with is not
combined and is counted in the allocation's STALE count (section 3.2); its
soft bit is taken as zero. This guards against a stale slot-buffer entry
when the front end skips a symbol.

The block takes REs at this rate while the combiner and estimator keep up.
When their queues are full, re_ready stays low until there is room, so REs
are never lost inside the block. A data RE of a symbol before the DMRS
waits in the ingress while the DMRS of the same allocation's previous slot
is still being processed, about 32 clk cycles from that DMRS's transfer,
and re_ready stays low for every allocation meanwhile. One allocation sent
alone at the full rate is therefore taken at about one RE per 8.3 cycles.

2.4 Decoded-block stream
------------------------

Each decoded block leaves as one packet: a header beat with m_axis_tuser
high, then ceil(K/32) payload beats, the last one with m_axis_tlast high.
m_axis_tuser is low on payload beats, and m_axis_tlast is low on the header.
The outputs hold while m_axis_tvalid is high and m_axis_tready is low
(standard AXI4-Stream rules). Packets leave in the order in which their
allocations enter Waiting (section 4.4).

The header beat is specified in the following table.

========== ============ ===========================================================
Bits       Field        Meaning
========== ============ ===========================================================
[4:0]      ALLOCATION   Descriptor index 0 to 23
[5]        CRC_OK       1 when the CRC-24A check passed and the block is not ABSENT
[6]        ABSENT       1 when the soft-magnitude sum of the block is below ABSENT_MIN
[10:7]     ITERATIONS   Turbo iterations run, 1 to 8
[19:11]    K            Block size in bits
[31:20]    SEQUENCE     Packet sequence number, counting from 0 after rst_n, modulo 4096
========== ============ ===========================================================

Payload beat b (b = 0 to ceil(K/32) - 1) carries decoded bits 32b to 32b+31,
bit 32b + m in m_axis_tdata[m]. Bits at or beyond K are zero. The decoded
bits are the code block c_0 to c_{K-1} of the transport block, that is the
transport-block bits followed by their 24 CRC bits.

3. Registers
============

3.1 Access rules
----------------

The register file is an AXI4-Lite slave on axil_clk with 32-bit data and a
12-bit byte address; bits [1:0] of the address are ignored. It handles one
write and one read at a time, independently:

* A write is accepted in the third cycle in which s_axil_awvalid and
  s_axil_wvalid are both high, because the valids are registered at the
  pins. While a write response is pending no write is accepted, and the
  earliest acceptance is then the second cycle after the response has been
  taken. s_axil_awready and s_axil_wready are both high in the cycle of
  acceptance. The response (s_axil_bvalid) follows in a later cycle and
  stays until s_axil_bready.
* A read is accepted in the same way, in the third cycle in which
  s_axil_arvalid is high, or while a read response is pending, in the
  second cycle after it has been taken (s_axil_arready high in that
  cycle). The data (s_axil_rvalid) follows in a later cycle and stays until
  s_axil_rready.
* Bytes whose s_axil_wstrb bit is low keep their value.
* Writes take effect in the order in which they are accepted, and every
  write sees the effect of every earlier write, in either clock domain.
* A read accepted in the same cycle as a write to the same register returns
  the value from before the write. A read accepted once the write's
  s_axil_bvalid is high returns the value after the write. A read accepted
  between the write's acceptance and its response may return either,
  because registers of the core (the DROP_COUNT and DONE clears, and
  DESC_STATUS after an activation or a cancel) change two axil_clk edges
  after the write's acceptance.
* Reads of unmapped addresses return zero. Writes to unmapped addresses
  and to read-only registers have no effect. Both answer OKAY.
* A write that breaks a descriptor rule (section 4) has no effect on any
  field and is answered SLVERR.

3.2 Register map
----------------

The global registers are listed in the following table.

======= =============== ====== ============ ====================================================
Offset  Name            Access Reset        Fields
======= =============== ====== ============ ====================================================
0x000   ID              RO     0x4E505232   Block identifier
0x004   CONTROL         RW     0x00000018   [3:0] ITER_LIMIT, [4] EARLY_STOP
0x008   LOOP_CONTROL    RW     0x00000253   [3:0] KP_SHIFT, [7:4] KI_SHIFT, [11:8] AVG_SHIFT,
                                            [21:12] reserved (reads zero, writes ignored)
0x00C   ABSENT_MIN      RW     0x00000100   [15:0] minimum soft-magnitude sum of a present block
0x010   STATUS          RO     0x00000000   [0] CORE_RESET, [1] DECODER_BUSY, [6:2] QUEUED
0x014   DROP_COUNT      RW     0x00000000   [15:0] dropped REs, saturating
0x018   BLOCK_COUNT     RO     0x00000000   [15:0] packets delivered, modulo 65536
0x01C   REGION_FREE     RO     0x00FFFFFF   [23:0] region-free bit of each allocation
0x020   DONE            W1C    0x00000000   [23:0] block delivered, per allocation
======= =============== ====== ============ ====================================================

Bits outside the listed fields read zero and ignore writes. ITER_LIMIT
sets the largest number of iterations. CONTROL reads back the value
written, and the decoder takes 0 as 1 and values above 8 as 8. With
EARLY_STOP = 1 a block ends after the first iteration whose CRC-24A check
passes. With EARLY_STOP = 0 every block runs ITER_LIMIT iterations.
KP_SHIFT, KI_SHIFT and AVG_SHIFT are the loop and averaging shifts of the
design plan, section 6. Any write to DROP_COUNT clears it, whatever its
byte strobes. In stepping B, LOOP_CONTROL[21:12] holds HOLD_THRESHOLD (RW,
reset 0, section 3.4). STATUS.CORE_RESET reads 1 while the core is held in
reset by rst_n; QUEUED counts blocks that wait for the decoder. The reset
values of STATUS, DROP_COUNT, BLOCK_COUNT, REGION_FREE and DONE are also
what they read while rst_n holds the core in reset. A block takes
ABSENT_MIN when its load starts, and ITER_LIMIT and EARLY_STOP when its
decoding starts, so a write to them while blocks wait applies to every
block whose load or decoding starts after the write's response.

Descriptor n (n = 0 to 23) occupies eight words at 0x100 + 0x20 n. Its
registers are listed in the following table; offsets are from the
descriptor's base.

====== ============ ====== ===== =========================================================================
Offset Name         Access Reset Fields
====== ============ ====== ===== =========================================================================
0x00   DESC_CTRL    RW     0     [0] VALID, [1] SCS, [3:2] CARRIER, [9:4] TONE, [13:10] INPUT_SHIFT, [15:14] RV
0x04   DESC_BLOCK   RW     0     [8:0] K, [17:9] F1, [26:18] F2
0x08   DESC_LENGTH  RW     0     [7:0] SLOTS, [9:8] SLOT_REPEAT, [17:10] REPETITIONS
0x0C   DESC_SCRAMB  RW     0     [30:0] C_INIT
0x10   DESC_DMRS    RW     0     [15:0] COVER
0x14   DESC_STATUS  RO     0x400 [9:0] CORRELATION, [10] REGION_FREE, [11] WAITING, [12] ACTIVE,
                                 [31:16] FREQUENCY (signed)
0x18   DESC_COUNT   RO     0     [15:0] SLOTS_RECEIVED, [31:16] STALE
0x1C   (reserved)   RO     0
====== ============ ====== ===== =========================================================================

Field meanings:

* VALID reads 1 while the allocation is active (receiving REs). Writing 1
  activates the descriptor, writing 0 to an active one cancels it
  (section 4). DESC_CTRL reads its other fields as written.
* SCS selects the subcarrier spacing: 0 for 15 kHz, 1 for 3.75 kHz.
* CARRIER and TONE give the (re_carrier, re_tone) that the allocation
  takes.
* INPUT_SHIFT is the right shift S applied to each soft bit before the
  6-bit saturation (design plan, section 6.5).
* RV is the redundancy version of the rate matching (design plan,
  section 7.1).
* K is the code-block size in bits: a multiple of 8 from 40 to 448.
  F1 and F2 are the QPP interleaver coefficients of that K, as given in
  3GPP TS 36.212, section 5.1.3.2.3, Table 5.1.3-3.
* SLOTS is the number of slots N_slots of one codeword transmission; the
  codeword has E = 6 N_slots bits, at most 1440. SLOT_REPEAT gives
  L = 2^SLOT_REPEAT identical copies of each slot in a row (values 0 to 2).
  REPETITIONS + 1 is the number M of codeword repetitions. The allocation
  receives N_slots x L x M slots in all.
* C_INIT initializes the scrambling sequence (design plan, section 6.4).
* COVER holds the DMRS cover sign bits w(0) to w(15) (design plan,
  section 6.1).
* CORRELATION is the antenna-summed DMRS correlation magnitude of the
  latest slot (design plan, section 6.3). FREQUENCY is the loop's frequency
  word F after the latest slot. Both read zero until the second DMRS.
* REGION_FREE, WAITING and ACTIVE give the allocation state of section 4.
* SLOTS_RECEIVED counts the DMRS REs that the channel estimator has taken
  since activation. The estimator takes a DMRS after the allocation's
  earlier data REs and after its region's zeroing, so the count can lag
  the REs taken at the ingress. STALE counts data REs not combined because
  their slot number did not match (section 2.3). CORRELATION, FREQUENCY,
  SLOTS_RECEIVED and STALE are cleared on activation and hold their values
  after the allocation completes.

3.3 Conflicting requests
------------------------

Where requests meet on one register or resource, the outcome is as follows.

* DROP_COUNT: a write and a drop in the same clk cycle leave the count at 1.
* DONE: a delivery and a write of 1 to the same bit in the same cycle
  leave the bit set.
* Two active descriptors with the same CARRIER and TONE: the lower index
  takes every RE until it has taken its last one, and the higher index
  takes the REs that follow.
* A cancel and the last RE of the same allocation in the same cycle: the
  cancel wins and no block is produced.
* Several allocations that complete together enter the decoder queue in
  index order, lowest first.

3.4 Stepping B
--------------

Stepping B differs from the base at the registers in one field and in the
arithmetic of two steps, and is the same at the ports.

======================== =========== ====== ===== ===============================================
Register                 Bits        Access Reset Meaning
======================== =========== ====== ===== ===============================================
LOOP_CONTROL             [21:12]     RW     0     HOLD_THRESHOLD: the frequency-loop integrator
                                                  of an allocation holds for a slot whose
                                                  CORRELATION is below this value
======================== =========== ====== ===== ===============================================

* A slot whose CORRELATION is below HOLD_THRESHOLD leaves the allocation's
  frequency word F unchanged. Its phase still advances by 7 F plus the
  proportional term, and DESC_STATUS.CORRELATION is updated. A CORRELATION
  equal to the threshold does not hold, so the reset value 0 never holds
  (design plan, section 12.2).
* A write to HOLD_THRESHOLD applies to every slot whose loop update comes
  after the write's response. A slot whose update falls between the data
  beat and the response may use either value.
* The decoder scales each extrinsic by 11/16 with rounding to nearest in
  place of 3/4 with truncation (design plan, section 12.1). Decoded blocks
  of weak transmissions can therefore differ between the steppings.

4. Allocation states
====================

4.1 States
----------

Each allocation is in one of four states, as the following table shows.

=========== ====== ======= =========== ============================================================
State       ACTIVE WAITING REGION_FREE Meaning
=========== ====== ======= =========== ============================================================
Idle        0      0       1           Fields may be written
Active      1      0       0           Receiving REs
Waiting     0      1       0           All REs combined; the block waits for the decoder's load
Draining    0      0       0           Cancelled; the combiner is discarding its queued work
=========== ====== ======= =========== ============================================================

An allocation moves from Waiting to Idle once the decoder's load has read
its combine region; its block is then decoded and delivered from the
decoder's own memory. Draining ends once no work of the allocation is
left. Without zeroing queued for its region, an allocation drains within
about 200 clk cycles of the cancel's response. If its region's zeroing
(section 4.3) has not yet run, it drains once that zeroing is done, which
can wait behind the zeroing of 23 other regions.

4.2 Descriptor rules
--------------------

A write to any word of descriptor n is refused with SLVERR unless the
allocation is Idle, with two exceptions:

* A write to DESC_CTRL with VALID = 0 while the allocation is Active
  cancels it (section 4.4). Its other DESC_CTRL fields are not changed.
* Read-only words are never refused.

A write to DESC_CTRL with VALID = 1 while the allocation is Idle activates
it; the other DESC_CTRL fields of that write take effect at the same time.
Such a write is also refused with SLVERR while rst_n holds the core in
reset. Fields are therefore written while the descriptor is inactive, and
a single write of its VALID bit starts the allocation, so the core never
reads a half-written descriptor.

4.3 Activation
--------------

On activation the core zeroes the allocation's combine region (144 words)
before it combines any of its REs, so positions that are never sent read
zero, and its context words are written in full at its first DMRS before
any of them is read. Regions are zeroed one at a time, in turn from the
allocation after the last one zeroed, so an activation waits behind at
most the 23 others. A region is zeroed one word per cycle in the cycles
that the combiner's own bank accesses and the decoder's load leave free,
and takes 145 cycles when the banks are otherwise idle, so 24 activations
together take 3,480 cycles. REs taken meanwhile are held and combined
afterwards.

4.4 Completion and cancel
-------------------------

When the last data RE of the allocation's N_slots x L x M slots has been
combined, the allocation moves to Waiting and its block enters the decoder
queue. When a cancel is written, the allocation moves to Draining: REs for
it are dropped, its queued combine work is discarded, no block is
produced, and it then becomes Idle. Whether the REs taken just before the
cancel acts are counted in DROP_COUNT is not specified.

4.5 Worst-case wait for a free region
-------------------------------------

A region is freed when the decoder's load has read it. When all 24
allocations complete in one subframe, the last region is freed after the
23 blocks ahead of it have been decoded. At SISO_COUNT = 4 this is at most
23 x 3,000 + 1,000 = 70,000 clk cycles (0.56 ms), at SISO_COUNT = 2 at
most 23 x 5,500 + 1,000 = 127,500 cycles (1.02 ms), and at SISO_COUNT = 1
at most 23 x 10,500 + 1,000 = 242,500 cycles (1.94 ms). Back-pressure on
the stream port adds to the wait, since a block that cannot be delivered
holds the decoder. Up to three blocks leave Waiting while the stream is
stalled: the block held for the stream, one in the decoder and one
loaded.

5. Resets
=========

5.1 Core reset (rst_n)
----------------------

rst_n is synchronized to clk, both on assertion and on release; the core is
in reset from the second clk edge after rst_n falls until the second clk
edge after it rises. While the core is in reset

* re_ready and m_axis_tvalid are low, so no RE and no beat is transferred,
* every allocation is Idle: VALID, WAITING and the decoder queue are
  cleared, REGION_FREE reads all ones, and activation writes get SLVERR,
* STATUS, DROP_COUNT, BLOCK_COUNT and DONE read their reset values, and
  STATUS.CORE_RESET reads 1,
* the AXI4-Lite port keeps working, and the descriptor fields other than
  VALID keep their values.

A packet that was being sent is abandoned; the first beat after the reset
is a header. rst_n must stay low for at least 16 clk cycles (128 ns),
which covers the two synchronizer stages, two axil_clk cycles for the
register file to see the core reset, and the pipelines that clear on it.

5.2 Register reset (axil_rst_n)
-------------------------------

axil_rst_n is synchronized to axil_clk in the same way. While it is in
effect

* s_axil_awready, s_axil_wready and s_axil_arready are low, and
  s_axil_bvalid and s_axil_rvalid are low,
* every register and descriptor field holds its reset value, except the
  counters and status that live in the core (DROP_COUNT, BLOCK_COUNT,
  DONE, STATUS and each descriptor's DESC_STATUS and DESC_COUNT), which
  keep their values,
* the core treats every allocation as cancelled: Active allocations go to
  Draining, blocks that wait in the decoder queue are dropped and their
  regions freed, and a load in progress is abandoned. A block that is
  already being decoded, or that has been loaded and waits for the
  decoder, is finished and delivered.

REs for unknown allocations are taken and dropped as usual during this
reset. axil_rst_n must stay low for at least 8 axil_clk cycles (128 ns).

5.3 Both resets
---------------

Both resets may be asserted together or in any overlap. Each must meet its
own minimum length. The first AXI4-Lite access may be made in the first
axil_clk cycle after the register reset ends, and the first RE in the first
clk cycle after the core reset ends.
