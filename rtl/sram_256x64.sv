// ============================================================================
// sram_256x64.sv : single-port 256x64 SRAM wrapper with output register
// ============================================================================
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        read_issued;

  // Macro with BIST held off
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output capture at the pin edge
  // The read path leaves no room for logic: the macro's clock-to-output
  // takes most of the period, so its data goes straight into this register.
  // read_issued has no reset, so it stays on clk and is known after the
  // first edge. Behind the gate, a gate-level simulation would keep its
  // power-up unknown, and the gate's enable with it, until the first access.
  logic gated_clk;

  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= macro_dout;
  end

endmodule
