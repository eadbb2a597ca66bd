// ============================================================================
// crc24a_check.sv : CRC-24A remainder check, eight bits per cycle
// ============================================================================
module crc24a_check (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       clear,
  input  logic       data_valid,
  input  logic [7:0] data,
  output logic       remainder_zero
);

  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;

  logic [23:0] remainder;
  logic [23:0] remainder_next;

  // Bit data[0] enters first
  always_comb begin
    remainder_next = remainder;
    for (int i = 0; i < 8; i++) begin
      if (remainder_next[23] ^ data[i]) begin
        remainder_next = {remainder_next[22:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        remainder_next = {remainder_next[22:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= '0;
    end else if (clear) begin
      remainder <= '0;
    end else if (data_valid) begin
      remainder <= remainder_next;
    end
  end

  assign remainder_zero = (remainder == 24'd0);

endmodule
