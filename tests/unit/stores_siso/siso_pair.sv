// ============================================================================
// siso_pair.sv : release 1.2 SISO beside the working tree's
// ============================================================================
module siso_pair #(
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

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic [7:0][METRIC_WIDTH-1:0] reference_alpha_boundary;
  logic [7:0][METRIC_WIDTH-1:0] reference_beta_boundary;
  logic                         reference_window_next;
  logic                         reference_result_valid;
  logic signed [7:0]            reference_extrinsic;
  logic                         reference_decision;
  logic                         reference_finished;

  // Both get the same scan_en
  siso_release12 #(
    .METRIC_WIDTH (METRIC_WIDTH),
    .SEGMENT_MAX  (SEGMENT_MAX)
  ) u_reference (
    .*,
    .scan_en        (scan_en),
    .alpha_boundary (reference_alpha_boundary),
    .beta_boundary  (reference_beta_boundary),
    .window_next    (reference_window_next),
    .result_valid   (reference_result_valid),
    .extrinsic      (reference_extrinsic),
    .decision       (reference_decision),
    .finished       (reference_finished)
  );

  siso #(
    .METRIC_WIDTH (METRIC_WIDTH),
    .SEGMENT_MAX  (SEGMENT_MAX)
  ) u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int WINDOWS_MAX = (SEGMENT_MAX + 31) / 32;

  localparam int INPUT_LIFO  = 0;
  localparam int ALPHA_LIFO  = 1;
  localparam int BETA_STORE  = 2;
  localparam int ALPHA_STORE = 3;
  localparam int START_GATE  = 4;
  localparam int STORES      = 5;

  // start_gate holds every register behind that gate: backward_end,
  // last_window, last_window_top and beta_captured
  string store_name [STORES] = '{"input_lifo", "alpha_lifo", "beta_store", "alpha_store", "start_gate"};

`define STORE_REFERENCE "release 1.2"
  `include "store_compare.svh"

  // A group's write data must rest at zero in every cycle that writes no
  // entry of the group, so that the D pins behind closed gates stay still
  task automatic check_rest(input string name, input int first, input int second,
                            input bit writing, input logic [511:0] data);
    if (!writing && data !== '0) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("stores %s: cycle %0d: %s%s write data is %0h in a cycle that writes none of its entries",
                 path, cycles, name, index_text(first, second), data);
      end
    end
  endtask

  localparam int STORE_GROUP = 4;

  // Values and write enables are taken just before the edge, as the flops
  // of both versions see them. A store counts as written at each edge that
  // its release 1.2 gate passes.
  always @(posedge clk) begin
    cycles++;

    if (u_reference.forward_active) written[INPUT_LIFO]++;
    if (u_reference.forward_valid) written[ALPHA_LIFO]++;
    if (u_reference.branch_valid && u_reference.branch_last) written[BETA_STORE]++;
    if (u_reference.forward_done) written[ALPHA_STORE]++;
    if (u_reference.start) written[START_GATE]++;

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.2 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("alpha_boundary", reference_alpha_boundary, alpha_boundary);
    compare_port("beta_boundary", reference_beta_boundary, beta_boundary);
    compare_port("window_next", reference_window_next, window_next);
    compare_port("result_valid", reference_result_valid, result_valid);
    compare_port("extrinsic", reference_extrinsic, extrinsic);
    compare_port("decision", reference_decision, decision);
    compare_port("finished", reference_finished, finished);

    for (int entry = 0; entry < 32; entry++) begin
      compare_store(INPUT_LIFO, entry, -1, u_reference.input_lifo[entry], u_current.input_lifo[entry]);
      compare_store(ALPHA_LIFO, entry, -1, u_reference.alpha_lifo[entry], u_current.alpha_lifo[entry]);
    end
    for (int side = 0; side < 2; side++) begin
      for (int window = 0; window < WINDOWS_MAX; window++) begin
        compare_store(BETA_STORE, side, window, u_reference.beta_store[side][window],
                      u_current.beta_store[side][window]);
      end
      compare_store(ALPHA_STORE, side, -1, u_reference.alpha_store[side], u_current.alpha_store[side]);
    end
    for (int group = 0; group < 32 / STORE_GROUP; group++) begin
      check_rest("input_lifo group", group, -1,
                 u_reference.forward_active && u_reference.forward_slot / STORE_GROUP == group,
                 u_current.input_group_data[group]);
      check_rest("alpha_lifo group", group, -1,
                 u_reference.forward_valid && u_reference.forward_slot_delayed / STORE_GROUP == group,
                 u_current.alpha_group_data[group]);
    end
    for (int group = 0; group < (WINDOWS_MAX + STORE_GROUP - 1) / STORE_GROUP; group++) begin
      check_rest("beta_store group", 0, group,
                 u_reference.branch_valid && u_reference.branch_last && u_reference.half == 1'b0
                 && u_reference.branch_window / STORE_GROUP == group,
                 u_current.g_beta_store[0].group_data[group]);
      check_rest("beta_store group", 1, group,
                 u_reference.branch_valid && u_reference.branch_last && u_reference.half == 1'b1
                 && u_reference.branch_window / STORE_GROUP == group,
                 u_current.g_beta_store[1].group_data[group]);
    end
    compare_store(START_GATE, 0, -1,
                  {u_reference.backward_end, u_reference.last_window, u_reference.last_window_top,
                   u_reference.beta_captured},
                  {u_current.backward_end, u_current.last_window, u_current.last_window_top,
                   u_current.beta_captured});

    close_cycle();
  end

endmodule
