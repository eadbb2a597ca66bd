// ============================================================================
// combiner.sv : antenna combining, derotation and soft-bit accumulation
// ============================================================================
module combiner (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [23:0]            desc_scs,
  input  logic [23:0][3:0]       desc_input_shift,
  input  logic [23:0][1:0]       desc_rv,
  input  logic [23:0][8:0]       desc_k,
  input  logic [23:0][7:0]       desc_slots,
  input  logic [23:0][1:0]       desc_slot_repeat,
  input  logic [23:0][7:0]       desc_repetitions,
  input  logic [23:0]            alloc_active,
  input  logic [23:0]            activate_pulse,
  input  logic [23:0]            cancel_request,

  input  logic                   job_start,
  input  logic [4:0]             job_allocation,
  input  logic [2:0]             job_symbol,
  input  logic                   job_absent,
  // Samples and the tag's slot number only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            slot_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   estimate_valid,
  input  logic [4:0]             estimate_allocation,
  input  logic [3:0][1:0][15:0]  estimate_average,
  input  logic [4:0]             estimate_slot,
  input  logic [5:0]             estimate_scrambling,
  input  logic                   loop_update_valid,
  input  logic [4:0]             loop_update_allocation,
  input  logic [15:0]            loop_base_theta,
  input  logic [15:0]            loop_next_frequency,

  output logic [23:0]            region_ready,
  output logic [23:0]            combiner_busy,
  output logic [23:0][15:0]      desc_stale,

  output logic [6:0]             bank_enable,
  output logic [6:0]             bank_write,
  output logic [6:0][8:0]        bank_address,
  output logic [63:0]            bank_write_data,
  input  logic [6:0][63:0]       bank_read_data,

  output logic                   block_push,
  output logic [4:0]             block_allocation,
  input  logic                   load_request,
  input  logic [11:0]            load_address,
  output logic                   load_grant,
  output logic                   load_data_valid,
  output logic [63:0]            load_data
);

  // Job k cycles after job_start is in cycle k of the pipeline. Jobs start
  // at least four cycles apart.
  localparam int LAST_CYCLE = 13;

  // Circular-buffer position, with region 1 and parity selecting stream 1
  // or 2
  typedef struct packed {
    logic       region;
    logic [4:0] column;
    logic [3:0] row;
    logic       parity;
  } position_t;

  typedef struct packed {
    position_t  current;
    logic       at_start;
    position_t  slot_start;
    logic [1:0] copy;
    logic [7:0] codeword_slot;
    logic [7:0] repetition;
  } track_t;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic [LAST_CYCLE:1] at;
  logic [23:0]         zero_pending;
  logic [2:0]          load_pipe_valid;
  logic                rmw_write;
  logic                write_next;
  logic                push_pending;
  logic                has_work;
  logic                gated_clk;

  assign has_work = job_start | (|at) | rmw_write | push_pending | (|zero_pending) | load_request
                  | (|load_pipe_valid) | load_data_valid | estimate_valid | loop_update_valid
                  | (|activate_pulse);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Slot parameters
  // --------------------------------------------------------------------------
  logic [23:0][3:0][1:0][13:0] param_average;
  logic [3:0][1:0][13:0]       average_stored;
  logic [23:0][4:0]            param_slot;
  logic [23:0][5:0]            param_scrambling;
  logic [23:0][15:0]           param_theta;
  logic [23:0][15:0]           param_frequency;

  // Averages stay within [-4096, 4095], so 14 bits of each are kept
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      average_stored[a][0] = estimate_average[a][0][13:0];
      average_stored[a][1] = estimate_average[a][1][13:0];
    end
  end

  // Each allocation has a gate per source of its parameters
  logic [23:0] estimate_write;
  logic [23:0] estimate_clk;
  logic [23:0] loop_write;
  logic [23:0] loop_clk;

  for (genvar n = 0; n < 24; n++) begin : g_param
    assign estimate_write[n] = estimate_valid & (estimate_allocation == 5'(n));
    assign loop_write[n]     = loop_update_valid & (loop_update_allocation == 5'(n));

    clock_gate u_estimate_gate (
      .clk         (gated_clk),
      .enable      (estimate_write[n]),
      .test_enable (scan_en),
      .gated_clk   (estimate_clk[n])
    );

    clock_gate u_loop_gate (
      .clk         (gated_clk),
      .enable      (loop_write[n]),
      .test_enable (scan_en),
      .gated_clk   (loop_clk[n])
    );

    always_ff @(posedge estimate_clk[n]) begin
      param_average[n]    <= average_stored;
      param_slot[n]       <= estimate_slot;
      param_scrambling[n] <= estimate_scrambling;
    end

    always_ff @(posedge loop_clk[n]) begin
      param_theta[n]     <= loop_base_theta;
      param_frequency[n] <= loop_next_frequency;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  // Slot-buffer words arrive in cycles 2 and 3, the bank read is performed
  // in cycle 11, and the add in cycle 13 is written back in cycle 14. The
  // next job's read comes in cycle 15 at the earliest, after that write.
  logic [LAST_CYCLE:1][4:0] at_allocation;
  logic [2:1][2:0]          at_symbol;

  // Job fields indexed by cycle
  logic [10:2]              scrambling_at;
  logic [10:2]              symbol_odd_at;
  logic [12:2][3:0]         shift_at;
  logic [12:3]              stale_at;
  logic [13:4]              complete_at;
  logic [13:5][11:0]        address_at;
  logic [13:5][3:0]         field_at;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      at <= '0;
    end else begin
      at <= {at[LAST_CYCLE-1:1], job_start};
    end
  end

  // Stage gates for the carried fields and the phase
  logic [LAST_CYCLE:2] stage_clk;

  for (genvar k = 2; k <= LAST_CYCLE; k++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (gated_clk),
      .enable      (at[k - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    at_allocation <= {at_allocation[LAST_CYCLE-1:1], job_allocation};
    at_symbol     <= {at_symbol[1], job_symbol};
  end

  // --------------------------------------------------------------------------
  // Cycle 0: parameters and position state
  // --------------------------------------------------------------------------
  track_t [23:0] track;
  track_t     track_read;
  track_t     track_write;
  position_t  first_position;
  logic [9:0] block_length;
  logic [3:0] row_count;

  logic [3:0][1:0][13:0] c1_average;
  logic [4:0]            c1_slot;
  logic                  c1_scrambling;
  logic [15:0]           c1_theta;
  logic [15:0]           c1_frequency;
  logic [3:0]            c1_shift;
  logic                  c1_scs;
  logic                  c1_absent;
  track_t                c1_track;
  logic [3:0]            c1_row_last;
  logic [4:0]            c1_null_count;
  logic [1:0]            c1_copy_last;
  logic [7:0]            c1_codeword_last;
  logic [7:0]            c1_repetition_last;

  // k0 = R (24 RV + 2) falls on row 0 of column 2, 26, 9 or 21
  always_comb begin
    case (desc_rv[job_allocation])
      2'd0    : first_position = '{region: 1'b0, column: 5'd2,  row: 4'd0, parity: 1'b0};
      2'd1    : first_position = '{region: 1'b0, column: 5'd26, row: 4'd0, parity: 1'b0};
      2'd2    : first_position = '{region: 1'b1, column: 5'd9,  row: 4'd0, parity: 1'b0};
      default : first_position = '{region: 1'b1, column: 5'd21, row: 4'd0, parity: 1'b0};
    endcase
  end

  always_comb begin
    track_read = track[job_allocation];
    if (track_read.at_start) begin
      track_read.current  = first_position;
      track_read.at_start = 1'b0;
    end
  end

  // D = K + 4, R = ceil(D / 32), ND = 32 R - D
  assign block_length = {1'b0, desc_k[job_allocation]} + 10'd4;
  assign row_count    = 4'((block_length + 10'd31) >> 5);

  // Job capture
  logic job_clk;

  clock_gate u_job_gate (
    .clk         (gated_clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    c1_average         <= param_average[job_allocation];
    c1_slot            <= param_slot[job_allocation];
    c1_scrambling      <= param_scrambling[job_allocation][job_symbol];
    c1_theta           <= param_theta[job_allocation];
    c1_frequency       <= param_frequency[job_allocation];
    c1_shift           <= desc_input_shift[job_allocation];
    c1_scs             <= desc_scs[job_allocation];
    c1_absent          <= job_absent;
    c1_track           <= track_read;
    c1_row_last        <= row_count - 4'd1;
    c1_null_count      <= 5'({row_count, 5'd0} - block_length);
    c1_copy_last       <= 2'((3'd1 << desc_slot_repeat[job_allocation]) - 3'd1);
    c1_codeword_last   <= desc_slots[job_allocation] - 8'd1;
    c1_repetition_last <= desc_repetitions[job_allocation];
  end

  // --------------------------------------------------------------------------
  // Cycles 1 and 2: circular-buffer walk
  // --------------------------------------------------------------------------
  // At most two null positions follow each other for any K, so the job's
  // position is one of the first three steps from the stored state.
  position_t  walk_step1;
  position_t  walk_step2;
  position_t  walk_step3;
  position_t  c2_position;
  position_t  c2_step1;
  position_t  c2_step2;
  logic       c2_null0;
  logic       c2_null1;
  track_t     c2_track;
  logic [3:0] c2_row_last;
  logic [4:0] c2_null_count;
  logic [1:0] c2_copy_last;
  logic [7:0] c2_codeword_last;
  logic [7:0] c2_repetition_last;

  assign walk_step1 = next_position(c1_track.current, c1_row_last);
  assign walk_step2 = next_position(walk_step1, c1_row_last);

  always_ff @(posedge gated_clk) begin
    if (at[1]) begin
      c2_position        <= c1_track.current;
      c2_step1           <= walk_step1;
      c2_step2           <= walk_step2;
      c2_null0           <= is_null(c1_track.current, c1_row_last, c1_null_count);
      c2_null1           <= is_null(walk_step1, c1_row_last, c1_null_count);
      c2_track           <= c1_track;
      c2_row_last        <= c1_row_last;
      c2_null_count      <= c1_null_count;
      c2_copy_last       <= c1_copy_last;
      c2_codeword_last   <= c1_codeword_last;
      c2_repetition_last <= c1_repetition_last;
    end
  end

  position_t  job_position;
  position_t  after_position;
  logic       slot_end;
  logic       copy_end;
  logic       codeword_end;
  logic       block_end;
  position_t  c3_position;
  logic       c3_complete;
  logic [3:0] c3_row_last;
  logic [4:0] c3_null_count;

  assign walk_step3 = next_position(c2_step2, c2_row_last);

  always_comb begin
    if (!c2_null0) begin
      job_position   = c2_position;
      after_position = c2_step1;
    end else if (!c2_null1) begin
      job_position   = c2_step1;
      after_position = c2_step2;
    end else begin
      job_position   = c2_step2;
      after_position = walk_step3;
    end
  end

  // Slot, copy, codeword and block boundaries after data symbol 5
  assign slot_end     = (at_symbol[2] == 3'd5);
  assign copy_end     = slot_end & (c2_track.copy == c2_copy_last);
  assign codeword_end = copy_end & (c2_track.codeword_slot == c2_codeword_last);
  assign block_end    = codeword_end & (c2_track.repetition == c2_repetition_last);

  always_comb begin
    track_write         = c2_track;
    track_write.current = after_position;
    if ((at_symbol[2] == 3'd0) & (c2_track.copy == 2'd0)) begin
      track_write.slot_start = c2_track.current;
    end
    if (slot_end & !copy_end) begin
      track_write.copy    = c2_track.copy + 2'd1;
      track_write.current = c2_track.slot_start;
    end else if (copy_end) begin
      track_write.copy = 2'd0;
      if (codeword_end) begin
        track_write.codeword_slot = 8'd0;
        track_write.at_start      = 1'b1;
        track_write.repetition    = c2_track.repetition + 8'd1;
      end else begin
        track_write.codeword_slot = c2_track.codeword_slot + 8'd1;
      end
    end
  end

  // Track state, one gate per allocation
  logic [23:0] track_update;
  logic [23:0] track_clk;

  for (genvar n = 0; n < 24; n++) begin : g_track
    assign track_update[n] = activate_pulse[n] | (at[2] & (at_allocation[2] == 5'(n)));

    clock_gate u_track_gate (
      .clk         (gated_clk),
      .enable      (track_update[n]),
      .test_enable (scan_en),
      .gated_clk   (track_clk[n])
    );

    always_ff @(posedge track_clk[n]) begin
      if (activate_pulse[n]) begin
        track[n] <= '{current: '0, at_start: 1'b1, slot_start: '0, copy: 2'd0,
                      codeword_slot: 8'd0, repetition: 8'd0};
      end else begin
        track[n] <= track_write;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (at[2]) begin
      c3_position   <= job_position;
      c3_complete   <= block_end;
      c3_row_last   <= c2_row_last;
      c3_null_count <= c2_null_count;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 3 and 4: combine-bank address
  // --------------------------------------------------------------------------
  logic [8:0]  position_y;
  logic [8:0]  position_y_next;
  logic [8:0]  cycle_length;
  logic [1:0]  position_stream;
  logic [8:0]  c4_soft_index;
  logic [1:0]  c4_stream;
  logic [5:0]  word_in_stream;
  logic [3:0]  field_index;
  logic [11:0] word_address;

  assign position_y      = {c3_position.row, bit_reverse(c3_position.column)};
  assign position_y_next = position_y + 9'd1;
  assign cycle_length    = {c3_row_last + 4'd1, 5'd0};
  assign position_stream = c3_position.region ? (c3_position.parity ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge gated_clk) begin
    if (at[3]) begin
      if (position_stream == 2'd2) begin
        c4_soft_index <= ((position_y_next == cycle_length) ? 9'd0 : position_y_next) - {4'd0, c3_null_count};
      end else begin
        c4_soft_index <= position_y - {4'd0, c3_null_count};
      end
      c4_stream <= position_stream;
    end
  end

  // floor(d / 10) = (205 d) >> 11 is exact for d below 1029
  assign word_in_stream = 6'((18'(c4_soft_index) * 18'd205) >> 11);
  assign field_index    = 4'(c4_soft_index - 9'(word_in_stream) * 9'd10);
  assign word_address   = 12'(at_allocation[4]) * 12'd144 + 12'(c4_stream) * 12'd48 + 12'(word_in_stream);

  // --------------------------------------------------------------------------
  // Cycles 1 to 6: phase of the data symbol
  // --------------------------------------------------------------------------
  // phi(l) = theta + F (l - l_dmrs), with l - l_dmrs from -4 to 3
  logic [2:0]         dmrs_symbol;
  logic [2:0]         symbol_index;
  logic signed [3:0]  symbol_offset;
  logic [6:2][9:0]    phase_at;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] c7_cosine;
  logic signed [11:0] c7_sine;

  assign dmrs_symbol   = c1_scs ? 3'd4 : 3'd3;
  assign symbol_index  = (at_symbol[1] < dmrs_symbol) ? at_symbol[1] : at_symbol[1] + 3'd1;
  assign symbol_offset = 4'(symbol_index) - 4'(dmrs_symbol);

  always_ff @(posedge stage_clk[2]) begin
    phase_at[2] <= 10'(16'(c1_theta + 16'(signed'(c1_frequency) * symbol_offset)) >> 6);
  end

  for (genvar k = 3; k <= 6; k++) begin : g_phase_carry
    always_ff @(posedge stage_clk[k]) begin
      phase_at[k] <= phase_at[k - 1];
    end
  end

  sincos_table u_sincos_table (
    .index  (phase_at[6]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge gated_clk) begin
    if (at[6]) begin
      c7_cosine <= table_cosine;
      c7_sine   <= table_sine;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 2 to 6: maximum-ratio combining
  // --------------------------------------------------------------------------
  // One complex multiplier takes antenna a in cycle 2 + a. Each slot-buffer
  // word is on the shared output for one cycle only, since a DMRS read may
  // follow at once, so the antennas after the first are kept.
  logic [1:0][1:0][13:0] c2_average_high;
  logic [4:0]            c2_slot;
  logic                  c2_absent;
  logic [23:0]           c3_sample;
  logic [47:0]           c4_samples;
  logic                  mrc_active;
  logic                  mrc_first;
  logic [23:0]           mrc_sample;
  logic [1:0][13:0]      mrc_weight;
  logic signed [11:0]    sample_re;
  logic signed [11:0]    sample_im;
  logic signed [13:0]    weight_re;
  logic signed [13:0]    weight_im;
  logic signed [25:0]    product_rr;
  logic signed [25:0]    product_ii;
  logic signed [25:0]    product_ir;
  logic signed [25:0]    product_ri;
  logic                  accumulate_first;
  logic signed [28:0]    combined_re;
  logic signed [28:0]    combined_im;

  always_ff @(posedge gated_clk) begin
    if (at[1]) begin
      c2_average_high <= c1_average[3:2];
      c2_slot         <= c1_slot;
      c2_absent       <= c1_absent;
    end
    if (at[2]) begin
      c3_sample <= slot_read_data[47:24];
    end
    if (at[3]) begin
      c4_samples <= slot_read_data[47:0];
    end
  end

  assign mrc_active = at[2] | at[3] | at[4] | at[5];

  always_comb begin
    if (at[2]) begin
      mrc_sample = slot_read_data[23:0];
      mrc_weight = c1_average[0];
    end else if (at[3]) begin
      mrc_sample = c3_sample;
      mrc_weight = c1_average[1];
    end else if (at[4]) begin
      mrc_sample = c4_samples[23:0];
      mrc_weight = c2_average_high[0];
    end else begin
      mrc_sample = c4_samples[47:24];
      mrc_weight = c2_average_high[1];
    end
  end

  assign sample_re = mrc_sample[11:0];
  assign sample_im = mrc_sample[23:12];
  assign weight_re = mrc_weight[0];
  assign weight_im = mrc_weight[1];

  always_ff @(posedge gated_clk) begin
    if (mrc_active) begin
      product_rr       <= sample_re * weight_re;
      product_ii       <= sample_im * weight_im;
      product_ir       <= sample_im * weight_re;
      product_ri       <= sample_re * weight_im;
      accumulate_first <= at[2];
    end
  end

  assign mrc_first = accumulate_first;

  always_ff @(posedge gated_clk) begin
    if (at[3] | at[4] | at[5] | at[6]) begin
      combined_re <= (mrc_first ? 29'sd0 : combined_re) + 29'(product_rr) + 29'(product_ii);
      combined_im <= (mrc_first ? 29'sd0 : combined_im) + 29'(product_ir) - 29'(product_ri);
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 7 to 12: derotation, bit decision and scaling
  // --------------------------------------------------------------------------
  // Two multipliers form the real part of the rotation in cycle 7 and the
  // imaginary part in cycle 8. The next job may refill the accumulator in
  // cycle 7, so z is kept for cycle 8.
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [15:0] c8_z_re;
  logic signed [15:0] c8_z_im;
  logic signed [15:0] rotate_a;
  logic signed [15:0] rotate_b;
  logic signed [11:0] rotate_c;
  logic signed [11:0] rotate_d;
  logic signed [27:0] rotate_first;
  logic signed [27:0] rotate_second;
  logic signed [17:0] c9_rotated_re;
  logic signed [17:0] c10_rotated_re;
  logic signed [17:0] c10_rotated_im;
  logic signed [18:0] decision;
  logic signed [18:0] c11_decision;
  logic [17:0]        c12_magnitude;
  logic               c12_negative;
  logic [17:0]        scaled;
  logic signed [5:0]  soft_value;
  logic signed [5:0]  c13_soft;

  assign z_re = saturate_16(combined_re >>> 12);
  assign z_im = saturate_16(combined_im >>> 12);

  assign rotate_a = at[7] ? z_re : c8_z_im;
  assign rotate_b = at[7] ? z_im : c8_z_re;
  assign rotate_c = c7_cosine;
  assign rotate_d = c7_sine;

  always_ff @(posedge gated_clk) begin
    if (at[7]) begin
      c8_z_re <= z_re;
      c8_z_im <= z_im;
    end
    if (at[7] | at[8]) begin
      rotate_first  <= rotate_a * rotate_c;
      rotate_second <= rotate_b * rotate_d;
    end
    if (at[8]) begin
      c9_rotated_re <= 18'((29'(rotate_first) + 29'(rotate_second)) >>> 11);
    end
    if (at[9]) begin
      c10_rotated_re <= c9_rotated_re;
      c10_rotated_im <= 18'((29'(rotate_first) - 29'(rotate_second)) >>> 11);
    end
  end

  // pi/2 removal by symbol parity, then descrambling
  assign decision = symbol_odd_at[10] ? 19'(c10_rotated_im) - 19'(c10_rotated_re)
                                      : 19'(c10_rotated_re) + 19'(c10_rotated_im);

  always_ff @(posedge gated_clk) begin
    if (at[10]) begin
      c11_decision <= scrambling_at[10] ? -decision : decision;
    end
  end

  // Round half away from zero by adding half an LSB to the magnitude
  always_ff @(posedge gated_clk) begin
    if (at[11]) begin
      c12_negative  <= c11_decision[18];
      c12_magnitude <= 18'(c11_decision[18] ? -c11_decision : c11_decision)
                     + ((shift_at[11] == 4'd0) ? 18'd0 : 18'd1 << (shift_at[11] - 4'd1));
    end
  end

  assign scaled = c12_magnitude >> shift_at[12];

  always_comb begin
    if (stale_at[12]) begin
      soft_value = 6'sd0;
    end else if (scaled > 18'd31) begin
      soft_value = c12_negative ? -6'sd31 : 6'sd31;
    end else begin
      soft_value = c12_negative ? -6'(scaled) : 6'(scaled);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (at[12]) begin
      c13_soft <= soft_value;
    end
  end

  // --------------------------------------------------------------------------
  // Carried job fields
  // --------------------------------------------------------------------------
  // Entry k of each field loads with at[k - 1], on the gate of its stage
  always_ff @(posedge stage_clk[2]) begin
    scrambling_at[2] <= c1_scrambling;
    symbol_odd_at[2] <= at_symbol[1][0];
    shift_at[2]      <= c1_shift;
  end

  always_ff @(posedge stage_clk[3]) begin
    stale_at[3] <= c2_absent | (slot_read_data[63:59] != c2_slot);
  end

  always_ff @(posedge stage_clk[4]) begin
    complete_at[4] <= c3_complete;
  end

  always_ff @(posedge stage_clk[5]) begin
    address_at[5] <= word_address;
    field_at[5]   <= field_index;
  end

  for (genvar k = 3; k <= 10; k++) begin : g_symbol_carry
    always_ff @(posedge stage_clk[k]) begin
      scrambling_at[k] <= scrambling_at[k - 1];
      symbol_odd_at[k] <= symbol_odd_at[k - 1];
    end
  end

  for (genvar k = 3; k <= 12; k++) begin : g_shift_carry
    always_ff @(posedge stage_clk[k]) begin
      shift_at[k] <= shift_at[k - 1];
    end
  end

  for (genvar k = 4; k <= 12; k++) begin : g_stale_carry
    always_ff @(posedge stage_clk[k]) begin
      stale_at[k] <= stale_at[k - 1];
    end
  end

  for (genvar k = 5; k <= 13; k++) begin : g_complete_carry
    always_ff @(posedge stage_clk[k]) begin
      complete_at[k] <= complete_at[k - 1];
    end
  end

  for (genvar k = 6; k <= 13; k++) begin : g_address_carry
    always_ff @(posedge stage_clk[k]) begin
      address_at[k] <= address_at[k - 1];
      field_at[k]   <= field_at[k - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 13: read, add and write
  // --------------------------------------------------------------------------
  logic [63:0]       read_word;
  logic [63:0]       sum_word;
  logic signed [5:0] old_soft;
  logic signed [6:0] new_soft;
  logic signed [5:0] saturated_soft;
  logic [11:0]       rmw_address;

  assign read_word = bank_read_data[address_at[13][11:9]];
  assign old_soft  = read_word[6 * field_at[13] +: 6];
  assign new_soft  = 7'(old_soft) + 7'(c13_soft);

  always_comb begin
    if (new_soft > 7'sd31) begin
      saturated_soft = 6'sd31;
    end else if (new_soft < -7'sd31) begin
      saturated_soft = -6'sd31;
    end else begin
      saturated_soft = 6'(new_soft);
    end
  end

  // One write per field with a constant offset, because a variable offset
  // on the left-hand side was read as no write at all by one synthesis
  // front end.
  always_comb begin
    sum_word = read_word;
    for (int field = 0; field < 10; field++) begin
      if (field_at[13] == 4'(field)) begin
        sum_word[6 * field +: 6] = saturated_soft;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      rmw_write <= 1'b0;
    end else begin
      rmw_write <= write_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (at[13]) begin
      rmw_address <= address_at[13];
    end
  end

  // --------------------------------------------------------------------------
  // Completion and stale count
  // --------------------------------------------------------------------------
  logic [4:0]  push_allocation;
  logic [15:0] stale_current;
  logic [15:0] stale_next;
  logic        stale_job;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= at[13] & complete_at[13];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (at[13]) begin
      push_allocation <= at_allocation[13];
    end
  end

  // The push goes out in the cycle of the last write, and a cancel in that
  // same cycle withholds it.
  assign block_push       = push_pending & alloc_active[push_allocation] & ~cancel_request[push_allocation];
  assign block_allocation = push_allocation;

  assign stale_current = desc_stale[at_allocation[12]];
  assign stale_next    = stale_current + 16'd1;
  assign stale_job     = at[12] & stale_at[12];

  // Stale count, one gate per allocation. The enable compares the entry's own
  // count, not the selected one, to keep the 24-way multiplexer off its path.
  logic [23:0] stale_update;
  logic [23:0] stale_clk;

  for (genvar n = 0; n < 24; n++) begin : g_stale
    assign stale_update[n] = activate_pulse[n] | (stale_job & (at_allocation[12] == 5'(n))
                                                 & (desc_stale[n] != 16'hffff));

    clock_gate u_stale_gate (
      .clk         (gated_clk),
      .enable      (stale_update[n]),
      .test_enable (scan_en),
      .gated_clk   (stale_clk[n])
    );

    always_ff @(posedge stale_clk[n] or negedge reset_n) begin
      if (!reset_n) begin
        desc_stale[n] <= 16'd0;
      end else if (activate_pulse[n]) begin
        desc_stale[n] <= 16'd0;
      end else begin
        desc_stale[n] <= stale_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region zeroing
  // --------------------------------------------------------------------------
  logic        zero_active;
  logic [4:0]  zero_allocation;
  logic [7:0]  zero_count;
  logic [11:0] zero_address;
  logic        zero_write;
  logic        zero_last;
  logic        zero_pick_valid;
  logic [4:0]  zero_pick;
  logic [23:0] zero_passed;
  logic [23:0] zero_upper;
  logic        zero_wrap;
  logic [23:0] zero_upper_reach;
  logic [23:0] zero_pending_reach;
  logic [23:0] zero_candidates;
  logic [23:0] zero_lower;
  logic [23:0] zero_grant;
  logic [11:0] zero_base;

  // Round robin from the allocation after the last one zeroed, which
  // zero_passed marks together with all below it. Two OR prefixes, over the
  // pending allocations above it and over all of them, stand in for a
  // priority loop, which synthesizes to a ripple chain too long for the cycle.
  assign zero_upper      = zero_pending & ~zero_passed;
  assign zero_wrap       = (zero_upper == 24'd0);
  assign zero_pick_valid = (zero_pending != 24'd0);

  always_comb begin
    zero_upper_reach   = zero_upper;
    zero_pending_reach = zero_pending;
    for (int step = 1; step < 24; step = 2 * step) begin
      zero_upper_reach   = zero_upper_reach | (zero_upper_reach << step);
      zero_pending_reach = zero_pending_reach | (zero_pending_reach << step);
    end
  end

  assign zero_candidates = zero_wrap ? zero_pending : zero_upper;
  assign zero_lower      = zero_wrap ? {zero_pending_reach[22:0], 1'b0} : {zero_upper_reach[22:0], 1'b0};
  assign zero_grant      = zero_candidates & ~zero_lower;

  for (genvar b = 0; b < 5; b++) begin : g_zero_pick
    assign zero_pick[b] = |(zero_grant & grant_mask(b, 1));
  end

  for (genvar b = 0; b < 12; b++) begin : g_zero_base
    assign zero_base[b] = |(zero_grant & grant_mask(b, 144));
  end

  assign region_ready = ~zero_pending;
  assign zero_last    = zero_write & (zero_count == 8'd143);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      zero_pending <= '0;
      zero_active  <= 1'b0;
      zero_passed  <= '0;
    end else begin
      if (!zero_active & zero_pick_valid) begin
        zero_active  <= 1'b1;
        zero_passed  <= ~zero_lower;
      end else if (zero_last) begin
        zero_active <= 1'b0;
      end
      zero_pending <= (zero_pending | activate_pulse) & ~({24{zero_last}} & (24'd1 << zero_allocation));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!zero_active & zero_pick_valid) begin
      zero_allocation <= zero_pick;
      zero_count      <= 8'd0;
      zero_address    <= zero_base;
    end else if (zero_write) begin
      zero_count   <= zero_count + 8'd1;
      zero_address <= zero_address + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------
  // Registers loaded in this cycle drive the banks in the next one. The
  // job's read (cycle 11) and write (cycle 14) come first, then the
  // decoder's load, then zeroing. A read and a write of two jobs would have
  // to start three cycles apart to meet, so they never do.
  logic       read_next;
  logic [2:0] read_bank;
  logic [2:0] write_bank;
  logic [2:0] load_bank;
  logic [2:0] zero_bank;
  logic [2:0] load_pipe_bank [3];

  assign read_next  = at[10];
  assign read_bank  = address_at[10][11:9];
  // A cancelled allocation's descriptor may already be cleared, so its jobs
  // still in flight write nothing.
  assign write_next = at[13] & alloc_active[at_allocation[13]];
  assign write_bank = address_at[13][11:9];
  assign load_bank  = load_address[11:9];
  assign zero_bank  = zero_address[11:9];

  assign load_grant = load_request
                    & ~(read_next & (read_bank == load_bank))
                    & ~(write_next & (write_bank == load_bank));

  // Zero writes share the data register with the job's write
  assign zero_write = zero_active & ~write_next
                    & ~(read_next & (read_bank == zero_bank))
                    & ~(load_grant & (load_bank == zero_bank));

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < 7; b++) begin
        bank_enable[b] <= (read_next & (read_bank == 3'(b)))
                        | (write_next & (write_bank == 3'(b)))
                        | (load_grant & (load_bank == 3'(b)))
                        | (zero_write & (zero_bank == 3'(b)));
        bank_write[b]  <= (write_next & (write_bank == 3'(b)))
                        | (zero_write & (zero_bank == 3'(b)));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 7; b++) begin
      if (read_next & (read_bank == 3'(b))) begin
        bank_address[b] <= address_at[10][8:0];
      end else if (write_next & (write_bank == 3'(b))) begin
        bank_address[b] <= address_at[13][8:0];
      end else if (load_grant & (load_bank == 3'(b))) begin
        bank_address[b] <= load_address[8:0];
      end else if (zero_write & (zero_bank == 3'(b))) begin
        bank_address[b] <= zero_address[8:0];
      end
    end
    if (write_next) begin
      bank_write_data <= sum_word;
    end else if (zero_write) begin
      bank_write_data <= 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Load data
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      load_pipe_valid <= '0;
      load_data_valid <= 1'b0;
    end else begin
      load_pipe_valid <= {load_pipe_valid[1:0], load_grant};
      load_data_valid <= load_pipe_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    load_pipe_bank[0] <= load_bank;
    load_pipe_bank[1] <= load_pipe_bank[0];
    load_pipe_bank[2] <= load_pipe_bank[1];
    if (load_pipe_valid[2]) begin
      load_data <= bank_read_data[load_pipe_bank[2]];
    end
  end

  // --------------------------------------------------------------------------
  // Busy allocations
  // --------------------------------------------------------------------------
  always_comb begin
    combiner_busy = zero_pending;
    if (job_start) begin
      combiner_busy = combiner_busy | (24'd1 << job_allocation);
    end
    for (int k = 1; k <= LAST_CYCLE; k++) begin
      if (at[k]) begin
        combiner_busy = combiner_busy | (24'd1 << at_allocation[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  // Allocations n whose scale x n has the given bit set
  function automatic logic [23:0] grant_mask(input int bit_index, input int scale);
    for (int n = 0; n < 24; n++) begin
      grant_mask[n] = ((scale * n) >> bit_index) & 1;
    end
  endfunction

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic position_t next_position(input position_t position, input logic [3:0] row_last);
    position_t next;
    next = position;
    if (position.region & !position.parity) begin
      next.parity = 1'b1;
    end else begin
      next.parity = 1'b0;
      if (position.row != row_last) begin
        next.row = position.row + 4'd1;
      end else begin
        next.row    = 4'd0;
        next.column = position.column + 5'd1;
        if (position.column == 5'd31) begin
          next.region = ~position.region;
        end
      end
    end
    return next;
  endfunction

  // Only row 0, and for stream 2 the wrap of row R - 1 at P = 31, can fall
  // below ND
  function automatic logic is_null(input position_t position, input logic [3:0] row_last,
                                   input logic [4:0] null_count);
    logic [4:0] permuted;
    permuted = bit_reverse(position.column);
    if (position.region & position.parity) begin
      return ((position.row == 4'd0) & ({1'b0, permuted} + 6'd1 < {1'b0, null_count}))
           | ((position.row == row_last) & (permuted == 5'd31) & (null_count != 5'd0));
    end
    return (position.row == 4'd0) & (permuted < null_count);
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sd32767;
    end
    if (value < -29'sd32767) begin
      return -16'sd32767;
    end
    return 16'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic [2:0]  read_log_valid;
  logic [11:0] read_log_address [3];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_log_valid <= '0;
    end else begin
      read_log_valid <= {read_log_valid[1:0], at[11]};
    end
  end

  always_ff @(posedge clk) begin
    read_log_address[0] <= address_at[11];
    read_log_address[1] <= read_log_address[0];
    read_log_address[2] <= read_log_address[1];
  end

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      jobs_four_apart : assert (!(job_start & (at[1] | at[2] | at[3])));
      write_within_six : assert (!rmw_write | (read_log_valid[2] & (read_log_address[2] == rmw_address)));
      no_read_before_write : assert (!(read_next & ((at[11] & (address_at[11] == address_at[10]))
                                                  | (at[12] & (address_at[12] == address_at[10]))
                                                  | (at[13] & (address_at[13] == address_at[10])))));
      estimate_after_capture : assert (!(job_start & estimate_valid & (estimate_allocation == job_allocation)));
      phase_after_capture : assert (!(job_start & loop_update_valid & (loop_update_allocation == job_allocation)));
      third_step_real : assert (!(at[2] & alloc_active[at_allocation[2]] & c2_null0 & c2_null1
                                  & is_null(c2_step2, c2_row_last, c2_null_count)));
      read_apart_from_write : assert (!(read_next & write_next));
      average_in_range : assert (!estimate_valid | (estimate_average == {
        {{2{average_stored[3][1][13]}}, average_stored[3][1]}, {{2{average_stored[3][0][13]}}, average_stored[3][0]},
        {{2{average_stored[2][1][13]}}, average_stored[2][1]}, {{2{average_stored[2][0][13]}}, average_stored[2][0]},
        {{2{average_stored[1][1][13]}}, average_stored[1][1]}, {{2{average_stored[1][0][13]}}, average_stored[1][0]},
        {{2{average_stored[0][1][13]}}, average_stored[0][1]}, {{2{average_stored[0][0][13]}}, average_stored[0][0]}}));
    end
  end

endmodule
