=========================
npusch_rx design review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case, and the plan was
corrected before the RTL was written. The table gives the case, its
severity, the fix and the test or run that covers it.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
R1   K = 448, P = 4: parity 2 of step k sat in    serious  Word i holds sys, p1 and ext of i and p2 of the  Assertions in turbo_crossbar (one read and one
     word k, so each bank took two reads and one           step k with pi(k) = i; the load places p2 with   write per bank per cycle), every bench run;
     write per cycle and a block grew to 3,300             its own QPP generator; port A reads, port B      FIGURE drain_cycles of the workload run
     cycles                                                writes
R2   24 blocks end in one subframe and the same   serious  Region-free bit per allocation, SLVERR on a      tb run test=reuse (24 blocks, re-arm as each
     descriptors are re-armed; new soft bits add           write to an active or waiting descriptor, one    region frees, 0.2 ms of stream back-pressure,
     onto regions still waiting for the decoder;           write of VALID activates, worst-case wait        48 blocks against the model)
     a live descriptor could be read half-written          stated (interface 4.5)
R3   100 Hz offset at 15 kHz: the detector read   serious  Each DMRS estimate is derotated by the NCO phase tb run test=offsets (0, +100, -100, +500 Hz
     raw estimates, the loop never settled, and            before the detector and the average; data        at 15 kHz, +100 Hz at 3.75 kHz, 64 slots);
     the average lost 12.6 dB                              symbols are derotated by the same NCO            tests/model/test_model.py (loop settling)
R4   One-cycle events between clk and axil_clk    serious  Phase flag; axil_clk strobes act only in the     tb run test=phases; tests/unit/register_file
     lost or doubled (a 16 ns strobe seen on two           phase cycle; counters and done bits live in
     clk edges)                                            the clk domain and are read as levels
R5   Saturated all-zero stretch: two candidates   serious  11-bit modulo metrics, bound derived in plan     tests/unit/siso (64 steps at every input's
     differ by 512, a 10-bit modulo compare picks          section 7.4                                      extremes against unbounded metrics); tb run
     the wrong one, a clean block fails                                                                     test=saturated; tests/model/test_model.py
R6   Unknown SRAM content after power-up, a lone  serious  Region zeroed at activation; context words       Four-state run of the smoke case (make xcheck);
     rst_n or axil_rst_n reaches the decoder and           written in full at the first DMRS before any is  tb runs test=smoke and test=resets
     makes the CRC flag and m_axis outputs                 read
     unknown
R7   axil_rst_n falls 5 ns after a clk edge;      serious  Both edges of each reset pass its synchronizer;  tb run test=resets (offsets across the 16 ns
     descriptors clear in mid-cycle and the slot           internal resets are timed; minimum lengths       period, both resets together); recovery and
     buffer's enable and address disagree                  cover two cycles of the slower clock             removal in the sign-off slack of run R006
                                                                                                            (worst +0.765 ns recovery at the slow corner,
                                                                                                            +0.257 ns removal at the fast corner)
R8   Four 784 um macros in one north row need     serious  Rows of at most three along an edge, the rest    Floorplan stage and scripts/check_floorplan.py
     3,258 um, wider than the core                         as back-to-back pairs; positions derived by      (macro positions, halos, orientations)
                                                           query, script fails on a macro outside the core
R9   A 0.4 ns early macro tap and 0.1 ns of OCV   serious  Skew split written into the clock plan (0.15 ns  make check_clock_tree at both corners on the
     left 0.1 ns of skew for the tree; macro               macro offset, 0.25 ns leaf spread, 0.2 ns OCV,   routed design; setup and hold at the macro
     inputs need 0.99 ns of hold                           derived from R004 and R007), delay cells on      pins in the sign-off slack of run R006 (worst
                                                           about 1,900 macro input pins                     hold +0.098 ns at A_DIN, fast corner; worst
                                                                                                            setup +0.178 ns from A_DOUT, slow corner)
R10  Scan flops replace plain ones after the      minor    Utilization counts every flop at its scan        scripts/check_floorplan.py at the floorplan
     floorplan and add 4 points of utilization             flop's area                                      and after placement
==== ============================================ ======== ================================================ =============================================

2. Cases from a second reading
==============================

A second reading of the plan against the requirements found four more
cases. Each was settled in the specification before the RTL was written.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
S1   A UE misses its grant, its zeroed region     serious  The load sums the soft magnitudes; a block       tb run test=absent; tests/model/test_model.py
     stays zero, the decisions are all zero and            below ABSENT_MIN is reported ABSENT with
     CRC-24A passes on all zeros                           CRC_OK = 0 (plan 7.2)
S2   128 repetitions of a weak UE: a truncating   serious  Input shift rounds half away from zero before    tb run test=weak128; tests/model/test_model.py
     input shift adds -0.5 LSB per repetition and          the 6-bit saturation (plan 6.5)
     both bit values clip at -32
S3   3.75 kHz, 200 Hz offset: data symbols        serious  phi(l) = theta + F (l - l_dmrs), with the base   tb run test=nco375; tests/model/test_model.py
     derotated by one stored phase are 144 or 79           phase and F kept with the slot's parameters
     degrees off                                           until its data is combined (plan 6.3)
S4   A lone rst_n leaves descriptors valid but    serious  A core reset makes every allocation Idle,        tb run test=resets
     the core's state cleared; every later write           activation is refused while the core is in
     to them gets SLVERR                                   reset, and writing VALID = 0 cancels an active
                                                           allocation (interface 4)
==== ============================================ ======== ================================================ =============================================

3. Late changes
===============

The late-change section of the plan was read against the requirements and
the rest of the plan before the change scripts were applied. The cases found
are listed in the following table, each with its fix.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
L1   Four SISOs of 100 to 150 new cells each      serious  The design has one SISO (SISO_COUNT = 1, R001),  Frozen figures of the ECO 1 sign-off
     exceed the 300 instances                              stated in plan 12.1; at four, only the tail      (cells_added + cells_resized goal)
                                                           behind three_e would be replaced
L2   The cone of extrinsic_scale could be         minor    Synthesis keeps the module's border; the stage   ECO 1 stage (stops on no cone)
     flattened away and not be found                       stops when it finds no cone
L3   Threshold 1023 at slot 0 of a re-activated   serious  Hold qualified by s > 0 (plan 12.2)              tb run of a re-activated descriptor under a
     descriptor selects a stale F                                                                           high threshold (stepping B)
L4   Ten more sinks on one clock leaf break the   serious  New flops go on leaf nets of the LOOP_CONTROL    Sign-off electrical and clocks on the ECO 2
     fanout limit of 8                                     gate that have room                              database
L5   "After BVALID" is judged against an          moderate Outcome defined at the ports: before the first   tb run of a mid-allocation write
     internal cycle                                        DMRS RE, or after CORRELATION is shown
L6   Plan 2.1 allows global fields to change      moderate Row for HOLD_THRESHOLD, and the rule for the     Plan 2.1 and 12.2
     only while allocations are Idle                       other LOOP_CONTROL fields on such a write
L7   Byte-lane writes of the threshold are not    moderate Lane 1 writes bits [15:8], lane 2 bits [21:16]   tb run of the field's read-back with byte
     specified                                                                                              strobes
L8   A multiplexer behind the theta adder would   moderate The multiplexer sits ahead of the register       Equivalence of the ECO 2 netlist with the
     leave 7 F on the unheld sum                           that takes F', which feeds theta, context,       changed RTL; theta itself is not seen at the
                                                           combiner and status                              ports (listed as a weakness)
L9   Equality and weak-allocation tests pass      moderate Judging slots with sra(e, KI_SHIFT) not zero;    tb runs of the hold (stepping B)
     with <= or a wrong reset                              threshold CORRELATION + 1; each reset alone
L10  Stepping B stacks the shipping change on     moderate None: the plan keeps the order of the            The ECO 2 stage finds its objects by query
     the one awaiting approval                             steppings; the hold stage would also apply to    and serves either start database
                                                           the base database
L11  Frozen comparison and start database of      moderate Each stepping's configuration, start database    Sign-off frozen check of each ECO
     each ECO not stated                                   and kept items stated in plan 12
L12  CORRELATION at slot 0 unstated in 12.2       minor    Both fields read zero until the second DMRS      Existing tb runs
==== ============================================ ======== ================================================ =============================================

4. Low-power revision
=====================

The power section of the plan (10.2 and 10.3) was read against the
requirements, the rest of the plan and the interface specification before
the gates of release 1.1 were built. The cases found are listed in the
following table, each with its fix.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
P1   The idle limit was taken from the projected  serious  Full load is the load window of the workload     Own idle-power check on the 1.1 routed
     workload average, and no idle estimate was            test, standard cells only, as the check          database of each stepping
     given for 1.1                                         measures it; the idle estimate counts the free
                                                           tree's leaves (plan 10.3)
P2   The count of free leaves did not add up      minor    Leaves counted by query on the 1.1 synthesis:    Own clock-gating check (leaves of the
                                                           21 gates and 137 flops stay on free trees        free trees)
P3   Savings rows miscomputed, and beta_store     minor    Table recomputed; beta_store holds 2 x 14        Instance power table of the 1.1 sign-off
     holds 28 windows, not 8                               windows of 88 bits (plan 10.2)                   run, by store
P4   A gate for 77 flops needs buffers below it   moderate The tree builder buffers below each gate         Own clock-tree check (insertion, skew and
     under the fanout limit of 8, which deepens            within the fanout limit; insertion and the       each share at the slow corner)
     the tree                                              skew shares are measured again on 1.1;
                                                           after routing, the ECO stage trims the early
                                                           leaves (plan 10.1, R015)
P5   A store that keeps its enable under its      moderate Stores under an entry gate have no enable of     Synthesis report of inferred gates
     entry gate gets a second gate in series               their own; synthesis infers no gate below an
                                                           instantiated one
P6   Useful skew of the tree builder could        moderate Skew bound of 0.3 ns at the tree builder, as     Own clock-tree check and the sign-off
     exceed what the skew shares leave                     in 1.0; enables are met in logic                 clock check
P7   AXI4-Lite handshake registers behind the     serious  The root gate is opened by the port valids       Register-file unit bench (first access after
     register-file gate would miss a request               themselves, ahead of their registers             reset, withdrawn requests); tb run registers
     while it is closed
P8   A core-reset sampler behind the gate goes    serious  The sampler, the phase flag and the              tb run resets; register-file unit bench
     stale while the bus is idle                           synchronizers stay on the free clocks
P9   A strobe to clk set as the response ends     moderate Each strobe rises with bvalid, which holds       Assertion in the register file; tb run
     would never be cleared                                the gate open; an assertion checks it            registers
P10  An unreset read flag behind the wrapper's    moderate The read flag stays on the free clock as in      Own four-state run on the netlist
     gate stays unknown after reset                        1.0, and the gate opens only for read data
P11  Enables that leave out the activation        moderate Each gate's enable is the store's whole write    Store benches against 1.0 (tests/unit/stores_*);
     clear would keep old counts                           condition, clears included                       tb run reuse
P12  The second late change needs room for ten    serious  The register file's flops sit under its root     ECO 2 stage and sign-off fanout on its
     flops on an existing gate's leaves                    gate's tree in 1.1; the stage joins its flops    database
                                                           to leaves with room, found by query
P13  Flops that the late change names itself      minor    The stage names its flops as synthesis of the    Equivalence of the ECO 2 netlist with its
     stay unpaired in equivalence                          changed RTL does                                 RTL
==== ============================================ ======== ================================================ =============================================

5. Close to the limit

=====================

The first late change costs about 50 to 70 cells in each SISO, because the
kit has no full-adder cell, which is 200 to 280 of the 300 instances
allowed. The base scaler forms three_e as a named intermediate, and a trial
synthesis of the changed scaler counts its cells before RTL freeze.

5. Area-recovery revision
=========================

The area and floorplan sections of the plan (9.1 to 9.5) and the RTL
change of release 1.2 were read against the interface specification and
the rest of the plan, with the RTL and the layout scripts at hand, before
the 1.2 outline was frozen. The cases found are listed in the following
table, each with its fix.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
A1   The outline was derived anew by every        serious  The core is frozen at 2972.64 x 2286.90 um       Own floorplan check (utilization and aspect);
     floorplan run, so a larger netlist would              (6,193 sites by 605 rows) in the settings,       sign-off goals (die_area_um2) on each stepping
     move every macro and could break the die              with the plan's figures in 9.2
     goal
A2   No proof holds 1.2 to 1.1, although about    serious  The store benches hold every changed unit to     Store benches (tests/unit/stores_*); a proof
     13,900 flops now rest on their gates                  1.1 cycle by cycle; a proof of the 1.1 netlist   of the two netlists (run R017)
                                                           against the 1.2 netlist, registers paired by
                                                           name and gates taken as enables, was run
A3   The placed-cell forecast did not add up      moderate Replaced by the counts of the routed 1.2 base    Layout run R017
     and differed from layout                              by kind (plan 9.1)
A4   The clock tree on the smaller die was not    moderate Each nested gate is placed at the centroid of    Own clock-tree check at both corners
     described, and the nested gates were moved            its sinks before the tree is built (plan 10.1);  (insertion, skew and each share)
     without a written reason                              insertion 3.120 to 2.533 ns, OCV share 0.235
                                                           to 0.188 ns (R017)
A5   Verification text named 1.0 for the store    moderate Section 13 names 1.1 (dc11487) and lists the     Unit benches on mutated copies; sign-off
     benches, and two new survivors of the                 1.2 survivors; unit-bench cases for mutants 29   mutants
     mutant draw were not listed                           and 97
A6   The area figures disagreed between the       moderate One set of figures from scripts/cell_kinds.py    Own script on both netlists (R017)
     text, the commit and the unit table, and              on the 1.1 synthesis of dc11487; the 139 gates
     the 139 inferred wrapper gates were not               inferred under the wrappers' gates at 1.1 are
     explained                                             named, and gone at 1.2
A7   The choice of arrangement rested on runs     moderate The trials, their reports and figures are        Run record R017
     with no record                                        recorded
A8   The channel table left out the slot          moderate The slot buffer's 206 nets counted in the north  Global-route congestion around each band
     buffer's edge, the strap vias, and mixed              band; BIST and tied pins counted apart; the      (R017)
     supply pins into the pin counts                       strap vias named as not subtracted
A9   The SRAM wrapper gate's enable was stated    minor    Plan 10.3 states the enable (read_issued, the    Own four-state run; store bench of the SRAM
     wrongly, and its flag has no reset                    flag of a read issued in the cycle before) and   wrappers
                                                           its missing reset
A10  The plan named a power ring that the grid    minor    The sentence is removed                          Sign-off ir on the 1.2 layout
     does not draw
A11  Stale figures of the 1.1 die stood in        minor    Section 8 gives both dice                        Reading of plan section 8
     section 8
==== ============================================ ======== ================================================ =============================================

6. Power-recovery revision
==========================

The power, clock, spare-cell and area sections of the plan (10.4, 10.1, 9.6
and 9.2) and the SISO change of release 1.3 were read against the
requirements and the rest of the plan before the 1.3 outline was frozen.
The cases found are listed in the following table, each with its fix.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
B1   A balance that only adds delay keeps the     serious  The OCV share is read on the routed 1.3 base,    Own clock-tree check on the 1.3 base, run
     latest register, and with the SISO entry              where the top-down touch-up leaves it at         R020
     branches as late as in the 1.2 group trial            0.176 ns. A split of the store gates by their
     (2.67 ns) the OCV share comes to 0.22 ns,             sinks brought it to 0.181 ns with the latest
     over 0.2 ns                                           register out of the SISO, but drew 2.8 mW more
                                                           and left the layout's registers unpaired in
                                                           the equivalence proof, so it was not kept
B2   One buffer of the balance (0.12 to 0.15 ns)  moderate The balance tries a buffer only where the        Own clock-tree check, before and after the
     is larger than its 0.10 ns window, so a               branch has 0.15 ns of room below the latest      touch-up (make check_clock_tree_routed,
     branch at 0.12 ns below the latest would              register and takes it back where the latest      make check_clock_tree), run R020
     pass it                                               would move; the routed aim is 0.20 ns
B3   The estimate's residual was quoted with      moderate The plan gives the routed spread of each step;   check_clock_tree_routed on the 1.2 and 1.3
     each unit's mean taken out, which hides the           the balance on the estimate is dropped, since    layouts, run R020
     per-unit offsets that routing adds                    routing moved each branch again (0.358 ns)
B4   A spare flop joined to a full clock leaf,    moderate A metal-only change takes a leaf, scan_en or     Plan 9.6; own spare check (make
     scan_en net or reset net would give it a              reset net with room within reach, or splits a    check_spares)
     ninth load                                            full one with the cluster's spare buffer
B5   Between combine banks 5 and 6 a point lies   minor    The rule is measured along x and y, as the       Own spare check on the final database
     256 um from the nearest cluster, and 12               wires of a change run, and stated as 350 um,     (make check_spares, worst 329 um); it fails
     rows of 189 um cover 2,268 of the 2,299 um            since the nearest row there is 232 um away;      on a copy without a column's NAND2
     core height                                           the grid's rows are spread over the whole core
B6   The spare flops are on no chain and behind   minor    The scan and gating checks leave out the         Own floorplan and gating checks (make
     no gate, against the chain and gating                 spare cells by name                              check_floorplan, clock_gating)
     counts
B7   The AND count (1,440), the cell growth       minor    One set of figures from scripts/cell_kinds.py    Plan 10.4
     (1,410) and the area (9,309 um2) did not              on both netlists, by unit and kind
     agree
B8   The idle share was given as 7%, but the      minor    The idle share is estimated at 8.5% (1.68 of     Own idle-power check on the 1.3 base
     saving falls in the load window                       19.7 mW)
==== ============================================ ======== ================================================ =============================================

7. Metal-only revision
======================

The spare-cell, outline and late-change sections of the plan (9.6, 9.2 and
12.3) were read against the requirements before the 1.4 base was signed
off. The cases found are listed in the following table, each with its fix.

==== ============================================ ======== ================================================ =============================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =============================================
C1   Six threshold flops hung on a spare buffer   serious  The loop field's twelve flops are clocked in     Sign-off's frozen clock_tree on
     that copied a full leaf buffer: a new leaf,           the base: once the tree is built each joins a    npusch_rx-metal with no exception; own
     where the requirements ask for existing               leaf of the register file's root gate, or a      clock-tree check on the base and the metal
     clock-gate leaves, and new load on the                leaf buffer copied in the base, and the change   revision
     leaf's parent net                                     takes ten of them without touching the tree
C2   The 1.4 outline is derived again after the   serious  None: release 1.4 asks for the outline to be     Sign-off's die-area goal on every revision;
     RTL freeze, although the 1.3 core would               derived again at 56% with the spares counted.    own floorplan check
     hold the new spares at 56.18%                         The die of 7,024,558 um2 stays inside the
                                                           7.05 mm2 goal
C3   Keeping the last spare of each kind in a     moderate A grid cluster gives up its last spare of a      Own spare check on the metal layout (make
     grid cluster bars every buffer, multiplexer,          kind while the clusters beside it in its row     check_spares), reach of every kind within
     AOI, XOR and flop of the grid                         and column keep one                              350 um after the change
C4   Both changes are made in one stage and       moderate None for the stage: release 1.4 asks for one     Sign-off's equiv on npusch_rx-eco1 and on
     proved only against the RTL of both, so no            metal-only stage. The first change alone is      npusch_rx-metal
     database proves the first change alone                proved on npusch_rx-eco1, and stepping B
                                                           ships from npusch_rx-metal
C5   Fill under new wires would have to change,   moderate The base has no metal fill, and filler cells     make compare_masks, by layer and datatype;
     against "fill stays as in the base"                   carry only the Metal1 rails; the mask script     router DRC on the metal revision; the kit's
                                                           compares by layer and datatype                   decks on its GDS
C6   The threshold crossing from axil_clk to      moderate The stage reports hold through each cone on      ECO stage report (make metal); sign-off's
     the compare in clk has no hold figure                 the extraction (+0.244 ns at the threshold       hold at the fast corner on npusch_rx-metal
                                                           cone, +0.308 ns at the hold cone on 1.5)
C7   Wired spare flops drop out of the scan and   moderate The scan, scan-enable and gating checks leave    Own floorplan and gating checks on the metal
     gating checks, which leave spares out by              out only spare flops whose D pin is still on a   revision (make revision_floorplan,
     name                                                  tie net                                          clock_gating), chain 15 at 1,398 flops on 1.5
C8   A split that moves only new loads off a      minor    The split takes at least one load more than its  Plan 9.6; the stage's fanout check on every
     full net of eight leaves nine, since the              buffer adds, old loads nearest to the new ones   changed net (ECO stage limits report)
     buffer's input takes a slot                           after the new
C9   Die area, gates per field cluster, ties      minor    Corrected in plan 9.2, 9.6 and 12.3              Own spare check, which counts every field
     per field and the scaler's bound cells did                                                             cluster by kind
     not add up
==== ============================================ ======== ================================================ =============================================
