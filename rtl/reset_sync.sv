// ============================================================================
// reset_sync.sv : two-flop reset synchronizer with scan bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass through the two stages
  // The flops carry no reset of their own, so the domain's reset is
  // asserted and released on its own clock edge and can be timed.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = scan_mode ? reset_n_in : stage2;

endmodule
