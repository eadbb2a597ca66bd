// ============================================================================
// tb_stores_sram.sv : random accesses to the three SRAM wrappers
// ============================================================================
`timescale 1ns / 1ps

module tb_stores_sram;

  localparam int CYCLES = 60_000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Pairs
  // ---------------------------------------------------------------------------
  logic        slot_enable = 1'b0;
  logic        slot_write = 1'b0;
  logic [8:0]  slot_address = '0;
  logic [63:0] slot_write_data = '0;
  logic [63:0] slot_write_mask = '0;
  logic [63:0] slot_read_data;

  logic        context_enable = 1'b0;
  logic        context_write = 1'b0;
  logic [7:0]  context_address = '0;
  logic [63:0] context_write_data = '0;
  logic [63:0] context_write_mask = '0;
  logic [63:0] context_read_data;

  logic        bank_read_enable = 1'b0;
  logic [7:0]  bank_read_address = '0;
  logic [31:0] bank_read_data;
  logic        bank_write_enable = 1'b0;
  logic [7:0]  bank_write_address = '0;
  logic [31:0] bank_write_data = '0;
  logic [31:0] bank_write_mask = '0;

  sram_512x64_pair u_slot_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (slot_enable),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_write_data),
    .write_mask (slot_write_mask),
    .read_data  (slot_read_data)
  );

  sram_256x64_pair u_context_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .write_mask (context_write_mask),
    .read_data  (context_read_data)
  );

  sram_2p_256x32_pair u_turbo_bank (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Bursts of accesses between idle stretches, so that the wrapper gates
  // open and close. Addresses keep to a small window half of the time, so
  // that reads find the words just written. Unused inputs change freely.
  int busy_left = 0;
  int idle_left = 0;

  function automatic logic [63:0] draw_mask();
    case ($urandom_range(3))
      0:       return {$urandom, $urandom};
      1:       return {{32{1'($urandom)}}, {32{1'($urandom)}}};
      default: return '1;
    endcase
  endfunction

  function automatic int draw_address(input int words);
    if ($urandom_range(1) == 0) begin
      return $urandom_range(7);
    end
    return $urandom_range(words - 1);
  endfunction

  initial begin
    void'($urandom(17));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (busy_left == 0 && idle_left == 0) begin
        busy_left = $urandom_range(1, 60);
        idle_left = $urandom_range(0, 30);
      end
      if (busy_left > 0) begin
        busy_left--;
      end else begin
        idle_left--;
      end

      slot_enable        = (busy_left > 0) && $urandom_range(2) != 0;
      slot_write         = 1'($urandom);
      slot_address       = 9'(draw_address(512));
      slot_write_data    = {$urandom, $urandom};
      slot_write_mask    = draw_mask();

      context_enable     = (busy_left > 0) && $urandom_range(2) != 0;
      context_write      = 1'($urandom);
      context_address    = 8'(draw_address(256));
      context_write_data = {$urandom, $urandom};
      context_write_mask = draw_mask();

      bank_read_enable   = (busy_left > 0) && $urandom_range(2) != 0;
      bank_read_address  = 8'(draw_address(256));
      bank_write_enable  = (busy_left > 0) && $urandom_range(2) != 0;
      bank_write_address = ($urandom_range(7) == 0) ? bank_read_address : 8'(draw_address(256));
      bank_write_data    = $urandom;
      bank_write_mask    = 32'(draw_mask());
    end
    repeat (4) @(negedge clk);
    $finish;
  end

endmodule
