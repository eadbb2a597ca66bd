// ============================================================================
// extrinsic_scale.sv : extrinsic scaling by 3/4 with saturation
// ============================================================================
module extrinsic_scale #(
  parameter int INPUT_WIDTH = 14
) (
  input  logic signed [INPUT_WIDTH-1:0] extrinsic,
  output logic signed [7:0]             scaled
);

  logic signed [INPUT_WIDTH+1:0] three_e;
  logic signed [INPUT_WIDTH-1:0] quarter;

  assign three_e = {extrinsic[INPUT_WIDTH-1], extrinsic, 1'b0}
                 + {{2{extrinsic[INPUT_WIDTH-1]}}, extrinsic};

  assign quarter = INPUT_WIDTH'(three_e >>> 2);

  // Saturation to +-127
  always_comb begin
    if (quarter > INPUT_WIDTH'(127)) begin
      scaled = 8'sd127;
    end else if (quarter < -INPUT_WIDTH'(127)) begin
      scaled = -8'sd127;
    end else begin
      scaled = quarter[7:0];
    end
  end

endmodule
