// ============================================================================
// npusch_rx_tb_pkg.sv : testbench constants, register map and helpers
// ============================================================================
`timescale 1ns/1ps

package npusch_rx_tb_pkg;

  // ==========================================================================
  // Stimulus record opcodes
  // ==========================================================================
  localparam logic [3:0] OP_WRITE  = 4'd1;
  localparam logic [3:0] OP_READ   = 4'd2;
  localparam logic [3:0] OP_RE     = 4'd3;
  localparam logic [3:0] OP_IDLE   = 4'd4;
  localparam logic [3:0] OP_WAIT   = 4'd5;
  localparam logic [3:0] OP_MARK   = 4'd6;
  localparam logic [3:0] OP_TREADY = 4'd7;
  localparam logic [3:0] OP_POLL   = 4'd8;
  localparam logic [3:0] OP_END    = 4'd15;

  localparam int MARK_LAST_RE    = 1;
  localparam int MARK_IDLE_START = 2;
  localparam int MARK_IDLE_END   = 3;
  localparam int MARK_LOAD_START = 4;
  localparam int MARK_LOAD_END   = 5;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_LOOP_CONTROL = 12'h008;
  localparam logic [11:0] REG_ABSENT_MIN   = 12'h00C;
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h014;
  localparam logic [11:0] REG_BLOCK_COUNT  = 12'h018;
  localparam logic [11:0] REG_REGION_FREE  = 12'h01C;
  localparam logic [11:0] REG_DONE         = 12'h020;

  localparam logic [11:0] DESC_BASE        = 12'h100;
  localparam logic [11:0] DESC_STRIDE      = 12'h020;
  localparam logic [11:0] DESC_CTRL        = 12'h000;
  localparam logic [11:0] DESC_BLOCK       = 12'h004;
  localparam logic [11:0] DESC_LENGTH      = 12'h008;
  localparam logic [11:0] DESC_SCRAMB      = 12'h00C;
  localparam logic [11:0] DESC_DMRS        = 12'h010;
  localparam logic [11:0] DESC_STATUS      = 12'h014;
  localparam logic [11:0] DESC_COUNT       = 12'h018;

  localparam logic [31:0] ID_VALUE         = 32'h4E50_5232;
  localparam logic [31:0] ALL_REGIONS      = 32'h00FF_FFFF;
  localparam int          ALLOCATIONS      = 24;

  // STATUS fields
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0001;
  localparam logic [31:0] STATUS_ACTIVITY   = 32'h0000_007E;

  // DESC_STATUS state bits [12:10]
  localparam logic [31:0] STATE_MASK       = 32'h0000_1C00;
  localparam logic [31:0] STATE_IDLE       = 32'h0000_0400;
  localparam logic [31:0] STATE_ACTIVE     = 32'h0000_1000;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [11:0] descriptor_address(int index, logic [11:0] offset);
    return DESC_BASE + DESC_STRIDE * 12'(index) + offset;
  endfunction

  function automatic bit is_descriptor(logic [11:0] address);
    return address >= DESC_BASE && address < DESC_BASE + DESC_STRIDE * ALLOCATIONS;
  endfunction

  function automatic int descriptor_index(logic [11:0] address);
    return int'((address - DESC_BASE) / DESC_STRIDE);
  endfunction

  function automatic logic [11:0] descriptor_offset(logic [11:0] address);
    return (address - DESC_BASE) % DESC_STRIDE & 12'hFFC;
  endfunction

  function automatic int payload_beats(logic [31:0] header);
    return (int'(header[19:11]) + 31) / 32;
  endfunction

  // One step of a 32-bit xorshift generator. Every random choice of the
  // testbench comes from these so that a seed repeats on any simulator.
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(int seed, int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (32'(seed) + 1) ^ 32'h85EB_CA6B * (32'(stream) + 1);
    if (state == 0)
      state = 32'h1234_5678;
    repeat (4)
      state = xorshift(state);
    return state;
  endfunction

endpackage
