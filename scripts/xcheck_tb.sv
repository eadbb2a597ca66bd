// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real         PERIOD_NS      = 8.0;
  localparam int          CORE_RESET_MIN = 16;
  localparam int          AXIL_RESET_MIN = 8;
  localparam int          TIMEOUT        = 2_000;
  localparam int          SETTLE_CYCLES  = 4_000;
  localparam int          REPORT_LIMIT   = 10;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] DESC_CTRL      = 12'h100;
  localparam logic [11:0] DESC_BLOCK     = 12'h104;
  localparam logic [11:0] DESC_LENGTH    = 12'h108;
  localparam logic [11:0] DESC_SCRAMB    = 12'h10C;
  localparam logic [11:0] DESC_DMRS      = 12'h110;
  localparam logic [11:0] DESC_STATUS    = 12'h114;
  localparam logic [31:0] ID_VALUE       = 32'h4E50_5232;

  // K = 40 with its QPP coefficients f1 = 3, f2 = 10, and 22 slots
  localparam logic [31:0] BLOCK_K40      = (32'd10 << 18) | (32'd3 << 9) | 32'd40;
  localparam logic [31:0] LENGTH_22      = 32'd22;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // axil_clk toggles on every clk rising edge, as on the chip
  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;

  initial begin : clock_source
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  task automatic clk_tick();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic axil_tick();
    @(posedge axil_clk);
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        re_valid       = 1'b0;
  logic        re_ready;
  logic [47:0] re_data_i      = '0;
  logic [47:0] re_data_q      = '0;
  logic [1:0]  re_carrier     = '0;
  logic [5:0]  re_tone        = '0;
  logic [7:0]  re_symbol      = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready  = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic [15:0] scan_out;

  npusch_rx dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data_i      (re_data_i),
    .re_data_q      (re_data_q),
    .re_carrier     (re_carrier),
    .re_tone        (re_tone),
    .re_symbol      (re_symbol),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  logic [8:0] controls;
  bit         checking = 1'b0;
  int         unknown_cycles = 0;
  int         checked_cycles = 0;
  int         errors = 0;

  assign controls = {re_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready,
                     s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  // Sampled in mid-cycle, where every output has settled
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        if (unknown_cycles < REPORT_LIMIT)
          $display("%0.1f ns: unknown control output: re_ready %b m_axis_tvalid %b tlast %b tuser %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   $realtime, re_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready,
                   s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid);
        unknown_cycles++;
      end
    end
  end

  function automatic void fail(string message);
    if (errors < REPORT_LIMIT)
      $display("%0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  // ==========================================================================
  // Register accesses
  // ==========================================================================
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int waited       = 0;
    axil_tick();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    while (!(address_done && data_done)) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken    = s_axil_wvalid && s_axil_wready === 1'b1;
      axil_tick();
      if (address_taken) begin
        address_done   = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done     = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("write %03h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end
    s_axil_bready = 1'b1;
    while (s_axil_bvalid !== 1'b1) begin
      axil_tick();
      if (++waited > TIMEOUT) begin
        fail($sformatf("write %03h got no response", address));
        break;
      end
    end
    axil_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    axil_tick();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) begin
      axil_tick();
      if (++waited > TIMEOUT) begin
        fail($sformatf("read %03h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    axil_tick();
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      axil_tick();
      if (++waited > TIMEOUT) begin
        fail($sformatf("read %03h got no data", address));
        s_axil_rready = 1'b0;
        return;
      end
    end
    data = s_axil_rdata;
    axil_tick();
    s_axil_rready = 1'b0;
    if ($isunknown(data))
      fail($sformatf("read %03h returned %h", address, data));
  endtask

  // ==========================================================================
  // Resource elements
  // ==========================================================================
  task automatic offer_re(input logic [1:0] carrier, input logic [5:0] tone, input logic [7:0] symbol);
    int waited = 0;
    re_carrier = carrier;
    re_tone    = tone;
    re_symbol  = symbol;
    re_data_i  = {$urandom, $urandom};
    re_data_q  = {$urandom, $urandom};
    re_valid   = 1'b1;
    forever begin
      bit taken;
      taken = re_ready === 1'b1;
      clk_tick();
      if (taken)
        break;
      if (++waited > TIMEOUT) begin
        fail($sformatf("RE with symbol %02h not taken", symbol));
        break;
      end
    end
    re_valid = 1'b0;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    logic [31:0] data;

    // Without unknown registers at the start the check would prove nothing
    #1;
    if (!$isunknown(controls))
      fail("control outputs are known before any clock edge, the run is not four-state");

    // Both resets at their minimum lengths from time zero, design unknown.
    // The release falls on a clk falling edge, clear of every rising edge.
    #(CORE_RESET_MIN * PERIOD_NS - 1);
    rst_n = 1'b1;
    #(AXIL_RESET_MIN * 2 * PERIOD_NS - CORE_RESET_MIN * PERIOD_NS);
    axil_rst_n = 1'b1;
    checking   = 1'b1;

    // Idle, then registers
    repeat (32)
      clk_tick();
    axil_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    axil_write(REG_CONTROL, 32'h0000_0018);
    axil_read(REG_STATUS, data);

    // One allocation, two slots of REs, an unmatched RE, then a cancel
    axil_write(DESC_BLOCK, BLOCK_K40);
    axil_write(DESC_LENGTH, LENGTH_22);
    axil_write(DESC_SCRAMB, 32'h0000_0001);
    axil_write(DESC_DMRS, 32'h0000_0000);
    axil_write(DESC_CTRL, 32'h0000_0001);
    for (int slot = 0; slot < 2; slot++)
      for (int symbol = 0; symbol < 7; symbol++)
        offer_re(2'd0, 6'd0, {5'(slot), 3'(symbol)});
    offer_re(2'd3, 6'd47, 8'h00);
    axil_read(DESC_STATUS, data);
    if (data[12:10] !== 3'b100)
      fail($sformatf("allocation 0 is not active: DESC_STATUS %h", data));
    axil_write(DESC_CTRL, 32'h0000_0000);

    repeat (SETTLE_CYCLES)
      clk_tick();
    axil_read(DESC_STATUS, data);
    if (data[12:10] !== 3'b001)
      fail($sformatf("allocation 0 is not idle after the cancel: DESC_STATUS %h", data));
    axil_read(REG_STATUS, data);

    checking = 1'b0;
    if (unknown_cycles == 0 && errors == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS %0d cycles checked, no unknown control output", checked_cycles);
      $finish;
    end
    $display("XCHECK FAIL %0d of %0d cycles with an unknown control output, %0d other errors",
             unknown_cycles, checked_cycles, errors);
    $fatal(1, "four-state check failed");
  end

endmodule
