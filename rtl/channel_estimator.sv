// ============================================================================
// channel_estimator.sv : DMRS strip, derotation, averaging and context words
// ============================================================================
module channel_estimator
  import npusch_constants::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [23:0][15:0]      desc_cover,
  input  logic [23:0][30:0]      desc_c_init,
  input  logic [3:0]             avg_shift,

  input  logic                   dmrs_start,
  input  logic [4:0]             dmrs_allocation,
  input  logic                   dmrs_first,
  input  logic [3:0]             dmrs_cover_index,
  input  logic                   dmrs_restart,
  output logic                   dmrs_ready,
  output logic                   dmrs_done,
  output logic [4:0]             dmrs_done_allocation,
  // Only the slot number of the DMRS tag is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            slot_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   context_enable,
  output logic                   context_write,
  output logic [7:0]             context_address,
  output logic [63:0]            context_write_data,
  input  logic [63:0]            context_read_data,

  output logic                   loop_start,
  output logic [4:0]             loop_allocation,
  output logic                   loop_first,
  output logic [15:0]            loop_theta,
  output logic [15:0]            loop_frequency,
  output logic                   loop_antenna_valid,
  output logic [15:0]            loop_estimate_re,
  output logic [15:0]            loop_estimate_im,
  output logic [15:0]            loop_previous_re,
  output logic [15:0]            loop_previous_im,
  input  logic                   loop_update_valid,
  input  logic [4:0]             loop_update_allocation,
  input  logic [15:0]            loop_next_theta,
  input  logic [15:0]            loop_next_frequency,

  output logic                   estimate_valid,
  output logic [4:0]             estimate_allocation,
  output logic [3:0][1:0][15:0]  estimate_average,
  output logic [4:0]             estimate_slot,
  output logic [5:0]             estimate_scrambling
);

  // Context words of one allocation
  localparam logic [2:0] WORD_AVERAGE_LOW   = 3'd0;
  localparam logic [2:0] WORD_AVERAGE_HIGH  = 3'd1;
  localparam logic [2:0] WORD_PREVIOUS_LOW  = 3'd2;
  localparam logic [2:0] WORD_PREVIOUS_HIGH = 3'd3;
  localparam logic [2:0] WORD_PHASE         = 3'd4;
  localparam logic [2:0] WORD_DMRS          = 3'd5;
  localparam logic [2:0] WORD_SCRAMBLE      = 3'd6;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // One DMRS takes a fixed sequence of steps counted from dmrs_start. The
  // slot buffer returns its two words in steps 2 and 3, a context read
  // issued in step k is usable in step k + 2, and the table below lists
  // the step in which each context access is issued. A new DMRS is taken
  // every 16 cycles at most, which keeps the frequency loop's stages free.
  //
  //   step  0 : read  word 4      step  7 : write word 5
  //   step  1 : read  word 5      step  8 : write word 2
  //   step  2 : read  word 0      step  9 : write word 0
  //   step  3 : read  word 1      step 10 : write word 3
  //   step  4 : read  word 2      step 11 : write word 1
  //   step  5 : read  word 3      step 12 : write word 6
  //   step  6 : read  word 6
  logic [3:0] step;
  logic       busy;
  logic [4:0] allocation;
  logic       first;
  logic       restart;
  logic       cover_bit;
  logic       phase_pending;
  logic       has_work;
  logic       gated_clk;

  assign busy       = (step != 4'd0);
  assign dmrs_ready = ~busy | (step == 4'd15);

  assign has_work = dmrs_start | busy | phase_pending | loop_update_valid | dmrs_done | estimate_valid;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= 4'd0;
    end else if (dmrs_start) begin
      step <= 4'd1;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dmrs_start) begin
      allocation <= dmrs_allocation;
      first      <= dmrs_first;
      restart    <= dmrs_restart | dmrs_first;
      cover_bit  <= desc_cover[dmrs_allocation][dmrs_cover_index];
    end
  end

  // --------------------------------------------------------------------------
  // DMRS samples
  // --------------------------------------------------------------------------
  logic signed [11:0] sample_i [4];
  logic signed [11:0] sample_q [4];
  logic [4:0]         slot_number;

  always_ff @(posedge gated_clk) begin
    if (step == 4'd2) begin
      sample_i[0] <= slot_read_data[11:0];
      sample_q[0] <= slot_read_data[23:12];
      sample_i[1] <= slot_read_data[35:24];
      sample_q[1] <= slot_read_data[47:36];
      slot_number <= slot_read_data[63:59];
    end
    if (step == 4'd3) begin
      sample_i[2] <= slot_read_data[11:0];
      sample_q[2] <= slot_read_data[23:12];
      sample_i[3] <= slot_read_data[35:24];
      sample_q[3] <= slot_read_data[47:36];
    end
  end

  // --------------------------------------------------------------------------
  // Phase and rotation table
  // --------------------------------------------------------------------------
  logic [15:0]        theta;
  logic [15:0]        frequency;
  logic [15:0]        theta_read;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign theta_read = first ? 16'd0 : context_read_data[15:0];

  sincos_table u_sincos_table (
    .index  (theta_read[15:6]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge gated_clk) begin
    if (step == 4'd3) begin
      theta     <= theta_read;
      frequency <= first ? 16'd0 : context_read_data[31:16];
      cosine    <= table_cosine;
      sine      <= table_sine;
    end
  end

  // --------------------------------------------------------------------------
  // DMRS sign and strip
  // --------------------------------------------------------------------------
  logic [30:0]              dmrs_x1;
  logic [30:0]              dmrs_x2;
  logic [61:0]              dmrs_next;
  logic                     sigma;
  logic signed [13:0]       strip_re [4];
  logic signed [13:0]       strip_im [4];

  assign dmrs_x1 = first ? GOLD_X1_INIT : context_read_data[30:0];
  assign dmrs_x2 = first ? DMRS_X2_INIT : context_read_data[61:31];
  assign sigma   = dmrs_x1[0] ^ dmrs_x2[0] ^ cover_bit;

  always_ff @(posedge gated_clk) begin
    if (step == 4'd4) begin
      dmrs_next <= advance_gold(dmrs_x1, dmrs_x2, 1);
      for (int a = 0; a < 4; a++) begin
        strip_re[a] <= sigma ? -(14'(sample_i[a]) + 14'(sample_q[a])) : 14'(sample_i[a]) + 14'(sample_q[a]);
        strip_im[a] <= sigma ? -(14'(sample_q[a]) - 14'(sample_i[a])) : 14'(sample_q[a]) - 14'(sample_i[a]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------
  // One complex multiplier serves the four antennas in steps 5 to 8, and the
  // products are summed one step later.
  logic [1:0]         rotate_antenna;
  logic               rotate_active;
  logic               sum_active;
  logic [1:0]         sum_antenna;
  logic signed [13:0] rotate_re;
  logic signed [13:0] rotate_im;
  logic signed [25:0] product_rc;
  logic signed [25:0] product_is;
  logic signed [25:0] product_ic;
  logic signed [25:0] product_rs;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;

  logic signed [15:0] estimate_re [4];
  logic signed [15:0] estimate_im [4];

  assign rotate_active  = (step >= 4'd5) & (step <= 4'd8);
  assign rotate_antenna = 2'(step - 4'd5);
  assign sum_active     = (step >= 4'd6) & (step <= 4'd9);
  assign sum_antenna    = 2'(step - 4'd6);
  assign rotate_re      = strip_re[rotate_antenna];
  assign rotate_im      = strip_im[rotate_antenna];

  always_ff @(posedge gated_clk) begin
    if (rotate_active) begin
      product_rc <= rotate_re * cosine;
      product_is <= rotate_im * sine;
      product_ic <= rotate_im * cosine;
      product_rs <= rotate_re * sine;
    end
  end

  assign sum_re = 27'(product_rc) + 27'(product_is);
  assign sum_im = 27'(product_ic) - 27'(product_rs);

  always_ff @(posedge gated_clk) begin
    if (sum_active) begin
      estimate_re[sum_antenna] <= 16'(sum_re >>> 11);
      estimate_im[sum_antenna] <= 16'(sum_im >>> 11);
    end
  end

  // --------------------------------------------------------------------------
  // Averages and previous estimates
  // --------------------------------------------------------------------------
  // Estimate a is usable in step 7 + a, and the averages of antennas 0 and 1
  // arrive in step 5, those of 2 and 3 in step 6.
  logic signed [15:0] average_re [4];
  logic signed [15:0] average_im [4];
  logic signed [15:0] previous_re [4];
  logic signed [15:0] previous_im [4];
  logic               average_active;
  logic [1:0]         average_antenna;
  logic signed [16:0] delta_re;
  logic signed [16:0] delta_im;

  assign average_active  = (step >= 4'd7) & (step <= 4'd10);
  assign average_antenna = 2'(step - 4'd7);
  assign delta_re        = 17'(estimate_re[average_antenna]) - 17'(average_re[average_antenna]);
  assign delta_im        = 17'(estimate_im[average_antenna]) - 17'(average_im[average_antenna]);

  always_ff @(posedge gated_clk) begin
    if (step == 4'd5) begin
      average_re[0] <= context_read_data[15:0];
      average_im[0] <= context_read_data[31:16];
      average_re[1] <= context_read_data[47:32];
      average_im[1] <= context_read_data[63:48];
    end
    if (step == 4'd6) begin
      average_re[2] <= context_read_data[15:0];
      average_im[2] <= context_read_data[31:16];
      average_re[3] <= context_read_data[47:32];
      average_im[3] <= context_read_data[63:48];
    end
    if (average_active) begin
      if (first) begin
        average_re[average_antenna] <= estimate_re[average_antenna];
        average_im[average_antenna] <= estimate_im[average_antenna];
      end else begin
        average_re[average_antenna] <= average_re[average_antenna] + 16'(delta_re >>> avg_shift);
        average_im[average_antenna] <= average_im[average_antenna] + 16'(delta_im >>> avg_shift);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == 4'd7) begin
      previous_re[0] <= context_read_data[15:0];
      previous_im[0] <= context_read_data[31:16];
      previous_re[1] <= context_read_data[47:32];
      previous_im[1] <= context_read_data[63:48];
    end
    if (step == 4'd8) begin
      previous_re[2] <= context_read_data[15:0];
      previous_im[2] <= context_read_data[31:16];
      previous_re[3] <= context_read_data[47:32];
      previous_im[3] <= context_read_data[63:48];
    end
  end

  // --------------------------------------------------------------------------
  // Scrambling sequence
  // --------------------------------------------------------------------------
  logic [30:0] c_init;
  logic [30:0] scramble_x1;
  logic [30:0] scramble_x2;
  logic [30:0] scramble_x2_init;
  logic [61:0] scramble_next;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      scramble_x2_init[k] = ^(c_init & SCRAMBLE_X2_ROW[k]);
    end
  end

  assign scramble_x1 = restart ? GOLD_X1_INIT : context_read_data[30:0];
  assign scramble_x2 = restart ? scramble_x2_init : context_read_data[61:31];

  always_ff @(posedge gated_clk) begin
    if (step == 4'd8) begin
      c_init <= desc_c_init[allocation];
    end
    if (step == 4'd9) begin
      estimate_scrambling <= scramble_x1[5:0] ^ scramble_x2[5:0];
      scramble_next       <= advance_gold(scramble_x1, scramble_x2, 6);
    end
  end

  // --------------------------------------------------------------------------
  // Frequency loop hand-off
  // --------------------------------------------------------------------------
  logic       loop_active;
  logic [1:0] loop_antenna;

  // Antenna a goes out in step 8 + a, once its previous estimate is in
  assign loop_active  = (step >= 4'd8) & (step <= 4'd11);
  assign loop_antenna = 2'(step - 4'd8);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      loop_start         <= 1'b0;
      loop_antenna_valid <= 1'b0;
      estimate_valid     <= 1'b0;
    end else begin
      loop_start         <= (step == 4'd8);
      loop_antenna_valid <= loop_active;
      estimate_valid     <= (step == 4'd11);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == 4'd8) begin
      loop_allocation <= allocation;
      loop_first      <= first;
      loop_theta      <= theta;
      loop_frequency  <= frequency;
    end
    if (loop_active) begin
      loop_estimate_re <= estimate_re[loop_antenna];
      loop_estimate_im <= estimate_im[loop_antenna];
      loop_previous_re <= first ? estimate_re[loop_antenna] : previous_re[loop_antenna];
      loop_previous_im <= first ? estimate_im[loop_antenna] : previous_im[loop_antenna];
    end
  end

  assign estimate_allocation = allocation;
  assign estimate_average    = {average_im[3], average_re[3], average_im[2], average_re[2],
                                average_im[1], average_re[1], average_im[0], average_re[0]};
  assign estimate_slot       = slot_number;

  // --------------------------------------------------------------------------
  // Context table port
  // --------------------------------------------------------------------------
  // The loop's phase word waits in phase_pending for a step in which the
  // sequence leaves the port free. dmrs_done follows its write, so the next
  // DMRS of the same allocation reads the new phase.
  logic        sequence_read;
  logic        sequence_write;
  logic [2:0]  sequence_word;
  logic [63:0] sequence_data;
  logic        phase_write;
  logic [4:0]  phase_allocation;
  logic [31:0] phase_word;

  always_comb begin
    sequence_read  = 1'b0;
    sequence_write = 1'b0;
    sequence_word  = WORD_PHASE;
    sequence_data  = 64'd0;
    if (dmrs_start) begin
      sequence_read = ~dmrs_first;
      sequence_word = WORD_PHASE;
    end else begin
      case (step)
        4'd1 : begin
          sequence_read = ~first;
          sequence_word = WORD_DMRS;
        end
        4'd2 : begin
          sequence_read = ~first;
          sequence_word = WORD_AVERAGE_LOW;
        end
        4'd3 : begin
          sequence_read = ~first;
          sequence_word = WORD_AVERAGE_HIGH;
        end
        4'd4 : begin
          sequence_read = ~first;
          sequence_word = WORD_PREVIOUS_LOW;
        end
        4'd5 : begin
          sequence_read = ~first;
          sequence_word = WORD_PREVIOUS_HIGH;
        end
        4'd6 : begin
          sequence_read = ~restart;
          sequence_word = WORD_SCRAMBLE;
        end
        4'd7 : begin
          sequence_write = 1'b1;
          sequence_word  = WORD_DMRS;
          sequence_data  = {2'd0, dmrs_next};
        end
        4'd8 : begin
          sequence_write = 1'b1;
          sequence_word  = WORD_PREVIOUS_LOW;
          sequence_data  = {estimate_im[1], estimate_re[1], estimate_im[0], estimate_re[0]};
        end
        4'd9 : begin
          sequence_write = 1'b1;
          sequence_word  = WORD_AVERAGE_LOW;
          sequence_data  = {average_im[1], average_re[1], average_im[0], average_re[0]};
        end
        4'd10 : begin
          sequence_write = 1'b1;
          sequence_word  = WORD_PREVIOUS_HIGH;
          sequence_data  = {estimate_im[3], estimate_re[3], estimate_im[2], estimate_re[2]};
        end
        4'd11 : begin
          sequence_write = 1'b1;
          sequence_word  = WORD_AVERAGE_HIGH;
          sequence_data  = {average_im[3], average_re[3], average_im[2], average_re[2]};
        end
        4'd12 : begin
          sequence_write = 1'b1;
          sequence_word  = WORD_SCRAMBLE;
          sequence_data  = {2'd0, scramble_next};
        end
        default : begin
        end
      endcase
    end
  end

  assign phase_write = phase_pending & ~dmrs_start & ((step == 4'd0) | (step >= 4'd13));

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      context_enable <= 1'b0;
      context_write  <= 1'b0;
      phase_pending  <= 1'b0;
      dmrs_done      <= 1'b0;
    end else begin
      context_enable <= sequence_read | sequence_write | phase_write;
      context_write  <= sequence_write | phase_write;
      phase_pending  <= loop_update_valid | (phase_pending & ~phase_write);
      dmrs_done      <= phase_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (loop_update_valid) begin
      phase_allocation <= loop_update_allocation;
      phase_word       <= {loop_next_frequency, loop_next_theta};
    end
    if (phase_write) begin
      context_address      <= {phase_allocation, WORD_PHASE};
      context_write_data   <= {32'd0, phase_word};
      dmrs_done_allocation <= phase_allocation;
    end else begin
      context_address    <= {dmrs_start ? dmrs_allocation : allocation, sequence_word};
      context_write_data <= sequence_data;
    end
  end

  // --------------------------------------------------------------------------
  // Gold sequence stepping
  // --------------------------------------------------------------------------
  function automatic logic [61:0] advance_gold(input logic [30:0] x1, input logic [30:0] x2, input int steps);
    logic [30:0] next_x1;
    logic [30:0] next_x2;
    next_x1 = x1;
    next_x2 = x2;
    for (int i = 0; i < steps; i++) begin
      next_x1 = {next_x1[3] ^ next_x1[0], next_x1[30:1]};
      next_x2 = {next_x2[3] ^ next_x2[2] ^ next_x2[1] ^ next_x2[0], next_x2[30:1]};
    end
    return {next_x2, next_x1};
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      start_when_ready : assert (!(dmrs_start & busy & (step != 4'd15)));
      phase_not_lost : assert (!(loop_update_valid & phase_pending & ~phase_write));
    end
  end

endmodule
