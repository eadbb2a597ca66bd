// ============================================================================
// siso.sv : max-log-MAP constituent decoder, one trellis step per cycle
// ============================================================================
module siso #(
  parameter int METRIC_WIDTH = 11,
  parameter int SEGMENT_MAX  = 112
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic [8:0]                         segment_length,
  input  logic                               half,
  input  logic                               first_iteration,
  input  logic                               first_segment,
  input  logic                               last_segment,

  input  logic                               start,
  input  logic signed [5:0]                  systematic,
  input  logic signed [5:0]                  parity,
  input  logic signed [7:0]                  apriori,

  input  logic [7:0][METRIC_WIDTH-1:0]       alpha_neighbour,
  input  logic [7:0][METRIC_WIDTH-1:0]       beta_neighbour,
  output logic [7:0][METRIC_WIDTH-1:0]       alpha_boundary,
  output logic [7:0][METRIC_WIDTH-1:0]       beta_boundary,

  output logic                               window_next,
  output logic                               result_valid,
  output logic signed [7:0]                  extrinsic,
  output logic                               decision,
  output logic                               finished
);

  localparam int M             = METRIC_WIDTH;
  localparam int WINDOWS_MAX   = (SEGMENT_MAX + 31) / 32;
  localparam int WINDOW_BITS   = (WINDOWS_MAX > 1) ? $clog2(WINDOWS_MAX) : 1;
  localparam int SUM_WIDTH     = M + 1;
  localparam int GROUP_WIDTH   = M + 2;
  localparam int LAMBDA_WIDTH  = M + 3;
  localparam int STORE_GROUP   = 4;
  localparam int GROUP_SHIFT   = $clog2(STORE_GROUP);
  localparam int LIFO_GROUPS   = 32 / STORE_GROUP;
  localparam int BETA_GROUPS   = (WINDOWS_MAX + STORE_GROUP - 1) / STORE_GROUP;

  typedef logic [7:0][M-1:0] metric_vector_t;
  typedef logic signed [M-1:0] metric_difference_t;

  // ---------------------------------------------------------------------------
  // Trellis
  // ---------------------------------------------------------------------------
  // State s = 4 s1 + 2 s2 + s3, feedback a = u ^ s2 ^ s3, next = 4 a + 2 s1 + s2.
  function automatic int next_state(input int state, input int bit_u);
    int feedback;
    begin
      feedback   = bit_u ^ ((state >> 1) & 1) ^ (state & 1);
      next_state = 4 * feedback + (state >> 1);
    end
  endfunction

  function automatic int parity_bit(input int state, input int bit_u);
    int feedback;
    begin
      feedback   = bit_u ^ ((state >> 1) & 1) ^ (state & 1);
      parity_bit = feedback ^ ((state >> 2) & 1) ^ (state & 1);
    end
  endfunction

  // Branch metric of transition (u, c)
  function automatic logic [M-1:0] branch_metric(input int bit_u, input int bit_c,
                                          input logic signed [8:0] both,
                                          input logic signed [8:0] systematic_apriori,
                                          input logic signed [8:0] parity_only);
    logic signed [8:0] value;
    begin
      if (bit_u == 0 && bit_c == 0) begin
        value = both;
      end else if (bit_u == 0) begin
        value = systematic_apriori;
      end else if (bit_c == 0) begin
        value = parity_only;
      end else begin
        value = '0;
      end
      branch_metric = M'(value);
    end
  endfunction

  // Add-compare-select of a u = 0 and a u = 1 transition. The compare adds the
  // registered branch difference to the metric difference, so that it runs
  // beside the two sums rather than after them.
  function automatic logic [M-1:0] add_compare_select(input logic [M-1:0] metric_zero,
                                                      input logic [M-1:0] branch_zero,
                                                      input logic [M-1:0] metric_one,
                                                      input logic [M-1:0] branch_one,
                                                      input logic [M-1:0] branch_difference);
    logic [M-1:0] difference;
    begin
      difference = metric_zero - metric_one + branch_difference;
      add_compare_select = difference[M-1] ? metric_one + branch_one : metric_zero + branch_zero;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // Cycle c counts from start. Step c enters the forward pass while c < W. The
  // backward pass reads window j from cycle 32 (j + 1) on, so each window is
  // read back while the next one is pushed into the same LIFO slots.
  logic       running;
  logic [9:0] cycle;
  logic [9:0] backward_end;
  logic [3:0] last_window;
  logic [4:0] last_window_top;

  logic       forward_active;
  logic [4:0] forward_slot;
  logic       backward_active;
  logic [3:0] backward_window;
  logic [4:0] backward_step;
  logic [4:0] backward_top;
  logic [4:0] backward_slot;
  logic       backward_first;
  logic       backward_last;
  logic       backward_final;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      cycle   <= '0;
    end else if (start) begin
      running <= 1'b1;
      cycle   <= 10'd1;
    end else if (running) begin
      if (backward_active && backward_final) begin
        running <= 1'b0;
      end
      cycle <= cycle + 10'd1;
    end
  end

  // Segment registers, loaded once per half
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    backward_end    <= {1'b0, segment_length} + 10'd32;
    last_window     <= 4'((segment_length - 9'd1) >> 5);
    last_window_top <= 5'(segment_length - 9'd1);
  end

  assign forward_active = start || (running && cycle < {1'b0, segment_length});
  assign forward_slot   = start ? 5'd0 : (cycle[4:0] ^ {5{cycle[5]}});

  assign backward_active = running && cycle[9:5] != 5'd0 && cycle < backward_end;
  assign backward_window = 4'(cycle[9:5] - 5'd1);
  assign backward_step   = cycle[4:0];
  assign backward_top    = (backward_window == last_window) ? last_window_top : 5'd31;
  assign backward_slot   = (backward_top - backward_step) ^ {5{backward_window[0]}};
  assign backward_first  = backward_step == 5'd0;
  assign backward_last   = backward_step == backward_top;
  assign backward_final  = backward_last && backward_window == last_window;

  // ---------------------------------------------------------------------------
  // Forward input stage
  // ---------------------------------------------------------------------------
  logic signed [8:0] input_systematic_apriori;
  logic signed [8:0] input_both;
  logic signed [8:0] input_contrast;

  assign input_systematic_apriori = 9'(systematic) + 9'(apriori);
  assign input_both               = input_systematic_apriori + 9'(parity);
  assign input_contrast           = input_systematic_apriori - 9'(parity);

  logic                    forward_valid;
  logic [4:0]              forward_slot_delayed;
  logic signed [8:0]       forward_systematic_apriori;
  logic signed [5:0]       forward_parity;
  logic signed [8:0]       forward_both;
  logic signed [8:0]       forward_contrast;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= forward_active;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_active) begin
      forward_slot_delayed       <= forward_slot;
      forward_systematic_apriori <= input_systematic_apriori;
      forward_parity             <= parity;
      forward_both               <= input_both;
      forward_contrast           <= input_contrast;
    end
  end

  // ---------------------------------------------------------------------------
  // LIFOs
  // ---------------------------------------------------------------------------
  // A slot is read in the same cycle as it is overwritten, which returns the
  // older entry, so one 32-entry store serves the window being read back and
  // the window being pushed. Each entry has its own clock gate, opened only in
  // the cycle that writes it. Behind a closed gate a flop's clock rests low
  // and its master latch follows its D pin, so each group of four entries
  // takes its write data through an AND with the group's write condition, and
  // the D pins of the other groups rest at zero.
  logic [31:0][14:0] input_lifo;
  logic [31:0][6:0][M-1:0] alpha_lifo;
  logic [7:0][M-1:0] alpha;
  logic [6:0][M-1:0] alpha_normalized;
  logic [14:0] input_write_data;
  logic [LIFO_GROUPS-1:0][14:0] input_group_data;
  logic [LIFO_GROUPS-1:0][6:0][M-1:0] alpha_group_data;

  assign input_write_data = {input_systematic_apriori, parity};

  for (genvar group = 0; group < LIFO_GROUPS; group++) begin : g_lifo_group
    logic input_group_write;
    logic alpha_group_write;

    assign input_group_write       = forward_active && (forward_slot >> GROUP_SHIFT) == 5'(group);
    assign alpha_group_write       = forward_valid && (forward_slot_delayed >> GROUP_SHIFT) == 5'(group);
    assign input_group_data[group] = input_write_data & {15{input_group_write}};
    assign alpha_group_data[group] = alpha_normalized & {(7 * M){alpha_group_write}};
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_input_lifo
    logic entry_write;
    logic entry_clk;

    assign entry_write = forward_active && forward_slot == 5'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      input_lifo[slot] <= input_group_data[slot / STORE_GROUP];
    end
  end

  always_comb begin
    for (int state = 1; state < 8; state++) begin
      alpha_normalized[state-1] = alpha[state] - alpha[0];
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_alpha_lifo
    logic entry_write;
    logic entry_clk;

    assign entry_write = forward_valid && forward_slot_delayed == 5'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      alpha_lifo[slot] <= alpha_group_data[slot / STORE_GROUP];
    end
  end

  // ---------------------------------------------------------------------------
  // Forward recursion
  // ---------------------------------------------------------------------------
  metric_vector_t alpha_initial;
  metric_vector_t alpha_next;

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      if (first_segment) begin
        alpha_initial[state] = (state == 0) ? '0 : M'(-256);
      end else if (first_iteration) begin
        alpha_initial[state] = '0;
      end else begin
        alpha_initial[state] = alpha_neighbour[state];
      end
    end
  end

  // The u = 0 transition into each target goes first
  always_comb begin
    for (int target = 0; target < 8; target++) begin
      int state_zero;
      int state_one;
      int parity_zero;
      if (((target >> 2) ^ (target & 1)) == 0) begin
        state_zero = (target & 3) << 1;
        state_one  = state_zero + 1;
      end else begin
        state_one  = (target & 3) << 1;
        state_zero = state_one + 1;
      end
      parity_zero = parity_bit(state_zero, 0);
      alpha_next[target] = add_compare_select(
        alpha[state_zero],
        branch_metric(0, parity_zero,
                      forward_both, forward_systematic_apriori, 9'(forward_parity)),
        alpha[state_one],
        branch_metric(1, parity_zero ^ 1,
                      forward_both, forward_systematic_apriori, 9'(forward_parity)),
        (parity_zero == 0) ? M'(forward_both) : M'(forward_contrast));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      alpha <= alpha_initial;
    end else if (forward_valid) begin
      alpha <= alpha_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary metrics for the next iteration
  // ---------------------------------------------------------------------------
  metric_vector_t [1:0] alpha_store;
  metric_vector_t [1:0][WINDOWS_MAX-1:0] beta_store;
  metric_vector_t beta_captured;
  logic           forward_done;

  assign forward_done = forward_valid && !forward_active;

  for (genvar half_number = 0; half_number < 2; half_number++) begin : g_alpha_store
    logic entry_write;
    logic entry_clk;

    assign entry_write = forward_done && half == 1'(half_number);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      alpha_store[half_number] <= alpha_next;
    end
  end

  always_ff @(posedge start_clk) begin
    beta_captured <= beta_neighbour;
  end

  assign alpha_boundary = alpha_store[half];
  assign beta_boundary  = beta_store[half][0];

  // ---------------------------------------------------------------------------
  // Backward read stage
  // ---------------------------------------------------------------------------
  logic                     read_valid;
  logic                     read_first;
  logic                     read_last;
  logic                     read_final;
  logic [3:0]               read_window;
  logic [4:0]               read_slot;
  logic signed [8:0]        read_systematic_apriori;
  logic signed [5:0]        read_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= backward_active;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_active) begin
      read_first              <= backward_first;
      read_last               <= backward_last;
      read_final              <= backward_final;
      read_window             <= backward_window;
      read_slot               <= backward_slot;
      {read_systematic_apriori, read_parity} <= input_lifo[backward_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Backward branch stage
  // ---------------------------------------------------------------------------
  logic                     branch_valid;
  logic                     branch_last;
  logic                     branch_final;
  logic                     branch_first;
  logic [WINDOW_BITS-1:0]   branch_window;
  logic signed [8:0]        branch_systematic_apriori;
  logic signed [5:0]        branch_parity;
  logic signed [8:0]        branch_both;
  logic signed [8:0]        branch_contrast;
  logic [6:0][M-1:0]        branch_alpha;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      branch_first              <= read_first;
      branch_last               <= read_last;
      branch_final              <= read_final;
      branch_window             <= WINDOW_BITS'(read_window);
      branch_systematic_apriori <= read_systematic_apriori;
      branch_parity             <= read_parity;
      branch_both               <= read_systematic_apriori + 9'(read_parity);
      branch_contrast           <= read_systematic_apriori - 9'(read_parity);
      branch_alpha              <= alpha_lifo[read_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Backward recursion
  // ---------------------------------------------------------------------------
  metric_vector_t beta;
  metric_vector_t beta_next;
  metric_vector_t beta_initial;

  // Initial beta of the window in the read stage
  always_comb begin
    if (first_iteration) begin
      beta_initial = '0;
    end else if (read_window != last_window) begin
      beta_initial = beta_store[half][WINDOW_BITS'(read_window + 4'd1)];
    end else if (last_segment) begin
      beta_initial = '0;
    end else begin
      beta_initial = beta_captured;
    end
  end

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      int parity_zero;
      parity_zero = parity_bit(state, 0);
      beta_next[state] = add_compare_select(
        beta[next_state(state, 0)],
        branch_metric(0, parity_zero,
                      branch_both, branch_systematic_apriori, 9'(branch_parity)),
        beta[next_state(state, 1)],
        branch_metric(1, parity_zero ^ 1,
                      branch_both, branch_systematic_apriori, 9'(branch_parity)),
        (parity_zero == 0) ? M'(branch_both) : M'(branch_contrast));
    end
  end

  // Beta relative to state 0, kept beside beta for the Lambda stages
  metric_vector_t    beta_update_value;
  logic [6:0][M-1:0] beta_normalized;
  logic              beta_update;

  assign beta_update       = (read_valid && read_first) || branch_valid;
  assign beta_update_value = (read_valid && read_first) ? beta_initial : beta_next;

  always_ff @(posedge clk) begin
    if (beta_update) begin
      beta <= beta_update_value;
      for (int state = 1; state < 8; state++) begin
        beta_normalized[state-1] <= beta_update_value[state] - beta_update_value[0];
      end
    end
  end

  // Window w of a half is written once, at its last backward step. Each group
  // of four windows of a half takes its write data through an AND with the
  // group's write condition, so that the D pins of the other groups rest.
  for (genvar half_number = 0; half_number < 2; half_number++) begin : g_beta_store
    metric_vector_t [BETA_GROUPS-1:0] group_data;

    for (genvar group = 0; group < BETA_GROUPS; group++) begin : g_group
      logic group_write;

      assign group_write       = branch_valid && branch_last && half == 1'(half_number)
                              && (branch_window >> GROUP_SHIFT) == WINDOW_BITS'(group);
      assign group_data[group] = beta_next & {(8 * M){group_write}};
    end

    for (genvar window = 0; window < WINDOWS_MAX; window++) begin : g_window
      logic entry_write;
      logic entry_clk;

      assign entry_write = branch_valid && branch_last && half == 1'(half_number)
                        && branch_window == WINDOW_BITS'(window);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        beta_store[half_number][window] <= group_data[window / STORE_GROUP];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lambda pair stage
  // ---------------------------------------------------------------------------
  // Both vectors are taken relative to state 0. Their modulo differences are
  // exact while the spread stays below 2^(M-1), so the sums and the max below
  // need no modulo compare.
  logic signed [SUM_WIDTH-1:0] transition_sum [2][2][4];
  logic signed [SUM_WIDTH-1:0] pair_larger    [2][2][2];

  // Group (u, c) holds the four states with s1 ^ s2 = u ^ c, indexed by {s1, s3}
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      for (int bit_u = 0; bit_u < 2; bit_u++) begin
        metric_difference_t alpha_part;
        metric_difference_t beta_part;
        int                 target;
        target     = next_state(state, bit_u);
        alpha_part = (state == 0) ? '0 : metric_difference_t'(branch_alpha[state-1]);
        beta_part  = (target == 0) ? '0 : metric_difference_t'(beta_normalized[target-1]);
        transition_sum[bit_u][parity_bit(state, bit_u)][2 * (state >> 2) + (state & 1)] =
          SUM_WIDTH'(alpha_part) + SUM_WIDTH'(beta_part);
      end
    end
    for (int bit_u = 0; bit_u < 2; bit_u++) begin
      for (int bit_c = 0; bit_c < 2; bit_c++) begin
        for (int pair = 0; pair < 2; pair++) begin
          if (transition_sum[bit_u][bit_c][2*pair] > transition_sum[bit_u][bit_c][2*pair+1]) begin
            pair_larger[bit_u][bit_c][pair] = transition_sum[bit_u][bit_c][2*pair];
          end else begin
            pair_larger[bit_u][bit_c][pair] = transition_sum[bit_u][bit_c][2*pair+1];
          end
        end
      end
    end
  end

  logic                        pair_valid;
  logic                        pair_first;
  logic                        pair_final;
  logic signed [8:0]           pair_systematic_apriori;
  logic signed [5:0]           pair_parity;
  logic signed [SUM_WIDTH-1:0] pair_maximum [2][2][2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= branch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      pair_first              <= branch_first;
      pair_final              <= branch_final;
      pair_systematic_apriori <= branch_systematic_apriori;
      pair_parity             <= branch_parity;
      pair_maximum            <= pair_larger;
    end
  end

  // ---------------------------------------------------------------------------
  // Lambda group stage
  // ---------------------------------------------------------------------------
  logic signed [GROUP_WIDTH-1:0] group_larger [2][2];

  always_comb begin
    for (int bit_u = 0; bit_u < 2; bit_u++) begin
      for (int bit_c = 0; bit_c < 2; bit_c++) begin
        logic signed [SUM_WIDTH-1:0] larger;
        if (pair_maximum[bit_u][bit_c][0] > pair_maximum[bit_u][bit_c][1]) begin
          larger = pair_maximum[bit_u][bit_c][0];
        end else begin
          larger = pair_maximum[bit_u][bit_c][1];
        end
        if (bit_c == 0) begin
          group_larger[bit_u][bit_c] = GROUP_WIDTH'(larger) + GROUP_WIDTH'(pair_parity);
        end else begin
          group_larger[bit_u][bit_c] = GROUP_WIDTH'(larger);
        end
      end
    end
  end

  logic                          group_valid;
  logic                          group_first;
  logic                          group_final;
  logic signed [8:0]             group_systematic_apriori;
  logic signed [GROUP_WIDTH-1:0] group_maximum [2][2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      group_first              <= pair_first;
      group_final              <= pair_final;
      group_systematic_apriori <= pair_systematic_apriori;
      group_maximum            <= group_larger;
    end
  end

  // ---------------------------------------------------------------------------
  // Lambda extrinsic stage
  // ---------------------------------------------------------------------------
  // With lambda_s + lambda_a left out of the u = 0 candidates, the difference
  // of the two maxima is Lambda - lambda_s - lambda_a directly.
  logic signed [GROUP_WIDTH-1:0]  input_zero_max;
  logic signed [GROUP_WIDTH-1:0]  input_one_max;
  logic signed [LAMBDA_WIDTH-1:0] extrinsic_full;

  always_comb begin
    if (group_maximum[0][0] > group_maximum[0][1]) begin
      input_zero_max = group_maximum[0][0];
    end else begin
      input_zero_max = group_maximum[0][1];
    end
    if (group_maximum[1][0] > group_maximum[1][1]) begin
      input_one_max = group_maximum[1][0];
    end else begin
      input_one_max = group_maximum[1][1];
    end
    extrinsic_full = LAMBDA_WIDTH'(input_zero_max) - LAMBDA_WIDTH'(input_one_max);
  end

  logic                           lambda_valid;
  logic                           lambda_first;
  logic                           lambda_final;
  logic signed [8:0]              lambda_systematic_apriori;
  logic signed [LAMBDA_WIDTH-1:0] lambda_extrinsic;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lambda_valid <= 1'b0;
    end else begin
      lambda_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      lambda_first              <= group_first;
      lambda_final              <= group_final;
      lambda_systematic_apriori <= group_systematic_apriori;
      lambda_extrinsic          <= extrinsic_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling and hard decision
  // ---------------------------------------------------------------------------
  logic signed [7:0]             scaled;
  logic signed [LAMBDA_WIDTH:0]  lambda_value;

  extrinsic_scale #(
    .INPUT_WIDTH (LAMBDA_WIDTH)
  ) u_extrinsic_scale (
    .extrinsic (lambda_extrinsic),
    .scaled    (scaled)
  );

  assign lambda_value = (LAMBDA_WIDTH+1)'(lambda_extrinsic)
                      + (LAMBDA_WIDTH+1)'(lambda_systematic_apriori);
  assign window_next = lambda_valid && lambda_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      finished     <= 1'b0;
    end else begin
      result_valid <= lambda_valid;
      finished     <= lambda_valid && lambda_final;
    end
  end

  always_ff @(posedge clk) begin
    if (lambda_valid) begin
      extrinsic <= scaled;
      decision  <= lambda_value[LAMBDA_WIDTH];
    end
  end

endmodule
