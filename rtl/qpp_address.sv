// ============================================================================
// qpp_address.sv : recursive QPP address generator in bank and row form
// ============================================================================
module qpp_address #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [6:0] quarter,
  input  logic [8:0] increment,
  input  logic       load,
  input  logic [8:0] start_position,
  input  logic [8:0] start_gap,
  input  logic       step,
  output logic [8:0] position,
  output logic [8:0] gap
);

  // ---------------------------------------------------------------------------
  // Modular step
  // ---------------------------------------------------------------------------
  // Addresses are {bank, row} with row below quarter = K/4, so a sum modulo K
  // is a row sum with one correction by quarter and a carry into the bank.
  function automatic logic [8:0] modular_step(input logic [8:0] value,
                                              input logic [8:0] offset,
                                              input logic [6:0] rows);
    logic [7:0] row_sum;
    logic [1:0] bank_sum;
    begin
      if (DESCENDING) begin
        bank_sum = value[8:7] - offset[8:7];
        if (value[6:0] < offset[6:0]) begin
          modular_step = {bank_sum - 2'd1, 7'(value[6:0] + rows - offset[6:0])};
        end else begin
          modular_step = {bank_sum, 7'(value[6:0] - offset[6:0])};
        end
      end else begin
        row_sum  = {1'b0, value[6:0]} + {1'b0, offset[6:0]};
        bank_sum = value[8:7] + offset[8:7];
        if (row_sum >= {1'b0, rows}) begin
          modular_step = {bank_sum + 2'd1, 7'(row_sum - {1'b0, rows})};
        end else begin
          modular_step = {bank_sum, row_sum[6:0]};
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Recursion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
      gap      <= '0;
    end else if (load) begin
      position <= start_position;
      gap      <= start_gap;
    end else if (step) begin
      position <= modular_step(position, gap, quarter);
      gap      <= modular_step(gap, increment, quarter);
    end
  end

endmodule
