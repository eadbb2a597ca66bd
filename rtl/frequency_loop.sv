// ============================================================================
// frequency_loop.sv : DMRS correlation, CORDIC, loop filter and NCO update
// ============================================================================
module frequency_loop
  import npusch_constants::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [23:0]        activate_pulse,

  input  logic               loop_start,
  input  logic [4:0]         loop_allocation,
  input  logic               loop_first,
  input  logic [15:0]        loop_theta,
  input  logic [15:0]        loop_frequency,
  input  logic               loop_antenna_valid,
  input  logic [15:0]        loop_estimate_re,
  input  logic [15:0]        loop_estimate_im,
  input  logic [15:0]        loop_previous_re,
  input  logic [15:0]        loop_previous_im,

  output logic               loop_update_valid,
  output logic [4:0]         loop_update_allocation,
  output logic [15:0]        loop_base_theta,
  output logic [15:0]        loop_next_theta,
  output logic [15:0]        loop_next_frequency,

  output logic [23:0][9:0]   desc_correlation,
  output logic [23:0][15:0]  desc_frequency
);

  localparam int XY_WIDTH = 19;

  typedef struct packed {
    logic [4:0]  allocation;
    logic        first;
    logic [15:0] theta;
    logic [15:0] frequency;
  } slot_info_t;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic product_valid;
  logic correlation_done;
  logic cordic_busy;
  logic finish_error;
  logic finish_phase;
  logic has_work;
  logic gated_clk;

  assign has_work = loop_start | loop_antenna_valid | product_valid | correlation_done | cordic_busy
                  | finish_error | finish_phase | loop_update_valid | (|activate_pulse);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Correlation
  // --------------------------------------------------------------------------
  // Products are formed one antenna per cycle from loop_start and summed a
  // cycle later.
  slot_info_t         correlation_info;
  logic [1:0]         product_antenna;
  logic [1:0]         antenna_count;
  logic signed [13:0] estimate_re;
  logic signed [13:0] estimate_im;
  logic signed [13:0] previous_re;
  logic signed [13:0] previous_im;
  logic signed [27:0] product_rr;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_ir;
  logic signed [27:0] product_ri;
  logic signed [30:0] correlation_re;
  logic signed [30:0] correlation_im;
  logic signed [30:0] base_re;
  logic signed [30:0] base_im;

  // Estimates lie within [-4096, 4095], since |I + jQ| <= 2048 sqrt(2) and
  // the rotation table never exceeds 2047.5 in magnitude, so 14 bits carry
  // them exactly.
  assign estimate_re = loop_estimate_re[13:0];
  assign estimate_im = loop_estimate_im[13:0];
  assign previous_re = loop_previous_re[13:0];
  assign previous_im = loop_previous_im[13:0];

  always_ff @(posedge gated_clk) begin
    if (loop_start) begin
      correlation_info <= '{allocation: loop_allocation, first: loop_first,
                            theta: loop_theta, frequency: loop_frequency};
    end
    if (loop_antenna_valid) begin
      product_rr      <= estimate_re * previous_re;
      product_ii      <= estimate_im * previous_im;
      product_ir      <= estimate_im * previous_re;
      product_ri      <= estimate_re * previous_im;
      product_antenna <= loop_start ? 2'd0 : antenna_count;
    end
  end

  assign base_re = (product_antenna == 2'd0) ? 31'sd0 : correlation_re;
  assign base_im = (product_antenna == 2'd0) ? 31'sd0 : correlation_im;

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      correlation_re <= base_re + 31'(product_rr) + 31'(product_ii);
      correlation_im <= base_im + 31'(product_ir) - 31'(product_ri);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid    <= 1'b0;
      correlation_done <= 1'b0;
      antenna_count    <= 2'd0;
    end else begin
      product_valid    <= loop_antenna_valid;
      correlation_done <= product_valid & (product_antenna == 2'd3);
      if (loop_antenna_valid) begin
        antenna_count <= loop_start ? 2'd1 : antenna_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC vectoring
  // --------------------------------------------------------------------------
  slot_info_t                  cordic_info;
  logic [3:0]                  iteration;
  logic signed [XY_WIDTH-1:0]  x0;
  logic signed [XY_WIDTH-1:0]  y0;
  logic signed [XY_WIDTH-1:0]  cordic_x;
  logic signed [XY_WIDTH-1:0]  cordic_y;
  logic [15:0]                 cordic_z;
  logic signed [XY_WIDTH-1:0]  shifted_x;
  logic signed [XY_WIDTH-1:0]  shifted_y;
  logic [15:0]                 angle;

  assign x0 = XY_WIDTH'(correlation_re >>> 12);
  assign y0 = XY_WIDTH'(correlation_im >>> 12);

  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;
  assign angle     = CORDIC_ANGLE[iteration];

  always_ff @(posedge gated_clk) begin
    if (correlation_done) begin
      cordic_info <= correlation_info;
      if (x0 < 0) begin
        cordic_x <= -x0;
        cordic_y <= -y0;
        cordic_z <= 16'd32768;
      end else begin
        cordic_x <= x0;
        cordic_y <= y0;
        cordic_z <= 16'd0;
      end
    end else if (cordic_busy) begin
      if (cordic_y >= 0) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + angle;
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - angle;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      cordic_busy <= 1'b0;
      iteration   <= 4'd0;
    end else if (correlation_done) begin
      cordic_busy <= 1'b1;
      iteration   <= 4'd0;
    end else if (cordic_busy) begin
      cordic_busy <= (iteration != 4'(CORDIC_STEPS - 1));
      iteration   <= iteration + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Loop filter and NCO
  // --------------------------------------------------------------------------
  logic [4:0]                 finish_allocation;
  logic [15:0]                finish_theta;
  logic [15:0]                finish_frequency;
  logic signed [15:0]         phase_error;
  logic signed [15:0]         error;
  logic signed [16:0]         frequency_sum;
  logic signed [15:0]         frequency_next;
  logic [9:0]                 correlation;
  logic [9:0]                 correlation_next;
  logic signed [XY_WIDTH-1:0] magnitude;
  logic [15:0]                theta_next;

  assign phase_error = cordic_info.first ? 16'sd0 : cordic_z;
  assign magnitude   = cordic_x >>> 5;

  always_comb begin
    if (cordic_info.first) begin
      correlation_next = 10'd0;
    end else if (magnitude > 1023) begin
      correlation_next = 10'd1023;
    end else begin
      correlation_next = 10'(magnitude);
    end
  end

  assign frequency_sum = 17'(signed'(cordic_info.frequency)) + 17'(phase_error >>> ki_shift);

  always_comb begin
    if (frequency_sum > 17'sd32767) begin
      frequency_next = 16'sd32767;
    end else if (frequency_sum < -17'sd32767) begin
      frequency_next = -16'sd32767;
    end else begin
      frequency_next = 16'(frequency_sum);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish_error) begin
      finish_allocation <= cordic_info.allocation;
      finish_theta      <= cordic_info.theta;
      finish_frequency  <= frequency_next;
      error             <= phase_error;
      correlation       <= correlation_next;
    end
  end

  assign theta_next = finish_theta + 16'(7 * 32'(signed'(finish_frequency))) + 16'(error >>> kp_shift);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      finish_error      <= 1'b0;
      finish_phase      <= 1'b0;
      loop_update_valid <= 1'b0;
    end else begin
      finish_error      <= cordic_busy & (iteration == 4'(CORDIC_STEPS - 1));
      finish_phase      <= finish_error;
      loop_update_valid <= finish_phase;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish_phase) begin
      loop_update_allocation <= finish_allocation;
      loop_base_theta        <= finish_theta;
      loop_next_theta        <= theta_next;
      loop_next_frequency    <= finish_frequency;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // One gate per allocation, open only when its status changes
  logic [23:0] status_update;
  logic [23:0] status_clk;

  for (genvar n = 0; n < 24; n++) begin : g_status
    assign status_update[n] = activate_pulse[n] | (finish_phase & (finish_allocation == 5'(n)));

    clock_gate u_status_gate (
      .clk         (gated_clk),
      .enable      (status_update[n]),
      .test_enable (scan_en),
      .gated_clk   (status_clk[n])
    );

    always_ff @(posedge status_clk[n] or negedge reset_n) begin
      if (!reset_n) begin
        desc_correlation[n] <= 10'd0;
        desc_frequency[n]   <= 16'd0;
      end else if (activate_pulse[n]) begin
        desc_correlation[n] <= 10'd0;
        desc_frequency[n]   <= 16'd0;
      end else begin
        desc_correlation[n] <= correlation;
        desc_frequency[n]   <= finish_frequency;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      cordic_free : assert (!(correlation_done & cordic_busy));
      start_at_first_antenna : assert (!(loop_start & !loop_antenna_valid));
      estimate_range : assert (!loop_antenna_valid
                               | ((16'(signed'(estimate_re)) == loop_estimate_re)
                                & (16'(signed'(estimate_im)) == loop_estimate_im)
                                & (16'(signed'(previous_re)) == loop_previous_re)
                                & (16'(signed'(previous_im)) == loop_previous_im)));
    end
  end

endmodule
