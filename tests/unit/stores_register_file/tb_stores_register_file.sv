// ============================================================================
// tb_stores_register_file.sv : random bus traffic for the release 1.1 compare
// ============================================================================
`timescale 1ns / 1ps

module tb_stores_register_file;

  localparam int WRITES = 5000;
  localparam int READS  = 5000;

  logic axil_clk = 1'b0;
  logic axil_reset_n = 1'b0;
  logic scan_en = 1'b0;

  always #8 axil_clk = ~axil_clk;

  // ---------------------------------------------------------------------------
  // Pair
  // ---------------------------------------------------------------------------
  logic [11:0]       s_axil_awaddr = '0;
  logic              s_axil_awvalid = 1'b0;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata = '0;
  logic [3:0]        s_axil_wstrb = '0;
  logic              s_axil_wvalid = 1'b0;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready = 1'b1;
  logic [11:0]       s_axil_araddr = '0;
  logic              s_axil_arvalid = 1'b0;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready = 1'b1;
  logic [3:0]        iter_limit;
  logic              early_stop;
  logic [3:0]        kp_shift;
  logic [3:0]        ki_shift;
  logic [3:0]        avg_shift;
  logic [15:0]       absent_min;
  logic [23:0]       desc_scs;
  logic [23:0][1:0]  desc_carrier;
  logic [23:0][5:0]  desc_tone;
  logic [23:0][3:0]  desc_input_shift;
  logic [23:0][1:0]  desc_rv;
  logic [23:0][8:0]  desc_k;
  logic [23:0][8:0]  desc_f1;
  logic [23:0][8:0]  desc_f2;
  logic [23:0][7:0]  desc_slots;
  logic [23:0][1:0]  desc_slot_repeat;
  logic [23:0][7:0]  desc_repetitions;
  logic [23:0][30:0] desc_c_init;
  logic [23:0][15:0] desc_cover;
  logic [23:0]       activate_strobe;
  logic [23:0]       cancel_strobe;
  logic              drop_clear_strobe;
  logic [23:0]       done_clear_strobe;
  logic              core_reset = 1'b0;
  logic [23:0]       alloc_active = '0;
  logic [23:0]       alloc_waiting = '0;
  logic [23:0]       alloc_region_free = '1;
  logic [23:0][9:0]  desc_correlation = '0;
  logic [23:0][15:0] desc_frequency = '0;
  logic [23:0][15:0] desc_slots_received = '0;
  logic [23:0][15:0] desc_stale = '0;
  logic [15:0]       drop_count = '0;
  logic [15:0]       block_count = '0;
  logic [23:0]       done = '0;
  logic              decoder_busy = 1'b0;
  logic [4:0]        queued_count = '0;

  register_file_pair u_pair (.*);

  // ---------------------------------------------------------------------------
  // Core model
  // ---------------------------------------------------------------------------
  // Allocations follow the strobes and later complete or drain. The status
  // levels are random outside a core reset and at reset values inside it,
  // from one edge before, because the register file checks them a cycle late.
  int core_reset_left = 0;
  int quiet_left      = 0;

  always @(posedge axil_clk) begin
    #1;
    for (int n = 0; n < 24; n++) begin
      if (activate_strobe[n]) begin
        alloc_active[n]      = 1'b1;
        alloc_region_free[n] = 1'b0;
      end else if (cancel_strobe[n]) begin
        alloc_active[n] = 1'b0;
      end else if (alloc_active[n] && $urandom_range(99) == 0) begin
        alloc_active[n]  = 1'b0;
        alloc_waiting[n] = 1'b1;
      end else if (!alloc_active[n] && !alloc_region_free[n] && $urandom_range(19) == 0) begin
        alloc_waiting[n]     = 1'b0;
        alloc_region_free[n] = 1'b1;
      end
    end

    if (core_reset_left == 0 && quiet_left == 0 && $urandom_range(799) == 0) begin
      quiet_left      = 2;
      core_reset_left = $urandom_range(2, 12);
    end
    if (quiet_left > 0 || core_reset) begin
      alloc_active        = '0;
      alloc_waiting       = '0;
      alloc_region_free   = '1;
      desc_correlation    = '0;
      desc_frequency      = '0;
      desc_slots_received = '0;
      desc_stale          = '0;
      drop_count          = '0;
      block_count         = '0;
      done                = '0;
      decoder_busy        = 1'b0;
      queued_count        = '0;
    end else if ($urandom_range(3) == 0) begin
      int n;
      n = $urandom_range(23);
      desc_correlation[n]    = 10'($urandom);
      desc_frequency[n]      = 16'($urandom);
      desc_slots_received[n] = 16'($urandom);
      desc_stale[n]          = 16'($urandom);
      drop_count             = 16'($urandom);
      block_count            = 16'($urandom);
      done                   = done | 24'($urandom) & 24'($urandom);
      decoder_busy           = 1'($urandom);
      queued_count           = 5'($urandom_range(24));
    end

    if (quiet_left > 0 && !core_reset) begin
      quiet_left--;
      core_reset = (quiet_left == 0);
    end else if (core_reset) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_reset = 1'b0;
        quiet_left = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus masters
  // ---------------------------------------------------------------------------
  // Addresses land on the global words, on descriptor words, and now and
  // then anywhere. Inputs change 1 ns after an edge.
  function automatic logic [11:0] draw_address();
    case ($urandom_range(9))
      0, 1:    return 12'(4 * $urandom_range(9));
      9:       return 12'($urandom) & 12'hFFC;
      default: return 12'(256 + 32 * $urandom_range(23) + 4 * $urandom_range(7));
    endcase
  endfunction

  function automatic logic [31:0] draw_data(input logic [11:0] address);
    // VALID set in most control writes, so that activations happen
    if (address >= 12'd256 && address[4:2] == 3'd0 && $urandom_range(3) != 0) begin
      return {$urandom} | 32'd1;
    end
    return $urandom;
  endfunction

  task automatic idle_edges(input int limit);
    repeat ($urandom_range(limit)) @(posedge axil_clk);
    #1;
  endtask

  int writes_done = 0;
  int reads_done  = 0;

  initial begin : writer
    void'($urandom(31));
    repeat (4) @(posedge axil_clk);
    #1;
    axil_reset_n = 1'b1;
    for (int write = 0; write < WRITES; write++) begin
      idle_edges(($urandom_range(3) == 0) ? 40 : 3);
      s_axil_awaddr  = draw_address();
      s_axil_wdata   = draw_data(s_axil_awaddr);
      s_axil_wstrb   = ($urandom_range(3) == 0) ? 4'($urandom) : 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      if ($urandom_range(49) == 0) begin
        // A master reset ahead of the register file drops its valids at ready
        do @(negedge axil_clk); while (!s_axil_awready);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        writes_done++;
        continue;
      end
      do @(negedge axil_clk); while (!s_axil_awready);
      @(posedge axil_clk);
      #1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_awaddr  = 12'($urandom);
      s_axil_wdata   = $urandom;
      s_axil_wstrb   = 4'($urandom);
      writes_done++;
    end
  end

  initial begin : reader
    repeat (6) @(posedge axil_clk);
    #1;
    for (int read = 0; read < READS; read++) begin
      idle_edges(($urandom_range(3) == 0) ? 40 : 3);
      s_axil_araddr  = draw_address();
      s_axil_arvalid = 1'b1;
      do @(negedge axil_clk); while (!s_axil_arready);
      @(posedge axil_clk);
      #1;
      s_axil_arvalid = 1'b0;
      s_axil_araddr  = 12'($urandom);
      reads_done++;
    end
  end

  // Back-pressure on both responses
  always @(posedge axil_clk) begin
    #1;
    s_axil_bready = ($urandom_range(3) != 0);
    s_axil_rready = ($urandom_range(3) != 0);
  end

  // Two register resets along the way, taken between transfers
  initial begin : resets
    for (int reset = 0; reset < 2; reset++) begin
      wait (writes_done == (reset + 1) * WRITES / 3);
      @(posedge axil_clk);
      #1;
      axil_reset_n = 1'b0;
      repeat ($urandom_range(1, 6)) @(posedge axil_clk);
      #1;
      axil_reset_n = 1'b1;
    end
  end

  initial begin : finish
    wait (writes_done == WRITES && reads_done == READS);
    repeat (20) @(posedge axil_clk);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_stores_register_file timed out at %0d writes, %0d reads", writes_done, reads_done);
  end

endmodule
