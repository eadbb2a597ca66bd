// ============================================================================
// scan_shift_tb.sv : scan shift of every chain through the netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS    = 40.0;
  localparam int  ERROR_LIMIT  = 8;

  `include "scan_chains.svh"

  // Long enough to fill the longest chain and flush it out again
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + 16;

  // ==========================================================================
  // Clocks and controls
  // ==========================================================================
  // Both clocks come from one tester source in shift mode
  logic clk = 1'b0;

  initial begin : clock_source
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  npusch_rx dut (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .re_valid       (1'b0),
    .re_ready       (),
    .re_data_i      (48'h0),
    .re_data_q      (48'h0),
    .re_carrier     (2'h0),
    .re_tone        (6'h0),
    .re_symbol      (8'h0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Pattern and records
  // ==========================================================================
  logic pattern  [CHAIN_COUNT][SHIFT_CYCLES];
  logic observed [CHAIN_COUNT][SHIFT_CYCLES + 1];
  int   flop_errors  [CHAIN_COUNT];
  int   flush_errors [CHAIN_COUNT];
  int   shifted = 0;

  // After the given number of shifts, flop p of a chain holds bit shifts - 1 - p
  function automatic void check_flop(int chain, int position, logic value);
    logic expected;
    expected = pattern[chain][shifted - 1 - position];
    if (value !== expected) begin
      if (flop_errors[chain] < ERROR_LIMIT)
        $display("chain %0d: flop %0d holds %b after %0d shifts, expected %b",
                 chain, position, value, shifted, expected);
      flop_errors[chain]++;
    end
  endfunction

  // The shift count at which the output first repeats the pattern
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= SHIFT_CYCLES - 64; delay++) begin
      bit match;
      match = 1'b1;
      for (int shift = delay; shift <= SHIFT_CYCLES && match; shift++)
        if (observed[chain][shift] !== pattern[chain][shift - delay])
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change a quarter period after the rising edge and outputs are
  // sampled there, so no ordering of the edge can blur them.
  initial begin : main
    int seed;
    int failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flop_errors[chain]  = 0;
      flush_errors[chain] = 0;
      for (int shift = 0; shift < SHIFT_CYCLES; shift++)
        pattern[chain][shift] = 1'($urandom);
    end

    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (shifted = 0; shifted < SHIFT_CYCLES; ) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][shifted];
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      shifted++;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        observed[chain][shifted] = scan_out[chain];
      if (shifted == LONGEST_CHAIN)
        check_flops();
    end

    // Chain verdicts
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      for (int shift = CHAIN_LENGTH[chain]; shift <= SHIFT_CYCLES; shift++)
        if (observed[chain][shift] !== pattern[chain][shift - CHAIN_LENGTH[chain]])
          flush_errors[chain]++;
      length = measured_length(chain);
      $display("chain %2d: length %0d, expected %0d, %0d flush errors, %0d flop errors",
               chain, length, CHAIN_LENGTH[chain], flush_errors[chain], flop_errors[chain]);
      if (length != CHAIN_LENGTH[chain] || flush_errors[chain] != 0 || flop_errors[chain] != 0)
        failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts at %0.1f ns", CHAIN_COUNT, SHIFT_CYCLES, PERIOD_NS);
      $finish;
    end
    $display("SCAN FAIL %0d of %0d chains", failed, CHAIN_COUNT);
    $fatal(1, "scan shift failed");
  end

endmodule
