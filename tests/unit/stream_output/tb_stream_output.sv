// ============================================================================
// tb_stream_output.sv : stream output unit testbench
// ============================================================================
module tb_stream_output;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk          = 1'b0;
  logic axil_clk     = 1'b0;
  logic reset_n      = 1'b1;
  logic axil_reset_n = 1'b1;

  // Both clocks change in one process so that their edges coincide exactly
  initial begin
    forever begin
      #4;
      clk = ~clk;
      if (clk) begin
        axil_clk = ~axil_clk;
      end
    end
  end

  // Resets fall after time zero so that every asynchronous reset sees an edge
  initial begin
    #1;
    reset_n      = 1'b0;
    axil_reset_n = 1'b0;
    #100;
    axil_reset_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         scan_en           = 1'b0;
  logic         phase;
  logic         result_valid      = 1'b0;
  logic         result_ready;
  logic [4:0]   result_allocation = '0;
  logic         result_crc_ok     = 1'b0;
  logic         result_absent     = 1'b0;
  logic [3:0]   result_iterations = '0;
  logic [8:0]   result_k          = '0;
  logic [447:0] result_bits       = '0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready     = 1'b0;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [15:0]  block_count;
  logic [23:0]  done;
  logic [23:0]  done_clear_strobe = '0;

  stream_output u_stream_output (.*);

  phase_flag u_phase_flag (
    .clk          (clk),
    .axil_clk     (axil_clk),
    .reset_n      (reset_n),
    .axil_reset_n (axil_reset_n),
    .phase        (phase)
  );

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected beats
  // --------------------------------------------------------------------------
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic        user;
    logic [4:0]  allocation;
  } beat_t;

  beat_t       expected_beats [$];
  logic [11:0] expected_sequence = '0;
  int          packets_sent      = 0;

  // Header, then ceil(K/32) payload words with the bits at or beyond K zero
  task automatic expect_packet(input logic [4:0] allocation, input logic crc_ok, input logic absent,
                               input logic [3:0] iterations, input logic [8:0] k, input logic [447:0] bits);
    beat_t beat;
    int    beats;
    beats           = (int'(k) + 31) / 32;
    beat.data       = {expected_sequence, k, iterations, absent, crc_ok, allocation};
    beat.last       = 1'b0;
    beat.user       = 1'b1;
    beat.allocation = allocation;
    expected_beats.push_back(beat);
    for (int word = 0; word < beats; word++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        beat.data[bit_index] = (32 * word + bit_index < int'(k)) ? bits[32 * word + bit_index] : 1'b0;
      end
      beat.last = (word == beats - 1);
      beat.user = 1'b0;
      expected_beats.push_back(beat);
    end
    expected_sequence++;
  endtask

  // --------------------------------------------------------------------------
  // Decoder model
  // --------------------------------------------------------------------------
  // Holds each result until the handshake, as the decoder does
  int result_gap_max = 4;

  task automatic send_result(input logic [4:0] allocation, input logic [8:0] k);
    logic [447:0] bits;
    for (int word = 0; word < 14; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    repeat ($urandom_range(result_gap_max, 0)) @(posedge clk);
    #1;
    result_valid      = 1'b1;
    result_allocation = allocation;
    result_crc_ok     = 1'($urandom);
    result_absent     = 1'($urandom);
    result_iterations = 4'($urandom_range(8, 1));
    result_k          = k;
    result_bits       = bits;
    expect_packet(allocation, result_crc_ok, result_absent, result_iterations, k, bits);
    do @(posedge clk); while (!(result_ready && reset_n));
    #1;
    result_valid = 1'b0;
    result_bits  = ~bits;
    packets_sent++;
  endtask

  // --------------------------------------------------------------------------
  // Stream sink
  // --------------------------------------------------------------------------
  // ready_percent sets how often m_axis_tready is high
  int    ready_percent   = 100;
  int    beats_received  = 0;
  int    lasts_received  = 0;
  int    protocol_faults = 0;
  beat_t held_beat;
  logic  held            = 1'b0;
  logic  delivered_seen  = 1'b0;
  logic [4:0] delivered_allocation;

  always @(posedge clk) begin
    #1;
    m_axis_tready = ($urandom_range(99, 0) < ready_percent);
  end

  always @(posedge clk) begin
    beat_t expected;
    if (held && reset_n && !(m_axis_tvalid && m_axis_tdata == held_beat.data && m_axis_tlast == held_beat.last
                  && m_axis_tuser == held_beat.user)) begin
      protocol_faults++;
      $display("FAIL at %0t: beat changed or withdrawn before it was taken", $time);
    end
    held                 = m_axis_tvalid && !m_axis_tready;
    held_beat.data       = m_axis_tdata;
    held_beat.last       = m_axis_tlast;
    held_beat.user       = m_axis_tuser;
    delivered_seen       = 1'b0;
    if (m_axis_tvalid && m_axis_tready) begin
      beats_received++;
      if (expected_beats.size() == 0) begin
        check(1'b0, $sformatf("unexpected beat 0x%08h", m_axis_tdata));
      end else begin
        expected = expected_beats.pop_front();
        check(m_axis_tdata === expected.data && m_axis_tlast === expected.last && m_axis_tuser === expected.user,
              $sformatf("beat 0x%08h last %b user %b, expected 0x%08h last %b user %b", m_axis_tdata, m_axis_tlast,
                        m_axis_tuser, expected.data, expected.last, expected.user));
        if (m_axis_tlast) begin
          lasts_received++;
          delivered_seen       = 1'b1;
          delivered_allocation = expected.allocation;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // DONE and BLOCK_COUNT reference
  // --------------------------------------------------------------------------
  // done_clear_strobe as it stood in the cycle that ends at the next edge
  logic [23:0] done_clear_strobe_before = '0;

  always @(negedge clk) begin
    done_clear_strobe_before = done_clear_strobe;
  end

  // DONE and BLOCK_COUNT follow the last beat by one cycle. A clear acts at
  // the clk edge that coincides with an axil_clk edge, and a set at that
  // edge wins.
  logic [23:0] reference_done         = '0;
  logic [15:0] reference_block_count  = '0;
  logic        reference_changed      = 1'b0;
  logic        set_pending            = 1'b0;
  logic [4:0]  set_allocation         = '0;
  int          status_faults          = 0;
  int          set_and_clear_together = 0;
  int          clears_acted           = 0;

  always @(posedge clk) begin
    #0.5;
    if (!reset_n) begin
      reference_done        = '0;
      reference_block_count = '0;
      set_pending           = 1'b0;
    end else begin
      if (done !== reference_done || block_count !== reference_block_count) begin
        status_faults++;
        $display("FAIL at %0t: DONE 0x%06h BLOCK_COUNT %0d, expected 0x%06h and %0d", $time, done, block_count,
                 reference_done, reference_block_count);
      end else if (reference_changed) begin
        passed++;
      end
    end
  end

  always @(posedge clk) begin
    logic [23:0] clear;
    logic [23:0] set;
    clear = axil_clk ? done_clear_strobe_before : '0;
    set   = set_pending ? 24'(1) << set_allocation : '0;
    if ((set & clear) != '0) begin
      set_and_clear_together++;
    end
    clears_acted      += $countones(clear & reference_done & ~set);
    reference_changed  = set_pending || (clear & reference_done) != '0;
    reference_done     = set | (reference_done & ~clear);
    if (set_pending) begin
      reference_block_count++;
    end
    #0.25;
    set_pending    = delivered_seen;
    set_allocation = delivered_allocation;
  end

  // One axil_clk cycle of clear strobes
  task automatic clear_done(input logic [23:0] bits);
    @(posedge axil_clk);
    #1;
    done_clear_strobe = bits;
    @(posedge axil_clk);
    #1;
    done_clear_strobe = '0;
  endtask

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------
  int gated_edges = 0;

  always @(posedge u_stream_output.gated_clk) begin
    gated_edges++;
  end

  task automatic wait_drained();
    while (expected_beats.size() != 0 || m_axis_tvalid) @(posedge clk);
    repeat (4) @(posedge clk);
    #1;
  endtask

  task automatic check_gate_shut(input string what);
    int edges_before;
    edges_before = gated_edges;
    repeat (50) @(posedge clk);
    #1;
    check(gated_edges == edges_before, what);
  endtask

  // Deliveries on both clk edges of an axil_clk period
  int deliveries_at_axil_edge = 0;
  int deliveries_between      = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
      if (axil_clk) begin
        deliveries_at_axil_edge++;
      end else begin
        deliveries_between++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reset in the middle of a packet
  // --------------------------------------------------------------------------
  // The reset is released on a clk edge that is (odd = 0) or is not
  // (odd = 1) an axil_clk edge. The first beat after it must be a header
  // with SEQUENCE 0.
  task automatic reset_mid_packet(input bit odd);
    logic [447:0] bits;
    int           beats_before;
    for (int word = 0; word < 14; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    ready_percent = 30;
    beats_before  = beats_received;
    @(posedge clk);
    #1;
    result_valid      = 1'b1;
    result_allocation = 5'd9;
    result_crc_ok     = 1'b1;
    result_absent     = 1'b0;
    result_iterations = 4'd3;
    result_k          = 9'd448;
    result_bits       = bits;
    expect_packet(result_allocation, result_crc_ok, result_absent, result_iterations, result_k, bits);
    while (beats_received < beats_before + 4) @(posedge clk);
    #1;
    reset_n      = 1'b0;
    result_valid = 1'b0;
    expected_beats.delete();
    expected_sequence = '0;
    repeat (3) @(posedge axil_clk);
    if (odd) begin
      @(posedge clk);
    end
    #0.5;
    check(!m_axis_tvalid && !result_ready && done == '0 && block_count == '0, "outputs cleared by the core reset");
    #0.5;
    reset_n       = 1'b1;
    ready_percent = 100;
    for (int index = 0; index < 3; index++) begin
      send_result(5'd23, 9'd448);
    end
    wait_drained();
    check(block_count == 16'd3, "BLOCK_COUNT counts from the core reset");
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  logic [8:0] sizes [8] = '{9'd40, 9'd448, 9'd32, 9'd64, 9'd104, 9'd200, 9'd416, 9'd256};

  initial begin
    int         lasts_before;
    int         edges_before;
    $timeformat(-9, 1, " ns", 0);

    repeat (20) @(posedge clk);
    #1;
    reset_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check_gate_shut("no gated clock while idle after reset");

    // Full rate, every block size of the list
    ready_percent = 100;
    for (int index = 0; index < 8; index++) begin
      send_result(5'(index), sizes[index]);
    end
    wait_drained();
    check(lasts_received == 8, "eight packets at full rate");

    // Random back-pressure and random sizes
    ready_percent = 40;
    for (int index = 0; index < 40; index++) begin
      send_result(5'($urandom_range(23, 0)), 9'(8 * $urandom_range(56, 5)));
    end
    wait_drained();

    // Long stall with results waiting
    ready_percent = 0;
    lasts_before  = lasts_received;
    fork
      begin
        send_result(5'd3, 9'd448);
        send_result(5'd4, 9'd40);
      end
      begin
        repeat (300) @(posedge clk);
        check(lasts_received == lasts_before, "no packet leaves during the stall");
        check(m_axis_tvalid && m_axis_tuser, "header held during the stall");
        ready_percent = 100;
      end
    join
    wait_drained();
    check_gate_shut("no gated clock while idle after traffic");

    // Clears against deliveries, with short packets to one allocation
    clear_done('1);
    check(done == '0, "DONE cleared");
    ready_percent  = 70;
    result_gap_max = 0;
    fork
      for (int index = 0; index < 60; index++) begin
        send_result(5'd7, 9'd32);
      end
      for (int index = 0; index < 200; index++) begin
        clear_done(24'h000080);
      end
    join
    wait_drained();
    check(set_and_clear_together > 0, "a set and a clear met in one cycle");
    check(clears_acted > 0, "clears acted");
    check(deliveries_at_axil_edge > 0 && deliveries_between > 0, "deliveries on both clk edges of a period");
    result_gap_max = 4;

    // Core reset in mid-packet, released on either parity
    reset_mid_packet(1'b0);
    reset_mid_packet(1'b1);

    // Scan shift opens the gate
    edges_before = gated_edges;
    scan_en      = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    scan_en = 1'b0;
    check(gated_edges - edges_before >= 9, "gated clock runs in scan shift");

    repeat (10) @(posedge clk);
    #1;
    check(expected_beats.size() == 0, "every expected beat arrived");
    failed += protocol_faults + status_faults;
    $display("stream_output: %0d beats, %0d packets, %0d set-and-clear cycles", beats_received, lasts_received,
             set_and_clear_together);
    $display("stream_output: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "stream_output unit testbench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "stream_output unit testbench timed out");
  end

endmodule
