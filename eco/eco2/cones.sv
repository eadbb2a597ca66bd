// ============================================================================
// cones.sv : patch cones of the integrator-hold change
// ============================================================================
module loop_control_patch (
  input  logic [9:0] write_address,
  input  logic       write_ready_before,
  input  logic       write_address_valid,
  input  logic       write_data_valid,
  input  logic [1:0] write_strobe,
  input  logic [9:0] write_data,
  input  logic [9:0] threshold,
  output logic [9:0] threshold_next,
  input  logic [9:0] read_address,
  input  logic       read_ready_before,
  input  logic       read_address_valid,
  input  logic [9:0] read_data,
  output logic [9:0] read_data_next
);
  logic       write_select;
  logic       read_select;
  logic [9:0] byte_select;

  assign write_select   = write_ready_before & write_address_valid & write_data_valid & (write_address == 10'd2);
  assign byte_select    = {{6{write_strobe[1]}}, {4{write_strobe[0]}}} & {10{write_select}};
  assign threshold_next = (write_data & byte_select) | (threshold & ~byte_select);
  assign read_select    = read_ready_before & read_address_valid & (read_address == 10'd2);
  assign read_data_next = read_data | (threshold & {10{read_select}});
endmodule

module frequency_hold_patch (
  input  logic [18:5] cordic_x,
  input  logic [9:0]  threshold,
  input  logic        finish_error,
  input  logic        first,
  input  logic [15:0] frequency_stored,
  input  logic [15:0] frequency_sum,
  output logic [15:0] frequency
);
  logic signed [13:0] magnitude;
  logic [9:0]         correlation;
  logic               hold;

  assign magnitude   = cordic_x;
  assign correlation = (magnitude > 1023) ? 10'd1023 : 10'(magnitude);
  assign hold        = finish_error & ~first & (correlation < threshold);
  assign frequency   = hold ? frequency_stored : frequency_sum;
endmodule
