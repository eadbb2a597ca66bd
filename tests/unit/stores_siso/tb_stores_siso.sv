// ============================================================================
// tb_stores_siso.sv : random SISO halves for the release 1.2 comparison
// ============================================================================
`timescale 1ns / 1ps

module tb_stores_siso;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int   running = 0;

  always #4 clk = ~clk;

  initial begin
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
  end

  // One SISO as the chip has it, and one of four at a quarter of the length
  siso_driver #(.SEGMENT_MAX (448), .RUNS (300), .SEED (11)) u_single (.*);
  siso_driver #(.SEGMENT_MAX (112), .RUNS (700), .SEED (23)) u_quarter (.*);

  initial begin
    #1;
    wait (running == 0);
    repeat (8) @(negedge clk);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_stores_siso timed out");
  end

endmodule

module siso_driver #(
  parameter int SEGMENT_MAX = 112,
  parameter int RUNS        = 100,
  parameter int SEED        = 1
) (
  input logic clk,
  input logic reset_n,
  ref   int   running
);

  localparam int M        = 11;
  localparam int SISOS    = 448 / SEGMENT_MAX;

  logic              scan_en = 1'b0;
  logic [8:0]        segment_length = 9'd40;
  logic              half = 1'b0;
  logic              first_iteration = 1'b1;
  logic              first_segment = 1'b1;
  logic              last_segment = 1'b1;
  logic              start = 1'b0;
  logic signed [5:0] systematic = '0;
  logic signed [5:0] parity = '0;
  logic signed [7:0] apriori = '0;
  logic [7:0][M-1:0] alpha_neighbour = '0;
  logic [7:0][M-1:0] beta_neighbour = '0;
  logic [7:0][M-1:0] alpha_boundary;
  logic [7:0][M-1:0] beta_boundary;
  logic              window_next;
  logic              result_valid;
  logic signed [7:0] extrinsic;
  logic              decision;
  logic              finished;

  siso_pair #(
    .METRIC_WIDTH (M),
    .SEGMENT_MAX  (SEGMENT_MAX)
  ) u_pair (.*);

  // Soft values near the extremes a quarter of the time
  function automatic logic [7:0] soft_value(input int bits);
    int limit;
    limit = 1 << (bits - 1);
    if ($urandom_range(3) == 0) begin
      return 8'($urandom_range(1) ? limit - 1 - $urandom_range(2) : -limit + $urandom_range(2));
    end
    return 8'(int'($urandom_range(2 * limit - 1)) - limit);
  endfunction

  function automatic logic [7:0][M-1:0] random_metrics();
    logic [7:0][M-1:0] metrics;
    for (int state = 0; state < 8; state++) begin
      metrics[state] = M'(int'($urandom_range(511)) - 256);
    end
    return metrics;
  endfunction

  // Lengths K / P of the code blocks, now and then the largest or smallest
  function automatic logic [8:0] draw_length();
    int k;
    case ($urandom_range(7))
      0:       k = 448;
      1:       k = 40;
      default: k = 40 + 8 * $urandom_range(51);
    endcase
    return 9'(k / SISOS);
  endfunction

  initial begin
    void'($urandom(SEED));
    running++;
    wait (reset_n);
    repeat (2) @(negedge clk);
    for (int run = 0; run < RUNS; run++) begin
      segment_length  = draw_length();
      half            = 1'($urandom_range(1));
      first_iteration = ($urandom_range(3) == 0);
      first_segment   = 1'($urandom_range(1));
      last_segment    = 1'($urandom_range(1));
      alpha_neighbour = $urandom_range(1) ? alpha_boundary : random_metrics();
      beta_neighbour  = $urandom_range(1) ? beta_boundary : random_metrics();
      for (int step = 0; step < int'(segment_length); step++) begin
        start      = (step == 0);
        systematic = 6'(soft_value(6));
        parity     = 6'(soft_value(6));
        apriori    = soft_value(8);
        @(negedge clk);
      end
      start = 1'b0;
      while (!finished) begin
        systematic = 6'(soft_value(6));
        parity     = 6'(soft_value(6));
        apriori    = soft_value(8);
        @(negedge clk);
      end
      repeat ($urandom_range(1, 8)) @(negedge clk);
    end
    running--;
  end

endmodule
