// ============================================================================
// phase_flag.sv : marks the clk cycle that ends on axil_clk
// ============================================================================
module phase_flag (
  input  logic clk,
  input  logic axil_clk,
  input  logic reset_n,
  input  logic axil_reset_n,
  output logic phase
);

  logic toggle;
  logic sample;

  // Toggle on axil_clk
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Sample on clk
  // The first clk cycle after either reset is released can show the wrong
  // phase. No strobe acts in it: activation is still refused while the core
  // reset is seen, and the other strobes only clear state that is still zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample <= 1'b0;
    end else begin
      sample <= toggle;
    end
  end

  assign phase = (sample == toggle);

endmodule
