// ============================================================================
// tb_siso.sv : SISO against unbounded metrics, 11-bit and 10-bit
// ============================================================================
`timescale 1ns / 1ps

module tb_siso;

  localparam int STEPS = 64;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Devices at the planned width and one bit less
  // ---------------------------------------------------------------------------
  logic                    start;
  logic                    first_iteration;
  logic signed [5:0]       systematic;
  logic signed [5:0]       parity;
  logic signed [7:0]       apriori;

  logic                    wide_window_next;
  logic                    wide_valid;
  logic signed [7:0]       wide_extrinsic;
  logic                    wide_decision;
  logic                    wide_finished;
  logic [7:0][10:0]        wide_alpha_boundary;
  logic [7:0][10:0]        wide_beta_boundary;

  logic                    narrow_window_next;
  logic                    narrow_valid;
  logic signed [7:0]       narrow_extrinsic;
  logic                    narrow_decision;
  logic                    narrow_finished;
  logic [7:0][9:0]         narrow_alpha_boundary;
  logic [7:0][9:0]         narrow_beta_boundary;

  siso #(
    .METRIC_WIDTH (11),
    .SEGMENT_MAX  (STEPS)
  ) u_wide (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .segment_length  (9'(STEPS)),
    .half            (1'b0),
    .first_iteration (first_iteration),
    .first_segment   (1'b1),
    .last_segment    (1'b1),
    .start           (start),
    .systematic      (systematic),
    .parity          (parity),
    .apriori         (apriori),
    .alpha_neighbour ('0),
    .beta_neighbour  ('0),
    .alpha_boundary  (wide_alpha_boundary),
    .beta_boundary   (wide_beta_boundary),
    .window_next     (wide_window_next),
    .result_valid    (wide_valid),
    .extrinsic       (wide_extrinsic),
    .decision        (wide_decision),
    .finished        (wide_finished)
  );

  siso #(
    .METRIC_WIDTH (10),
    .SEGMENT_MAX  (STEPS)
  ) u_narrow (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .segment_length  (9'(STEPS)),
    .half            (1'b0),
    .first_iteration (first_iteration),
    .first_segment   (1'b1),
    .last_segment    (1'b1),
    .start           (start),
    .systematic      (systematic),
    .parity          (parity),
    .apriori         (apriori),
    .alpha_neighbour ('0),
    .beta_neighbour  ('0),
    .alpha_boundary  (narrow_alpha_boundary),
    .beta_boundary   (narrow_beta_boundary),
    .window_next     (narrow_window_next),
    .result_valid    (narrow_valid),
    .extrinsic       (narrow_extrinsic),
    .decision        (narrow_decision),
    .finished        (narrow_finished)
  );

  // ---------------------------------------------------------------------------
  // Reference with unbounded metrics
  // ---------------------------------------------------------------------------
  // Loop bounds are kept in a variable so that the simulator does not unroll
  // the reference loops.
  int step_count = STEPS;
  int step_systematic [STEPS];
  int step_parity     [STEPS];
  int step_apriori    [STEPS];
  int expected_lambda [STEPS];
  int alpha_reference [STEPS+1][8];
  int beta_at_window  [8];

  function automatic int feedback_of(int state, int bit_u);
    return bit_u ^ ((state >> 1) & 1) ^ (state & 1);
  endfunction

  function automatic int next_of(int state, int bit_u);
    return 4 * feedback_of(state, bit_u) + (state >> 1);
  endfunction

  function automatic int gamma_of(int state, int bit_u, int step);
    int bit_c;
    int value;
    bit_c = feedback_of(state, bit_u) ^ ((state >> 2) & 1) ^ (state & 1);
    value = 0;
    if (bit_u == 0) begin
      value += step_systematic[step] + step_apriori[step];
    end
    if (bit_c == 0) begin
      value += step_parity[step];
    end
    return value;
  endfunction

  function automatic int larger(int first, int second);
    return (first > second) ? first : second;
  endfunction

  // One half over two windows. The end of window 0 takes the beta of step 32
  // from the previous pass, except in the first iteration.
  task automatic reference_half(input bit first);
    int beta [8];
    int beta_new [8];
    int stored [8];
    int best [2];
    for (int state = 0; state < 8; state++) begin
      alpha_reference[0][state] = (state == 0) ? 0 : -256;
    end
    for (int step = 0; step < step_count; step++) begin
      for (int state = 0; state < 8; state++) begin
        alpha_reference[step+1][state] = -(1 << 30);
      end
      for (int state = 0; state < 8; state++) begin
        for (int bit_u = 0; bit_u < 2; bit_u++) begin
          alpha_reference[step+1][next_of(state, bit_u)] =
            larger(alpha_reference[step+1][next_of(state, bit_u)],
                   alpha_reference[step][state] + gamma_of(state, bit_u, step));
        end
      end
    end
    for (int window = 0; window < step_count / 32; window++) begin
      for (int state = 0; state < 8; state++) begin
        beta[state] = (first || window == step_count / 32 - 1) ? 0 : beta_at_window[state];
      end
      for (int step = 32 * window + 31; step >= 32 * window; step--) begin
        best = '{-(1 << 30), -(1 << 30)};
        for (int state = 0; state < 8; state++) begin
          beta_new[state] = -(1 << 30);
          for (int bit_u = 0; bit_u < 2; bit_u++) begin
            best[bit_u] = larger(best[bit_u], alpha_reference[step][state]
                                 + gamma_of(state, bit_u, step) + beta[next_of(state, bit_u)]);
            beta_new[state] = larger(beta_new[state],
                                     beta[next_of(state, bit_u)] + gamma_of(state, bit_u, step));
          end
        end
        expected_lambda[step] = best[0] - best[1];
        beta = beta_new;
      end
      if (window == 1) begin
        stored = beta;
      end
    end
    beta_at_window = stored;
  endtask

  function automatic int scale_of(int value);
    int quarter;
    quarter = (3 * value) >>> 2;
    if (quarter > 127) begin
      return 127;
    end
    if (quarter < -127) begin
      return -127;
    end
    return quarter;
  endfunction

  // ---------------------------------------------------------------------------
  // Result checking
  // ---------------------------------------------------------------------------
  // Results leave window by window, each from its last step down.
  int wide_index;
  int output_index;
  int narrow_index;
  int wide_errors;
  int narrow_errors;
  int order_errors;
  logic wide_window_seen;

  function automatic int step_of(int index);
    return 32 * (index / 32) + 31 - (index % 32);
  endfunction

  always @(negedge clk) begin
    if (u_wide.lambda_valid) begin
      int step;
      int expected;
      step = step_of(wide_index);
      expected = expected_lambda[step] - step_systematic[step] - step_apriori[step];
      if (int'(u_wide.lambda_extrinsic) != expected) begin
        wide_errors++;
        $display("11-bit step %0d: extrinsic %0d, expected %0d", step,
                 u_wide.lambda_extrinsic, expected);
      end
      wide_index++;
    end
    if (wide_valid) begin
      int step;
      step = step_of(output_index);
      if (int'(wide_extrinsic) != scale_of(expected_lambda[step] - step_systematic[step]
                                           - step_apriori[step])
          || wide_decision != (expected_lambda[step] < 0)) begin
        wide_errors++;
        $display("11-bit step %0d: scaled output or decision wrong", step);
      end
    end
    if (wide_valid && (output_index % 32 == 0) != wide_window_seen) begin
      order_errors++;
    end
    if (wide_valid) begin
      output_index++;
    end
    wide_window_seen = wide_window_next;
    if (u_narrow.lambda_valid) begin
      int step;
      step = step_of(narrow_index);
      if (int'(u_narrow.lambda_extrinsic)
          != expected_lambda[step] - step_systematic[step] - step_apriori[step]) begin
        narrow_errors++;
      end
      narrow_index++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic run_half(input bit first);
    reference_half(first);
    wide_index = 0;
    output_index = 0;
    narrow_index = 0;
    first_iteration = first;
    for (int step = 0; step < step_count; step++) begin
      @(negedge clk);
      start      = (step == 0);
      systematic = 6'(step_systematic[step]);
      parity     = 6'(step_parity[step]);
      apriori    = 8'(step_apriori[step]);
    end
    @(negedge clk);
    start = 1'b0;
    wait (wide_finished);
    repeat (4) @(negedge clk);
    if (wide_index != STEPS || output_index != STEPS || narrow_index != STEPS) begin
      order_errors++;
    end
  endtask

  int passed;
  int failed;

  task automatic score(input string name, input int errors);
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

  initial begin
    int extreme_errors_before;
    int case_errors;
    start           = 1'b0;
    first_iteration = 1'b1;
    systematic      = '0;
    parity          = '0;
    apriori         = '0;
    wide_errors     = 0;
    narrow_errors   = 0;
    order_errors    = 0;
    wide_window_seen = 1'b0;
    passed          = 0;
    failed          = 0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // Every input held at either extreme for 64 steps
    for (int corner = 0; corner < 8; corner++) begin
      case_errors = wide_errors + order_errors;
      for (int step = 0; step < step_count; step++) begin
        step_systematic[step] = corner[0] ? 31 : -32;
        step_parity[step]     = corner[1] ? 31 : -32;
        step_apriori[step]    = corner[2] ? 127 : -128;
      end
      run_half(1'b1);
      score($sformatf("corner %0d", corner), wide_errors + order_errors - case_errors);
    end
    extreme_errors_before = narrow_errors;

    // Extremes chosen per step
    for (int run = 0; run < 8; run++) begin
      case_errors = wide_errors + order_errors;
      for (int step = 0; step < step_count; step++) begin
        step_systematic[step] = ($urandom_range(1) != 0) ? 31 : -32;
        step_parity[step]     = ($urandom_range(1) != 0) ? 31 : -32;
        step_apriori[step]    = ($urandom_range(1) != 0) ? 127 : -128;
      end
      run_half(1'b1);
      score($sformatf("mixed extremes %0d", run), wide_errors + order_errors - case_errors);
    end

    // Random values, then a second iteration from the stored boundary
    for (int run = 0; run < 4; run++) begin
      case_errors = wide_errors + order_errors;
      for (int step = 0; step < step_count; step++) begin
        step_systematic[step] = $urandom_range(63) - 32;
        step_parity[step]     = $urandom_range(63) - 32;
        step_apriori[step]    = $urandom_range(255) - 128;
      end
      run_half(1'b1);
      run_half(1'b0);
      score($sformatf("random with boundary %0d", run), wide_errors + order_errors - case_errors);
    end

    // The 10-bit device must go wrong on the held extremes
    if (extreme_errors_before == 0) begin
      failed++;
      $display("FAIL 10-bit metrics matched the reference on every extreme");
    end else begin
      passed++;
      $display("10-bit metrics: %0d wrong extrinsic values at the extremes", extreme_errors_before);
    end

    $display("siso: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "siso unit bench failed");
    end
    $finish;
  end

endmodule
