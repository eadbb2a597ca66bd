// ============================================================================
// npusch_rx_port_checker.sv : protocol assertions on the npusch_rx ports
// ============================================================================
`timescale 1ns/1ps

module npusch_rx_port_checker (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        core_checks_on,
  input  logic        register_checks_on,
  input  logic        core_in_reset,
  input  logic        register_in_reset,

  input  logic        re_valid,
  input  logic        re_ready,
  input  logic [47:0] re_data_i,
  input  logic [47:0] re_data_q,
  input  logic [1:0]  re_carrier,
  input  logic [5:0]  re_tone,
  input  logic [7:0]  re_symbol,

  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        m_axis_tlast,
  input  logic        m_axis_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output int          failures
);

  initial failures = 0;

  function automatic void report(string name, string values = "");
    failures++;
    $display("ERROR %0.1f ns: assertion %s failed %s", $realtime, name, values);
  endfunction

  logic re_transfer;
  logic write_pending;
  logic read_pending;

  assign re_transfer = re_valid && re_ready;

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Reset quiet
  core_reset_quiet: assert property (@(posedge clk) disable iff (!core_checks_on)
      core_in_reset |-> !re_ready && !m_axis_tvalid)
    else report("core_reset_quiet");

  // RE rate
  re_ready_gap: assert property (@(posedge clk) disable iff (!core_checks_on || core_in_reset)
      !(re_ready && ($past(re_transfer, 1) || $past(re_transfer, 2) || $past(re_transfer, 3))))
    else report("re_ready_gap");

  // RE source holds while stalled
  re_source_hold: assert property (@(posedge clk) disable iff (!core_checks_on || core_in_reset)
      (re_valid && !re_ready) |=> re_valid && $stable({re_data_i, re_data_q, re_carrier, re_tone, re_symbol}))
    else report("re_source_hold");

  // Stream hold
  stream_valid_hold: assert property (@(posedge clk) disable iff (!core_checks_on || core_in_reset)
      (m_axis_tvalid && !m_axis_tready) |=> m_axis_tvalid)
    else report("stream_valid_hold");

  stream_payload_hold: assert property (@(posedge clk) disable iff (!core_checks_on || core_in_reset)
      (m_axis_tvalid && !m_axis_tready) |=> $stable({m_axis_tdata, m_axis_tlast, m_axis_tuser}))
    else report("stream_payload_hold");

  // Known control outputs
  core_outputs_known: assert property (@(posedge clk) disable iff (!core_checks_on)
      !$isunknown({re_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
    else report("core_outputs_known", $sformatf("(re_ready %b tvalid %b tlast %b tuser %b)",
                $sampled(re_ready), $sampled(m_axis_tvalid), $sampled(m_axis_tlast), $sampled(m_axis_tuser)));

  stream_data_known: assert property (@(posedge clk) disable iff (!core_checks_on)
      m_axis_tvalid |-> !$isunknown(m_axis_tdata))
    else report("stream_data_known", $sformatf("(tdata %h)", $sampled(m_axis_tdata)));

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  // Reset quiet
  register_reset_quiet: assert property (@(posedge axil_clk) disable iff (!register_checks_on)
      register_in_reset |-> !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid
                            && !s_axil_awvalid && !s_axil_wvalid && !s_axil_arvalid)
    else report("register_reset_quiet");

  // Responses hold
  write_response_hold: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      (s_axil_bvalid && !s_axil_bready) |=> s_axil_bvalid && $stable(s_axil_bresp))
    else report("write_response_hold");

  read_response_hold: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      (s_axil_rvalid && !s_axil_rready) |=> s_axil_rvalid && $stable({s_axil_rdata, s_axil_rresp}))
    else report("read_response_hold");

  // Requests hold
  write_address_hold: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      (s_axil_awvalid && !s_axil_awready) |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else report("write_address_hold");

  write_data_hold: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      (s_axil_wvalid && !s_axil_wready) |=> s_axil_wvalid && $stable({s_axil_wdata, s_axil_wstrb}))
    else report("write_data_hold");

  read_address_hold: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      (s_axil_arvalid && !s_axil_arready) |=> s_axil_arvalid && $stable(s_axil_araddr))
    else report("read_address_hold");

  // Write accepted as a pair
  write_pair: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      (s_axil_awvalid && s_axil_awready) == (s_axil_wvalid && s_axil_wready))
    else report("write_pair");

  // Response codes
  write_response_code: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      s_axil_bvalid |-> !$isunknown(s_axil_bresp) && (s_axil_bresp == 2'b00 || s_axil_bresp == 2'b10))
    else report("write_response_code");

  read_response_code: assert property (@(posedge axil_clk) disable iff (!register_checks_on || register_in_reset)
      s_axil_rvalid |-> s_axil_rresp == 2'b00)
    else report("read_response_code");

  // Known control outputs
  register_outputs_known: assert property (@(posedge axil_clk) disable iff (!register_checks_on)
      !$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
    else report("register_outputs_known", $sformatf("(awready %b wready %b arready %b bvalid %b rvalid %b)",
                $sampled(s_axil_awready), $sampled(s_axil_wready), $sampled(s_axil_arready),
                $sampled(s_axil_bvalid), $sampled(s_axil_rvalid)));

  // Responses only to accepted requests, one request at a time
  always @(posedge axil_clk) begin
    if (!register_checks_on || register_in_reset) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      if (s_axil_bvalid && !write_pending)
        report("write_response_unrequested");
      if (s_axil_rvalid && !read_pending)
        report("read_response_unrequested");
      if (s_axil_awvalid && s_axil_awready && write_pending)
        report("write_accepted_while_pending");
      if (s_axil_arvalid && s_axil_arready && read_pending)
        report("read_accepted_while_pending");
      if (s_axil_awvalid && s_axil_awready)
        write_pending <= 1'b1;
      else if (s_axil_bvalid && s_axil_bready)
        write_pending <= 1'b0;
      if (s_axil_arvalid && s_axil_arready)
        read_pending <= 1'b1;
      else if (s_axil_rvalid && s_axil_rready)
        read_pending <= 1'b0;
    end
  end

endmodule
