// ============================================================================
// ingress.sv : RE handshake, allocation lookup and slot-buffer scheduling
// ============================================================================
module ingress (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               phase,

  input  logic               re_valid,
  output logic               re_ready,
  input  logic [47:0]        re_data_i,
  input  logic [47:0]        re_data_q,
  input  logic [1:0]         re_carrier,
  input  logic [5:0]         re_tone,
  input  logic [7:0]         re_symbol,

  input  logic [23:0]        desc_scs,
  input  logic [23:0][1:0]   desc_carrier,
  input  logic [23:0][5:0]   desc_tone,
  input  logic [23:0][7:0]   desc_slots,
  input  logic [23:0][1:0]   desc_slot_repeat,
  input  logic [23:0]        alloc_active,
  input  logic [23:0]        final_repetition,
  input  logic [23:0]        activate_pulse,
  input  logic               drop_clear_strobe,
  output logic [15:0]        drop_count,
  output logic [23:0][15:0]  desc_slots_received,
  output logic               repetition_start,
  output logic [4:0]         repetition_allocation,

  output logic               slot_enable,
  output logic               slot_write,
  output logic [8:0]         slot_address,
  output logic [63:0]        slot_write_data,

  input  logic               dmrs_ready,
  output logic               dmrs_start,
  output logic [4:0]         dmrs_allocation,
  output logic               dmrs_first,
  output logic [3:0]         dmrs_cover_index,
  output logic               dmrs_restart,
  input  logic               dmrs_done,
  input  logic [4:0]         dmrs_done_allocation,

  input  logic [23:0]        region_ready,
  output logic               job_start,
  output logic [4:0]         job_allocation,
  output logic [2:0]         job_symbol,
  output logic               job_absent,

  output logic [23:0]        ingress_busy
);

  localparam logic [8:0] DMRS_BASE = 9'd288;

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_LOOKUP,
    HOLD_DECIDE,
    HOLD_WRITE
  } hold_state_t;

  typedef enum logic [1:0] {
    PAIR_WRITE,
    PAIR_DMRS,
    PAIR_JOB
  } pair_kind_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // The handshake registers sit on the free clock next to the pins. re_valid
  // is only seen one cycle late, so re_ready is dropped after every high cycle
  // and the three low cycles after a transfer are counted from the registered
  // copy. re_ready toggles while the block is idle, so it stays ungated.
  logic        port_valid;
  logic        ready_sampled;
  logic        cooldown;
  logic        transfer;
  logic        accept_ok;
  logic [47:0] port_data_i;
  logic [47:0] port_data_q;
  logic [1:0]  port_carrier;
  logic [5:0]  port_tone;
  logic [7:0]  port_symbol;

  assign transfer = port_valid & ready_sampled;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid    <= 1'b0;
      ready_sampled <= 1'b0;
      re_ready      <= 1'b0;
      cooldown      <= 1'b0;
    end else begin
      port_valid    <= re_valid;
      ready_sampled <= re_ready;
      if (re_ready) begin
        re_ready <= 1'b0;
      end else if (transfer) begin
        re_ready <= 1'b0;
        cooldown <= 1'b1;
      end else if (cooldown) begin
        re_ready <= 1'b0;
        cooldown <= 1'b0;
      end else begin
        re_ready <= accept_ok;
      end
    end
  end

  // The RE registers load only when re_valid meets re_ready, the one cycle
  // that leads to a transfer. They are read in the transfer alone, so their
  // content in other cycles does not matter. The gate is fed from clk, not the
  // unit gate, because an RE may arrive while the unit is idle.
  logic port_load;
  logic port_clk;

  assign port_load = re_valid & re_ready;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_i  <= re_data_i;
    port_data_q  <= re_data_q;
    port_carrier <= re_carrier;
    port_tone    <= re_tone;
    port_symbol  <= re_symbol;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  hold_state_t        hold_state;
  logic               pair_second;
  logic [1:0]         job_spacing;
  logic [23:0][5:0]   written;
  logic [23:0][5:0]   queued;
  logic [23:0]        dmrs_stored;
  logic [23:0]        dmrs_in_flight;
  logic [23:0]        slot_last;
  logic [23:0]        last_taken;
  logic               dmrs_candidate_valid;
  logic               job_candidate_valid;
  logic               drop_clear;
  logic               has_work;
  logic               gated_clk;

  assign drop_clear = drop_clear_strobe & phase;

  assign has_work = transfer
                  | (hold_state != HOLD_EMPTY)
                  | pair_second
                  | (job_spacing != 2'd0)
                  | (|written)
                  | (|queued)
                  | (|dmrs_stored)
                  | (|dmrs_in_flight)
                  | dmrs_candidate_valid
                  | job_candidate_valid
                  | dmrs_done
                  | (|activate_pulse)
                  | drop_clear;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Hold stage and lookup
  // --------------------------------------------------------------------------
  logic [47:0] hold_data_i;
  logic [47:0] hold_data_q;
  logic [1:0]  hold_carrier;
  logic [5:0]  hold_tone;
  logic [7:0]  hold_symbol;
  logic [23:0] match;
  logic        lookup_hit;
  logic [4:0]  lookup_index;
  logic        look_hit;
  logic [4:0]  look_index;

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      hold_data_i  <= port_data_i;
      hold_data_q  <= port_data_q;
      hold_carrier <= port_carrier;
      hold_tone    <= port_tone;
      hold_symbol  <= port_symbol;
    end
  end

  // An allocation that has taken its last RE no longer matches, so the REs
  // that follow on its tone go to the next allocation or are dropped.
  always_comb begin
    for (int n = 0; n < 24; n++) begin
      match[n] = alloc_active[n] & ~last_taken[n]
               & (desc_carrier[n] == hold_carrier) & (desc_tone[n] == hold_tone);
    end
  end

  // Lowest index wins
  always_comb begin
    lookup_hit   = 1'b0;
    lookup_index = 5'd0;
    for (int n = 23; n >= 0; n--) begin
      if (match[n]) begin
        lookup_hit   = 1'b1;
        lookup_index = 5'(n);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_state == HOLD_LOOKUP) begin
      look_hit   <= lookup_hit & (hold_symbol[2:0] != 3'd7);
      look_index <= lookup_index;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic [2:0]  symbol;
  logic [2:0]  dmrs_symbol;
  logic        is_dmrs;
  logic        before_dmrs;
  logic [2:0]  data_index;
  logic        deciding;
  logic        drop_now;
  logic        dmrs_pending;
  logic        stall;
  logic        proceed;
  logic        write_start;
  logic [8:0]  write_address;

  logic [23:0]        slot_ready;

  assign symbol      = hold_symbol[2:0];
  assign dmrs_symbol = desc_scs[look_index] ? 3'd4 : 3'd3;
  assign is_dmrs     = (symbol == dmrs_symbol);
  assign before_dmrs = (symbol < dmrs_symbol);
  assign data_index  = before_dmrs ? symbol : symbol - 3'd1;

  assign deciding = (hold_state == HOLD_DECIDE);
  assign drop_now = deciding & ~(look_hit & alloc_active[look_index]);
  // A symbol before the DMRS also waits while the previous slot's DMRS is
  // pending, because that DMRS still has to queue the entry it would overwrite.
  assign dmrs_pending = dmrs_stored[look_index] | dmrs_in_flight[look_index];
  assign stall        = is_dmrs ? dmrs_pending
                                : queued[look_index][data_index] | (before_dmrs & dmrs_pending);
  assign proceed  = deciding & ~drop_now & ~stall;

  // Slot-buffer words 12n + 2q for data, 288 + 2n for the DMRS
  assign write_address = is_dmrs ? DMRS_BASE + {3'd0, look_index, 1'b0}
                                 : 9'd12 * 9'(look_index) + {5'd0, data_index, 1'b0};

  // The next RE lands in the hold stage two edges after re_ready rises, and
  // a write that proceeds now leaves it by then even if an open read pair
  // delays it by one cycle.
  assign accept_ok = (hold_state == HOLD_EMPTY) | (hold_state == HOLD_WRITE) | drop_now | proceed;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_state <= HOLD_EMPTY;
    end else begin
      case (hold_state)
        HOLD_LOOKUP : begin
          hold_state <= HOLD_DECIDE;
        end
        HOLD_DECIDE : begin
          if (drop_now) begin
            hold_state <= HOLD_EMPTY;
          end else if (write_start) begin
            hold_state <= HOLD_WRITE;
          end
        end
        default : begin
          hold_state <= transfer ? HOLD_LOOKUP : HOLD_EMPTY;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Drop count
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop_now};
    end else if (drop_now & (drop_count != 16'hffff)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Candidates for read pairs
  // --------------------------------------------------------------------------
  // Registered one cycle ahead of use. A pair takes two cycles, so the
  // candidate seen at the next start has already been recomputed after the
  // previous start cleared its entry.
  logic [23:0] dmrs_eligible;
  logic        dmrs_pick_valid;
  logic [4:0]  dmrs_pick;
  logic [4:0]  dmrs_candidate;

  logic [23:0] job_eligible;
  logic [23:0] job_eligible_upper;
  logic [4:0]  job_pointer;
  logic        job_pick_valid;
  logic [4:0]  job_pick;
  logic [5:0]  job_pick_queued;
  logic [2:0]  job_pick_symbol;
  logic [4:0]  job_candidate;
  logic [2:0]  job_candidate_symbol;
  logic        job_candidate_absent;
  logic [8:0]  job_candidate_address;

  always_comb begin
    for (int n = 0; n < 24; n++) begin
      dmrs_eligible[n] = dmrs_stored[n] & (queued[n] == 6'd0) & alloc_active[n];
      job_eligible[n]  = (queued[n] != 6'd0) & alloc_active[n] & region_ready[n];
    end
  end

  // Lowest index first is enough here. Each DMRS comes with six other REs of
  // its slot, and the port takes one RE in four cycles, so DMRS arrive at most
  // once in 28 cycles on average while the estimator starts one every 16.
  always_comb begin
    dmrs_pick_valid = 1'b0;
    dmrs_pick       = 5'd0;
    for (int n = 23; n >= 0; n--) begin
      if (dmrs_eligible[n]) begin
        dmrs_pick_valid = 1'b1;
        dmrs_pick       = 5'(n);
      end
    end
  end

  // Round robin from the allocation after the last job
  assign job_eligible_upper = job_eligible & ~((24'd1 << job_pointer) - 24'd1);

  always_comb begin
    job_pick_valid = 1'b0;
    job_pick       = 5'd0;
    for (int n = 23; n >= 0; n--) begin
      if (job_eligible[n]) begin
        job_pick_valid = 1'b1;
        job_pick       = 5'(n);
      end
    end
    for (int n = 23; n >= 0; n--) begin
      if (job_eligible_upper[n]) begin
        job_pick = 5'(n);
      end
    end
  end

  assign job_pick_queued = queued[job_pick];

  always_comb begin
    job_pick_symbol = 3'd0;
    for (int q = 5; q >= 0; q--) begin
      if (job_pick_queued[q]) begin
        job_pick_symbol = 3'(q);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      dmrs_candidate_valid <= 1'b0;
      job_candidate_valid  <= 1'b0;
    end else begin
      dmrs_candidate_valid <= dmrs_pick_valid;
      job_candidate_valid  <= job_pick_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    dmrs_candidate        <= dmrs_pick;
    job_candidate         <= job_pick;
    job_candidate_symbol  <= job_pick_symbol;
    job_candidate_absent  <= ~written[job_pick][job_pick_symbol];
    job_candidate_address <= 9'd12 * 9'(job_pick) + {5'd0, job_pick_symbol, 1'b0};
  end

  // --------------------------------------------------------------------------
  // Slot-buffer port
  // --------------------------------------------------------------------------
  // Every access is a pair of words in consecutive cycles. Writes of the
  // hold stage come first, then DMRS reads, then combine-job reads. Jobs
  // start at least four cycles apart, the combiner's rate.
  pair_kind_t  pair_kind;
  logic [63:0] write_word_high;
  logic        dmrs_issue;
  logic        job_issue;
  logic        dmrs_issue_ok;
  logic        job_issue_ok;

  assign dmrs_issue_ok = dmrs_candidate_valid & dmrs_ready & alloc_active[dmrs_candidate];
  assign job_issue_ok  = job_candidate_valid & (job_spacing == 2'd0) & alloc_active[job_candidate];

  assign write_start = proceed & ~pair_second;
  assign dmrs_issue  = ~pair_second & ~write_start & dmrs_issue_ok;
  assign job_issue   = ~pair_second & ~write_start & ~dmrs_issue & job_issue_ok;

  assign write_word_high = {hold_symbol, hold_tone, hold_carrier,
                            hold_data_q[47:36], hold_data_i[47:36], hold_data_q[35:24], hold_data_i[35:24]};

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_enable <= 1'b0;
      slot_write  <= 1'b0;
      pair_second <= 1'b0;
      job_spacing <= 2'd0;
    end else begin
      slot_enable <= write_start | dmrs_issue | job_issue | pair_second;
      slot_write  <= write_start | (pair_second & (pair_kind == PAIR_WRITE));
      pair_second <= write_start | dmrs_issue | job_issue;
      if (job_issue) begin
        job_spacing <= 2'd3;
      end else if (job_spacing != 2'd0) begin
        job_spacing <= job_spacing - 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_start) begin
      pair_kind       <= PAIR_WRITE;
      slot_address    <= write_address;
      slot_write_data <= {hold_symbol, hold_tone, hold_carrier,
                          hold_data_q[23:12], hold_data_i[23:12], hold_data_q[11:0], hold_data_i[11:0]};
    end else if (dmrs_issue) begin
      pair_kind    <= PAIR_DMRS;
      slot_address <= DMRS_BASE + {3'd0, dmrs_candidate, 1'b0};
    end else if (job_issue) begin
      pair_kind    <= PAIR_JOB;
      slot_address <= job_candidate_address;
    end else if (pair_second) begin
      slot_address[0] <= 1'b1;
      if (pair_kind == PAIR_WRITE) begin
        slot_write_data <= write_word_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // DMRS dispatch
  // --------------------------------------------------------------------------
  logic [23:0]        seen;
  logic [23:0][15:0]  slots_received;
  logic [23:0][9:0]   codeword_slot;
  logic [9:0]         codeword_last;
  logic [15:0]        slots_next;
  logic [9:0]         codeword_slot_next;

  assign desc_slots_received = slots_received;

  // Last slot index of a codeword copy, N_slots x L - 1
  assign codeword_last      = ({2'd0, desc_slots[dmrs_candidate]} << desc_slot_repeat[dmrs_candidate]) - 10'd1;
  assign slots_next         = slots_received[dmrs_candidate] + 16'd1;
  assign codeword_slot_next = (codeword_slot[dmrs_candidate] == codeword_last) ? 10'd0
                                                                              : codeword_slot[dmrs_candidate] + 10'd1;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      dmrs_start <= 1'b0;
      job_start  <= 1'b0;
    end else begin
      dmrs_start <= dmrs_issue;
      job_start  <= job_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dmrs_issue) begin
      dmrs_allocation  <= dmrs_candidate;
      dmrs_first       <= ~seen[dmrs_candidate];
      dmrs_cover_index <= slots_received[dmrs_candidate][3:0];
      dmrs_restart     <= (codeword_slot[dmrs_candidate] == 10'd0);
    end
    if (job_issue) begin
      job_allocation <= job_candidate;
      job_symbol     <= job_candidate_symbol;
      job_absent     <= job_candidate_absent;
    end
  end

  // --------------------------------------------------------------------------
  // Per-allocation state
  // --------------------------------------------------------------------------
  logic [23:0] write_select;
  logic [23:0] dmrs_select;
  logic [23:0] job_select;
  logic [23:0] done_select;
  logic [5:0]  data_select;
  logic [5:0]  job_symbol_select;
  logic [5:0]  before_mask_done;
  logic [23:0][5:0] written_set;
  logic [23:0][5:0] queued_set;
  logic [23:0][5:0] entry_clear;
  logic [9:0]       look_codeword_slot;
  logic [9:0]       look_codeword_last;

  assign write_select      = {24{write_start}} & (24'd1 << look_index);
  assign dmrs_select       = {24{dmrs_issue}} & (24'd1 << dmrs_candidate);
  assign job_select        = {24{job_issue}} & (24'd1 << job_candidate);
  assign done_select       = {24{dmrs_done}} & (24'd1 << dmrs_done_allocation);
  assign data_select       = 6'd1 << data_index;
  assign job_symbol_select = 6'd1 << job_candidate_symbol;
  assign before_mask_done  = desc_scs[dmrs_done_allocation] ? 6'b001111 : 6'b000111;

  // A DMRS is written only while none of its allocation is pending, so
  // codeword_slot then holds the slot's place in its codeword repetition.
  assign look_codeword_slot = codeword_slot[look_index];
  assign look_codeword_last = ({2'd0, desc_slots[look_index]} << desc_slot_repeat[look_index]) - 10'd1;

  // Data REs after the DMRS queue at once when their slot's DMRS is done.
  // All others wait for the DMRS, which then queues every symbol before it,
  // written or not, so that the combiner sees six jobs per slot.
  always_comb begin
    for (int n = 0; n < 24; n++) begin
      written_set[n]   = (write_select[n] & ~is_dmrs) ? data_select : 6'd0;
      queued_set[n]    = (write_select[n] & ~is_dmrs & ~before_dmrs & (slot_ready[n] | done_select[n])) ? data_select : 6'd0;
      entry_clear[n]   = job_select[n] ? job_symbol_select : 6'd0;
      if (done_select[n]) begin
        queued_set[n] = queued_set[n] | written[n] | before_mask_done;
      end
    end
  end

  // Each allocation has one gate for its queue state and one for its DMRS
  // count. The write and issue strobes settle late in the cycle, so the gates
  // open on registered offers instead: a write in the decide stage, or a DMRS
  // or job candidate that may issue. An offer that is not taken clocks the
  // entry once with its value held. The queue state is cleared once its
  // allocation ends, so the gate opens for that clear only while a bit is set.
  // slot_ready, slot_last and last_taken may stay set after the end until
  // the unit clock next runs. They act only while the allocation is active,
  // and its activation pulse runs the clock and clears them.
  logic        write_offer;
  logic        dmrs_offer;
  logic        job_offer;
  logic [23:0] state_clear;
  logic [23:0] state_update;
  logic [23:0] state_clk;
  logic [23:0] count_update;
  logic [23:0] count_clk;

  assign write_offer = deciding & look_hit & ~pair_second;
  assign dmrs_offer  = dmrs_candidate_valid & dmrs_ready & ~pair_second;
  assign job_offer   = job_candidate_valid & (job_spacing == 2'd0) & ~pair_second;

  for (genvar n = 0; n < 24; n++) begin : g_allocation
    logic write_here;
    logic dmrs_here;
    logic job_here;

    assign write_here = write_offer & (look_index == 5'(n));
    assign dmrs_here  = dmrs_offer & (dmrs_candidate == 5'(n));
    assign job_here   = job_offer & (job_candidate == 5'(n));

    assign state_clear[n]  = ~alloc_active[n] & ((written[n] != 6'd0) | (queued[n] != 6'd0)
                                                | dmrs_stored[n] | slot_ready[n]
                                                | slot_last[n] | last_taken[n]);
    assign state_update[n] = state_clear[n] | done_select[n]
                           | (alloc_active[n] & (write_here | dmrs_here | job_here));
    assign count_update[n] = activate_pulse[n] | (alloc_active[n] & dmrs_here);

    clock_gate u_state_gate (
      .clk         (gated_clk),
      .enable      (state_update[n]),
      .test_enable (scan_en),
      .gated_clk   (state_clk[n])
    );

    clock_gate u_count_gate (
      .clk         (gated_clk),
      .enable      (count_update[n]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[n])
    );

    // Queue state
    always_ff @(posedge state_clk[n] or negedge reset_n) begin
      if (!reset_n) begin
        written[n]        <= 6'd0;
        queued[n]         <= 6'd0;
        dmrs_stored[n]    <= 1'b0;
        dmrs_in_flight[n] <= 1'b0;
        slot_ready[n]     <= 1'b0;
        slot_last[n]      <= 1'b0;
        last_taken[n]     <= 1'b0;
      end else begin
        if (!alloc_active[n]) begin
          written[n]     <= 6'd0;
          queued[n]      <= 6'd0;
          dmrs_stored[n] <= 1'b0;
          slot_ready[n]  <= 1'b0;
          slot_last[n]   <= 1'b0;
          last_taken[n]  <= 1'b0;
        end else begin
          written[n] <= (written[n] | written_set[n]) & ~entry_clear[n];
          queued[n]  <= (queued[n] | queued_set[n]) & ~entry_clear[n];
          if (write_select[n] & is_dmrs) begin
            dmrs_stored[n] <= 1'b1;
            slot_ready[n]  <= 1'b0;
          end else if (dmrs_select[n]) begin
            dmrs_stored[n] <= 1'b0;
          end else if (done_select[n]) begin
            slot_ready[n] <= 1'b1;
          end

          // Symbol 6 of the last slot of the last repetition is the last RE
          if (write_select[n] & is_dmrs) begin
            slot_last[n] <= (look_codeword_slot == look_codeword_last);
          end
          if (write_select[n] & ~is_dmrs & (data_index == 3'd5) & slot_last[n] & final_repetition[n]) begin
            last_taken[n] <= 1'b1;
          end
        end

        if (dmrs_select[n]) begin
          dmrs_in_flight[n] <= 1'b1;
        end else if (done_select[n]) begin
          dmrs_in_flight[n] <= 1'b0;
        end
      end
    end

    // DMRS count and position in the codeword
    always_ff @(posedge count_clk[n] or negedge reset_n) begin
      if (!reset_n) begin
        slots_received[n] <= 16'd0;
        codeword_slot[n]  <= 10'd0;
        seen[n]           <= 1'b0;
      end else if (activate_pulse[n]) begin
        slots_received[n] <= 16'd0;
        codeword_slot[n]  <= 10'd0;
        seen[n]           <= 1'b0;
      end else if (dmrs_select[n]) begin
        slots_received[n] <= slots_next;
        codeword_slot[n]  <= codeword_slot_next;
        seen[n]           <= 1'b1;
      end
    end
  end

  // The DMRS that opens a codeword repetition is reported to
  // allocation_control, whose final_repetition follows two edges later, well
  // before symbol 6 of the same slot.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      repetition_start <= 1'b0;
    end else begin
      repetition_start <= write_start & is_dmrs & (look_codeword_slot == 10'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_start) begin
      repetition_allocation <= look_index;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      job_pointer <= '0;
    end else if (job_issue) begin
      job_pointer <= (job_candidate == 5'd23) ? 5'd0 : job_candidate + 5'd1;
    end
  end

  always_comb begin
    for (int n = 0; n < 24; n++) begin
      ingress_busy[n] = dmrs_stored[n] | dmrs_in_flight[n] | (queued[n] != 6'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      hold_overrun : assert (!(transfer & ((hold_state == HOLD_LOOKUP) | (hold_state == HOLD_DECIDE))));
      done_in_flight : assert (!(dmrs_done & !dmrs_in_flight[dmrs_done_allocation]));
      pair_in_write : assert (!(pair_second & write_start));
      write_after_last : assert (!(write_start & last_taken[look_index]));
    end
  end

endmodule
