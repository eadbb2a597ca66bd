// ============================================================================
// npusch_rx_tb.sv : self-checking top-level testbench of npusch_rx
// ============================================================================
`timescale 1ns/1ps

module npusch_rx_tb;

  import npusch_rx_tb_pkg::*;

  int releases_done;

  localparam int     STIMULUS_DEPTH  = 1 << 18;
  localparam int     PACKET_DEPTH    = 1 << 14;
  localparam int     ERROR_LIMIT     = 20;
  localparam longint PROGRESS_LIMIT  = 100_000;
  localparam int     AXIL_TIMEOUT    = 4_000;
  localparam int     END_TIMEOUT     = 50_000;
  localparam int     QUIET_CYCLES    = 1_000;
  localparam int     QUIET_TIMEOUT   = 40_000;
  localparam int     RE_TIMEOUT      = 20_000;
  localparam int     CORE_RESET_MIN  = 16;
  localparam int     DRAIN_TIMEOUT   = 40_000;

  typedef enum int {RESET_CORE, RESET_REGISTER, RESET_BOTH} reset_kind_t;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string  test_name    = "smoke";
  string  case_root    = "tests/cases";
  int     seed         = 1;
  real    period_ns    = 8.0;
  real    max_time_ns  = 20_000_000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;

  // Both clocks change in one process so that their rising edges share a
  // time step. axil_clk toggles on each clk rising edge and therefore rises
  // on every second one.
  initial begin : clock_source
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  longint unsigned cycle      = 0;
  longint unsigned axil_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // Reset synchronizer models
  logic core_sync1     = 1'b1;
  logic core_sync2     = 1'b1;
  logic register_sync1 = 1'b1;
  logic register_sync2 = 1'b1;
  logic core_in_reset;
  logic register_in_reset;
  logic core_checks_on     = 1'b0;
  logic register_checks_on = 1'b0;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge axil_clk) begin
    register_sync1 <= axil_rst_n;
    register_sync2 <= register_sync1;
  end

  assign core_in_reset     = !core_sync2;
  assign register_in_reset = !register_sync2;

  // Every testbench action takes place a quarter clk period after a rising
  // edge, where outputs have settled and inputs stay stable across the next
  // edge. Sampling at the edge itself let one simulator see a ready that the
  // same edge had just set. A handshake seen at a tick completes at the
  // following edge.
  task automatic clk_tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic axil_tick();
    @(posedge axil_clk);
    #(period_ns / 4.0);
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
  logic        m_axis_tready  = 1'b0;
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
  logic        scan_mode      = 1'b0;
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
    .scan_mode      (scan_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Port assertions
  // ==========================================================================
  int checker_failures;

  npusch_rx_port_checker u_checker (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .core_checks_on     (core_checks_on),
    .register_checks_on (register_checks_on),
    .core_in_reset      (core_in_reset),
    .register_in_reset  (register_in_reset),
    .re_valid           (re_valid),
    .re_ready           (re_ready),
    .re_data_i          (re_data_i),
    .re_data_q          (re_data_q),
    .re_carrier         (re_carrier),
    .re_tone            (re_tone),
    .re_symbol          (re_symbol),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .failures           (checker_failures)
  );

  // ==========================================================================
  // Verdict and watchdog
  // ==========================================================================
  int              error_count   = 0;
  longint unsigned last_progress = 0;
  real             test_start_ns = 0.0;
  bit              finished      = 1'b0;

  function automatic void finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = error_count + checker_failures;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL test=%s seed=%0d: %0d errors, %0d assertion failures",
             test_name, seed, error_count, checker_failures);
    $fatal(1, "bench failed");
  endfunction

  function automatic void report_error(string message);
    if (finished)
      return;
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count + checker_failures >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  always @(checker_failures)
    if (error_count + checker_failures >= ERROR_LIMIT)
      finish_run();

  always @(posedge clk) begin
    if (cycle > last_progress + PROGRESS_LIMIT) begin
      report_error($sformatf("watchdog: no progress for %0d clk cycles", PROGRESS_LIMIT));
      finish_run();
    end
    if ($realtime - test_start_ns > max_time_ns) begin
      report_error($sformatf("watchdog: test longer than %0.0f ns", max_time_ns));
      finish_run();
    end
  end

  // ==========================================================================
  // Random streams
  // ==========================================================================
  logic [31:0] player_state;
  logic [31:0] tready_state;
  logic [31:0] axil_state;
  logic [31:0] gap_state;

  function automatic logic [31:0] player_random();
    player_state = xorshift(player_state);
    return player_state;
  endfunction

  function automatic int player_below(int limit);
    return int'(player_random() % 32'(limit));
  endfunction

  // ==========================================================================
  // Test-case storage
  // ==========================================================================
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [31:0]  packet_words [PACKET_DEPTH];
  int           stimulus_length   = 0;
  int           packet_word_total = 0;
  int           packet_total      = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit known_op(logic [3:0] op);
    return op inside {OP_WRITE, OP_READ, OP_RE, OP_IDLE, OP_WAIT, OP_MARK, OP_TREADY, OP_POLL, OP_END};
  endfunction

  function automatic bit load_case(string name);
    string       folder;
    int          index;
    logic [31:0] header;
    folder = {case_root, "/", name};
    if (!file_exists({folder, "/stimulus.hex"}) || !file_exists({folder, "/packets.hex"})) begin
      report_error($sformatf("case %s: stimulus.hex or packets.hex missing in %s", name, folder));
      return 1'b0;
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < PACKET_DEPTH; i++)
      packet_words[i] = '0;
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/packets.hex"}, packet_words);

    // Stimulus ends on END
    stimulus_length = -1;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if (stimulus[i][127:124] == 4'h0) begin
        report_error($sformatf("case %s: no END record in %0d records", name, i));
        return 1'b0;
      end
      if (!known_op(stimulus[i][127:124])) begin
        report_error($sformatf("case %s: record %0d has unknown op %h", name, i, stimulus[i][127:124]));
        return 1'b0;
      end
      if (stimulus[i][127:124] == OP_END) begin
        stimulus_length = i;
        break;
      end
    end
    if (stimulus_length < 0) begin
      report_error($sformatf("case %s: no END record", name));
      return 1'b0;
    end

    // Packets are walked by their headers because a payload word may be FFFFFFFF
    index        = 0;
    packet_total = 0;
    forever begin
      if (index >= PACKET_DEPTH) begin
        report_error($sformatf("case %s: packets.hex has no terminator", name));
        return 1'b0;
      end
      header = packet_words[index];
      if (header === 32'hFFFF_FFFF)
        break;
      if ($isunknown(header) || header[4:0] >= ALLOCATIONS || payload_beats(header) == 0) begin
        report_error($sformatf("case %s: packets.hex word %0d is not a header (%h)", name, index, header));
        return 1'b0;
      end
      index += 1 + payload_beats(header);
      packet_total++;
    end
    packet_word_total = index;
    $display("case %s: %0d records, %0d packets", name, stimulus_length, packet_total);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stream sink
  // ==========================================================================
  bit              sink_strict      = 1'b0;
  int              expected_pointer = 0;
  logic [11:0]     sequence_base    = '0;
  bit              in_packet        = 1'b0;
  int              beats_left       = 0;
  logic [31:0]     current_header   = '0;
  int              packets_in_case  = 0;
  int              sequence_counter = 0;
  int              block_counter    = 0;
  logic [23:0]     done_mask        = '0;
  logic [23:0]     forbidden_mask   = '0;
  longint unsigned last_tlast_cycle = 0;
  longint unsigned last_beat_cycle  = 0;

  function automatic void check_header(logic [31:0] header);
    int size;
    size = int'(header[19:11]);
    if (header[4:0] >= ALLOCATIONS)
      report_error($sformatf("header %h: allocation %0d out of range", header, header[4:0]));
    if (size < 40 || size > 448 || size % 8 != 0)
      report_error($sformatf("header %h: K = %0d is not a block size", header, size));
    if (header[10:7] < 1 || header[10:7] > 8)
      report_error($sformatf("header %h: ITERATIONS = %0d", header, header[10:7]));
    if (header[5] && header[6])
      report_error($sformatf("header %h: CRC_OK set on an ABSENT block", header));
    if (header[31:20] != 12'(sequence_counter))
      report_error($sformatf("header %h: SEQUENCE %0d, expected %0d", header, header[31:20], sequence_counter % 4096));
    if (forbidden_mask[header[4:0]])
      report_error($sformatf("header %h: packet from cancelled allocation %0d", header, header[4:0]));
  endfunction

  function automatic void take_beat(logic [31:0] data, logic last, logic user);
    logic [31:0] expected;
    bit          header_position;
    int          size;

    // Framing
    header_position = !in_packet;
    if (header_position) begin
      if (user !== 1'b1 || last !== 1'b0)
        report_error($sformatf("header beat %h with tuser %b tlast %b", data, user, last));
      check_header(data);
      current_header = data;
      beats_left     = payload_beats(data);
      if (beats_left == 0)
        beats_left = 1;
      in_packet = 1'b1;
      sequence_counter++;
    end else begin
      beats_left--;
      if (user !== 1'b0 || last !== (beats_left == 0))
        report_error($sformatf("payload beat %h with tuser %b tlast %b, %0d beats left",
                               data, user, last, beats_left));
      size = int'(current_header[19:11]);
      if (beats_left == 0 && size % 32 != 0 && (data >> (size % 32)) != 0)
        report_error($sformatf("last payload beat %h has bits set at or beyond K = %0d", data, size));
    end

    // Contents
    if (sink_strict) begin
      if (expected_pointer >= packet_word_total) begin
        report_error($sformatf("beat %h beyond the %0d expected packets", data, packet_total));
      end else begin
        expected = packet_words[expected_pointer];
        if (header_position)
          expected[31:20] = expected[31:20] + sequence_base;
        if (data !== expected)
          report_error($sformatf("packet %0d word %0d: %h, expected %h", packets_in_case,
                                 expected_pointer, data, expected));
        expected_pointer++;
      end
    end

    // Completion
    last_beat_cycle = cycle + 1;
    if (!header_position && beats_left == 0) begin
      in_packet = 1'b0;
      block_counter++;
      packets_in_case++;
      done_mask[current_header[4:0]] = 1'b1;
      last_tlast_cycle = cycle + 1;
    end
    progress();
  endfunction

  // Ready policy and beat capture share one process. A beat is then judged
  // with the ready value that the next edge sees.
  longint unsigned tready_low_until = 0;
  bit              tready_random    = 1'b0;
  logic            tready_value     = 1'b1;
  int              tready_run       = 0;

  initial begin : stream_sink
    forever begin
      clk_tick();
      if (cycle < tready_low_until) begin
        m_axis_tready = 1'b0;
      end else if (tready_random) begin
        if (tready_run == 0) begin
          tready_state = xorshift(tready_state);
          tready_value = tready_state[2:0] > 2;
          tready_run   = int'(tready_state[7:4]);
        end else begin
          tready_run--;
        end
        m_axis_tready = tready_value;
      end else begin
        m_axis_tready = 1'b1;
      end

      if (core_checks_on && core_in_reset) begin
        in_packet        = 1'b0;
        sequence_counter = 0;
        block_counter    = 0;
        done_mask        = '0;
      end else if (core_checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        take_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  int              axil_drive_phase = 0;
  bit              axil_random      = 1'b0;
  longint unsigned transfer_cycles  = 0;
  int              axil_drives      = 0;

  function automatic int axil_delay();
    if (!axil_random)
      return 0;
    axil_state = xorshift(axil_state);
    return (axil_state[1:0] == 0) ? int'(axil_state[5:2]) : 0;
  endfunction

  function automatic logic axil_ready_coin();
    if (!axil_random)
      return 1'b1;
    axil_state = xorshift(axil_state);
    return axil_state[0] | axil_state[1];
  endfunction

  // Phase 0 drives right after an axil_clk rising edge, phase 1 one clk
  // cycle later.
  task automatic axil_start();
    repeat (axil_delay())
      axil_tick();
    while (axil_clk !== (axil_drive_phase == 0))
      clk_tick();
  endtask

  task automatic axil_write(input  logic [11:0] address,
                            input  logic [31:0] data,
                            input  logic [3:0]  strobes,
                            output logic [1:0]  response,
                            output bit          completed);
    bit              address_done;
    bit              data_done;
    bit              address_taken;
    bit              data_taken;
    bit              response_taken;
    logic [1:0]      response_seen;
    longint unsigned start;
    int              waited;
    completed    = 1'b0;
    response     = 2'b11;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    axil_start();
    start = axil_cycle;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobes;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = axil_ready_coin();
    axil_drives++;
    forever begin
      address_taken  = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken     = s_axil_wvalid && s_axil_wready === 1'b1;
      response_taken = address_done && data_done && s_axil_bvalid === 1'b1 && s_axil_bready;
      response_seen  = s_axil_bresp;
      axil_tick();
      if (register_in_reset) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        return;
      end
      if (response_taken) begin
        response        = response_seen;
        completed       = 1'b1;
        s_axil_bready   = 1'b0;
        transfer_cycles = axil_cycle - start;
        progress();
        return;
      end
      if (address_taken) begin
        address_done   = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done     = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (address_done && data_done)
        s_axil_bready = axil_ready_coin();
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        report_error($sformatf("write %03h: no response in %0d axil_clk cycles", address, AXIL_TIMEOUT));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read(input  logic [11:0] address,
                           output logic [31:0] data,
                           output bit          completed);
    bit              address_done;
    bit              address_taken;
    bit              data_taken;
    logic [31:0]     data_seen;
    longint unsigned start;
    int              waited;
    completed    = 1'b0;
    data         = 'x;
    address_done = 1'b0;
    waited       = 0;
    axil_start();
    start = axil_cycle;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = axil_ready_coin();
    axil_drives++;
    forever begin
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      data_taken    = address_done && s_axil_rvalid === 1'b1 && s_axil_rready;
      data_seen     = s_axil_rdata;
      axil_tick();
      if (register_in_reset) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        return;
      end
      if (data_taken) begin
        data            = data_seen;
        completed       = 1'b1;
        s_axil_rready   = 1'b0;
        transfer_cycles = axil_cycle - start;
        progress();
        return;
      end
      if (address_taken) begin
        address_done   = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (address_done)
        s_axil_rready = axil_ready_coin();
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        report_error($sformatf("read %03h: no response in %0d axil_clk cycles", address, AXIL_TIMEOUT));
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        return;
      end
    end
  endtask

  // Checked accesses
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit         completed;
    axil_write(address, data, 4'hF, response, completed);
    if (!completed)
      report_error($sformatf("write %03h = %h: not completed", address, data));
    else if (response !== expected)
      report_error($sformatf("write %03h = %h: bresp %b, expected %b", address, data, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit          completed;
    axil_read(address, data, completed);
    if (!completed)
      report_error($sformatf("read %03h: not completed", address));
    else if (((data ^ expected) & mask) !== 32'h0)
      report_error($sformatf("read %03h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    axil_read(address, data, completed);
    if (!completed)
      report_error($sformatf("read %03h: not completed", address));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                      input longint unsigned timeout, input string what);
    logic [31:0]     data;
    bit              completed;
    longint unsigned start;
    start = axil_cycle;
    forever begin
      axil_read(address, data, completed);
      if (completed && (data & mask) === (value & mask))
        return;
      if (!completed || axil_cycle - start > timeout) begin
        report_error($sformatf("%s: %03h reads %h, wanted %h under mask %h within %0d axil_clk cycles",
                               what, address, data, value, mask, timeout));
        return;
      end
    end
  endtask

  // ==========================================================================
  // RE driver
  // ==========================================================================
  bit              re_gaps        = 1'b0;
  bit              re_stop        = 1'b0;
  longint unsigned last_re_cycle  = 0;

  task automatic re_gap();
    if (!re_gaps)
      return;
    gap_state = xorshift(gap_state);
    if (gap_state[1:0] == 0) begin
      re_valid = 1'b0;
      repeat (1 + int'(gap_state[4:2]))
        clk_tick();
    end
  endtask

  task automatic offer_re(input logic [127:0] record, input bit keep_valid, output bit taken);
    int waited;
    taken  = 1'b0;
    waited = 0;
    re_gap();
    re_data_i  = record[123:76];
    re_data_q  = record[75:28];
    re_carrier = record[27:26];
    re_tone    = record[25:20];
    re_symbol  = record[19:12];
    re_valid   = 1'b1;
    // A stop request leaves a stalled RE in place until the synchronized
    // core reset is in effect, because the source must hold an RE until it
    // is taken.
    forever begin
      if (re_stop && core_in_reset)
        break;
      if (re_ready === 1'b1) begin
        taken         = 1'b1;
        last_re_cycle = cycle + 1;
        progress();
      end
      clk_tick();
      if (taken)
        break;
      waited++;
      if (waited > RE_TIMEOUT && !core_in_reset) begin
        report_error($sformatf("RE carrier %0d tone %0d symbol %h not taken in %0d cycles",
                               record[27:26], record[25:20], record[19:12], RE_TIMEOUT));
        break;
      end
    end
    if (!keep_valid || !taken)
      re_valid = 1'b0;
  endtask

  // Unmatched RE on carrier 3, tone 47
  function automatic logic [127:0] unmatched_re();
    logic [127:0] record;
    record          = '0;
    record[127:124] = OP_RE;
    record[123:76]  = {player_random(), player_random()};
    record[75:28]   = {player_random(), player_random()};
    record[27:26]   = 2'd3;
    record[25:20]   = 6'd47;
    record[19:12]   = 8'h00;
    return record;
  endfunction

  // ==========================================================================
  // Stimulus player
  // ==========================================================================
  logic [15:0]     block_count_base = '0;
  bit              drain_pending    = 1'b0;
  longint unsigned drain_start      = 0;
  logic [31:0]     control_written [ALLOCATIONS];

  function automatic logic [31:0] adjust_expected(logic [11:0] address, logic [31:0] value);
    if (address[11:2] == REG_BLOCK_COUNT[11:2])
      value[15:0] = value[15:0] + block_count_base;
    return value;
  endfunction

  function automatic void mark(int marker, bit strict);
    if (!strict)
      return;
    case (marker)
      MARK_LAST_RE: begin
        drain_start   = last_re_cycle;
        drain_pending = 1'b1;
      end
      MARK_IDLE_START: $display("FIGURE idle_start_ns %0d", longint'($realtime));
      MARK_IDLE_END:   $display("FIGURE idle_end_ns %0d", longint'($realtime));
      MARK_LOAD_START: $display("FIGURE load_start_ns %0d", longint'($realtime));
      MARK_LOAD_END:   $display("FIGURE load_end_ns %0d", longint'($realtime));
      default:         report_error($sformatf("unknown marker %0d", marker));
    endcase
  endfunction

  task automatic execute(input int index, input bit strict);
    logic [127:0] record;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [31:0]  value;
    logic [31:0]  mask;
    logic [1:0]   response;
    bit           completed;
    bit           next_is_re;
    int           count;

    record  = stimulus[index];
    address = record[123:112];
    progress();
    next_is_re = index + 1 < stimulus_length && stimulus[index + 1][127:124] == OP_RE;
    if (record[127:124] != OP_RE)
      re_valid = 1'b0;

    case (record[127:124])
      OP_WRITE: begin
        axil_write(address, record[111:80], record[79:76], response, completed);
        if (!completed)
          report_error($sformatf("record %0d: write %03h not completed", index, address));
        else if (strict && response !== record[75:74])
          report_error($sformatf("record %0d: write %03h = %h: bresp %b, expected %b",
                                 index, address, record[111:80], response, record[75:74]));
        if (completed && response == RESP_OKAY && is_descriptor(address)
            && descriptor_offset(address) == DESC_CTRL)
          control_written[descriptor_index(address)] = record[111:80];
        if (completed && response == RESP_OKAY && address[11:2] == REG_DONE[11:2])
          done_mask = done_mask & ~(record[103:80] & {{8{record[78]}}, {8{record[77]}}, {8{record[76]}}});
      end

      OP_READ: begin
        value = adjust_expected(address, record[111:80]);
        mask  = record[79:48];
        axil_read(address, data, completed);
        if (!completed)
          report_error($sformatf("record %0d: read %03h not completed", index, address));
        else if (strict && ((data ^ value) & mask) !== 32'h0)
          report_error($sformatf("record %0d: read %03h: %h, expected %h under mask %h",
                                 index, address, data, value, mask));
      end

      OP_RE: begin
        offer_re(record, next_is_re, completed);
      end

      OP_IDLE: begin
        count = int'(record[31:0]);
        if (!strict && count > 200)
          count = 200;
        repeat (count)
          clk_tick();
      end

      OP_WAIT: begin
        if (strict) begin
          while (packets_in_case < int'(record[31:0]))
            clk_tick();
          if (drain_pending) begin
            drain_pending = 1'b0;
            $display("FIGURE drain_cycles %0d", last_tlast_cycle - drain_start);
          end
        end
      end

      OP_MARK: begin
        mark(int'(record[7:0]), strict);
      end

      OP_TREADY: begin
        tready_low_until = cycle + longint'(record[31:0]);
      end

      OP_POLL: begin
        value = adjust_expected(address, record[111:80]);
        mask  = record[79:48];
        if (strict)
          poll(address, value, mask, longint'(record[31:0]), $sformatf("record %0d: poll", index));
        else
          axil_read(address, data, completed);
      end
    endcase
  endtask

  task automatic wait_for_packets(input int count, input string what);
    longint unsigned start;
    start = cycle;
    while (packets_in_case < count && cycle < (start > last_beat_cycle ? start : last_beat_cycle) + END_TIMEOUT)
      clk_tick();
    if (packets_in_case < count)
      report_error($sformatf("%s: %0d of %0d packets received", what, packets_in_case, count));
  endtask

  task automatic wait_quiet(input int quiet);
    longint unsigned start;
    start = cycle;
    while ((in_packet || cycle < last_beat_cycle + longint'(quiet)) && cycle - start < QUIET_TIMEOUT)
      clk_tick();
    if (in_packet)
      report_error("stream stopped inside a packet");
  endtask

  task automatic start_case(input bit strict);
    sink_strict      = strict;
    expected_pointer = 0;
    packets_in_case  = 0;
    sequence_base    = 12'(sequence_counter);
    tready_low_until = 0;
  endtask

  task automatic play_case(input string what);
    start_case(1'b1);
    for (int i = 0; i < stimulus_length; i++)
      execute(i, 1'b1);
    re_valid = 1'b0;
    wait_for_packets(packet_total, what);
    wait_quiet(QUIET_CYCLES);
    sink_strict = 1'b0;
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================
  task automatic assert_resets(input reset_kind_t kind);
    if (kind != RESET_REGISTER)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      axil_rst_n = 1'b0;
  endtask

  task automatic release_resets(input reset_kind_t kind);
    if (kind != RESET_REGISTER)
      rst_n = 1'b1;
    if (kind != RESET_CORE)
      axil_rst_n = 1'b1;
  endtask

  // Return in the first cycle after the synchronized reset ends
  task automatic wait_core_release();
    while (!core_in_reset)
      clk_tick();
    while (core_in_reset)
      clk_tick();
  endtask

  task automatic wait_register_release();
    while (!register_in_reset)
      axil_tick();
    while (register_in_reset)
      axil_tick();
  endtask

  task automatic power_on_reset();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (4)
      axil_tick();
    core_checks_on     = 1'b1;
    register_checks_on = 1'b1;
    repeat (CORE_RESET_MIN)
      clk_tick();
    release_resets(RESET_BOTH);
    // Waited on in two processes with a count, not by fork-join: the
    // sign-off build splits large functions and then loses the join's state.
    releases_done = 0;
    fork
      begin
        wait_core_release();
        releases_done++;
      end
      begin
        wait_register_release();
        releases_done++;
      end
    join_none
    wait (releases_done == 2);
    repeat (4)
      axil_tick();
  endtask

  // ==========================================================================
  // Procedural helpers
  // ==========================================================================
  logic [23:0] case_allocations = '0;
  int          spare            = ALLOCATIONS - 1;
  logic [31:0] spare_scramble   = '0;
  int          first_re_record  = 0;
  int          re_record_count  = 0;
  bit          targeted_done    = 1'b0;

  function automatic void survey_case();
    logic [11:0] address;
    case_allocations = '0;
    re_record_count  = 0;
    first_re_record  = -1;
    for (int i = 0; i < stimulus_length; i++) begin
      address = stimulus[i][123:112];
      if (stimulus[i][127:124] inside {OP_WRITE, OP_READ, OP_POLL} && is_descriptor(address))
        case_allocations[descriptor_index(address)] = 1'b1;
      if (stimulus[i][127:124] == OP_RE) begin
        re_record_count++;
        if (first_re_record < 0)
          first_re_record = i;
      end
    end
    spare = -1;
    for (int n = ALLOCATIONS - 1; n >= 0 && spare < 0; n--)
      if (!case_allocations[n])
        spare = n;
    if (spare < 0)
      report_error("the case uses every descriptor, none is left for the reset checks");
    if (re_record_count == 0)
      report_error("the case offers no RE");
  endfunction

  // Core idle and stream between packets
  task automatic settle(input string what);
    poll(REG_STATUS, 32'h0, STATUS_CORE_RESET | STATUS_ACTIVITY, DRAIN_TIMEOUT, {what, ": STATUS idle"});
    poll(REG_REGION_FREE, ALL_REGIONS, ALL_REGIONS, DRAIN_TIMEOUT, {what, ": every region free"});
    wait_quiet(QUIET_CYCLES);
  endtask

  // Counters back to their reset values
  task automatic clear_counters();
    write_expect(REG_DROP_COUNT, 32'h0, RESP_OKAY);
    write_expect(REG_DONE, ALL_REGIONS, RESP_OKAY);
    done_mask = '0;
    read_expect(REG_DROP_COUNT, 32'h0, 32'h0000_FFFF);
    read_expect(REG_DONE, 32'h0, ALL_REGIONS);
  endtask

  task automatic replay_case(input string what, input bit check_block_count);
    logic [31:0] data;
    settle(what);
    clear_counters();
    read_value(REG_BLOCK_COUNT, data);
    if (check_block_count && data[15:0] !== 16'(block_counter))
      report_error($sformatf("%s: BLOCK_COUNT %0d, %0d packets delivered", what, data[15:0], block_counter));
    block_count_base = data[15:0];
    play_case(what);
  endtask

  // Accesses that no state refuses
  task automatic random_register_access();
    logic [31:0] data;
    int          choice;
    choice = player_below(6);
    case (choice)
      0: read_value(12'(4 * player_below(9)), data);
      1: read_value(descriptor_address(player_below(ALLOCATIONS), 12'(4 * player_below(8))), data);
      2: read_expect(12'h040 + 12'(4 * player_below(48)), 32'h0, 32'hFFFF_FFFF);
      3: begin
        spare_scramble = player_random() & 32'h7FFF_FFFF;
        write_expect(descriptor_address(spare, DESC_SCRAMB), spare_scramble, RESP_OKAY);
      end
      4: read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      default: write_expect(player_below(2) ? REG_DONE : REG_DROP_COUNT, player_random(), RESP_OKAY);
    endcase
  endtask

  // Unchecked prefix of the case
  task automatic lead_in(input int steps, output int position);
    start_case(1'b0);
    position = 0;
    for (int step = 0; step < steps && position < stimulus_length; step++) begin
      if (player_below(8) == 0) begin
        re_valid = 1'b0;
        random_register_access();
      end else begin
        execute(position, 1'b0);
        position++;
      end
    end
    tready_low_until = 0;
  endtask

  // Background REs until re_stop, the rest of the case first
  task automatic feed_res(input int position);
    bit taken;
    while (!re_stop) begin
      while (position < stimulus_length && stimulus[position][127:124] != OP_RE)
        position++;
      if (position < stimulus_length) begin
        offer_re(stimulus[position], 1'b1, taken);
        position++;
      end else begin
        offer_re(unmatched_re(), 1'b1, taken);
      end
    end
    re_valid = 1'b0;
  endtask

  task automatic offer_after_reset(input string what);
    bit taken;
    offer_re(unmatched_re(), 1'b0, taken);
    if (!taken)
      report_error({what, ": RE offered after the reset not taken"});
  endtask

  task automatic access_after_reset(input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          read_done;
    bit          write_done;
    logic [31:0] value;
    value = player_random() & 32'h7FFF_FFFF;
    fork
      axil_read(REG_ID, data, read_done);
      axil_write(descriptor_address(spare, DESC_SCRAMB), value, 4'hF, response, write_done);
    join
    if (!read_done || data !== ID_VALUE)
      report_error($sformatf("%s: first read of ID gave %h", what, data));
    if (!write_done || response !== RESP_OKAY)
      report_error($sformatf("%s: first write answered %b", what, response));
    spare_scramble = value;
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  task automatic reset_event(input reset_kind_t kind, input int offset, input bit read_operation,
                             input int position);
    string       what;
    int          resume;
    int          drives;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;

    what = $sformatf("reset %s offset %0d %s cycle %0d", kind.name(), offset,
                     read_operation ? "read" : "write", position);
    $display("%0.1f ns: %s", $realtime, what);

    // Random start state
    lead_in(player_below(stimulus_length + 1), resume);

    // Reset inside a transfer, then first accesses
    re_stop       = 1'b0;
    targeted_done = 1'b0;
    value         = player_random() & 32'h7FFF_FFFF;
    drives        = axil_drives;
    fork
      feed_res(resume);
      begin
        if (read_operation) begin
          axil_read(REG_ID, data, completed);
          if (completed && data !== ID_VALUE)
            report_error($sformatf("%s: ID read %h", what, data));
        end else begin
          axil_write(descriptor_address(spare, DESC_SCRAMB), value, 4'hF, response, completed);
          if (completed && response !== RESP_OKAY)
            report_error($sformatf("%s: write answered %b", what, response));
        end
        if (!completed && kind == RESET_CORE)
          report_error({what, ": transfer not completed under the core reset"});
        targeted_done = 1'b1;
      end
      begin
        wait (axil_drives != drives);
        repeat (position)
          axil_tick();
        if (offset != 0)
          clk_tick();
        assert_resets(kind);
        re_stop = 1'b1;
        #(CORE_RESET_MIN * period_ns);
        re_stop = 1'b0;
        release_resets(kind);
      end
      begin
        if (kind == RESET_REGISTER)
          wait_register_release();
        else
          wait_core_release();
        offer_after_reset(what);
      end
      begin
        if (kind == RESET_CORE) begin
          wait_core_release();
          if (!targeted_done)
            report_error({what, ": transfer still open when the core reset ended"});
          wait (targeted_done);
          access_after_reset(what);
        end else begin
          wait_register_release();
          access_after_reset(what);
        end
      end
    join

    // State after the reset
    for (int n = 0; n < ALLOCATIONS; n++)
      if (case_allocations[n])
        read_expect(descriptor_address(n, DESC_CTRL), 32'h0, kind == RESET_CORE ? 32'h1 : 32'hFFFF_FFFF);
    if (kind == RESET_REGISTER) begin
      poll(REG_REGION_FREE, ALL_REGIONS, ALL_REGIONS, DRAIN_TIMEOUT, {what, ": regions freed"});
    end else begin
      poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, DRAIN_TIMEOUT, {what, ": CORE_RESET clear"});
      read_expect(REG_REGION_FREE, ALL_REGIONS, ALL_REGIONS);
    end
    if (kind == RESET_CORE) begin
      repeat (16)
        clk_tick();
      read_expect(REG_DROP_COUNT, 32'h1, 32'h0000_FFFF);
    end
    read_expect(descriptor_address(spare, DESC_SCRAMB), spare_scramble, 32'h7FFF_FFFF);

    replay_case(what, kind != RESET_REGISTER);
  endtask

  // Reset while a packet leaves: the core reset abandons it, the register
  // reset lets it finish
  task automatic reset_inside_packet(input reset_kind_t kind);
    int              position;
    int              delivered;
    longint unsigned start;
    string           what;
    what = $sformatf("reset %s inside a packet", kind.name());
    $display("%0.1f ns: %s", $realtime, what);

    lead_in(stimulus_length + re_record_count, position);
    start = cycle;
    while (!in_packet && cycle - start < END_TIMEOUT)
      clk_tick();
    if (!in_packet) begin
      report_error({what, ": no packet to interrupt"});
      return;
    end
    delivered        = packets_in_case;
    tready_low_until = cycle + 2 * CORE_RESET_MIN + 8;
    clk_tick();
    start = cycle;
    assert_resets(kind);
    #(CORE_RESET_MIN * period_ns);
    release_resets(kind);
    if (kind == RESET_REGISTER)
      wait_register_release();
    else
      wait_core_release();
    tready_low_until = 0;
    wait_quiet(QUIET_CYCLES);
    if (kind == RESET_REGISTER && packets_in_case != delivered + 1)
      report_error({what, ": the packet in flight was not completed"});
    if (kind != RESET_REGISTER && last_beat_cycle > start + 2)
      report_error($sformatf("%s: beat %0d cycles after the reset was asserted", what, last_beat_cycle - start));
    replay_case(what, kind != RESET_REGISTER);
  endtask

  // Long core reset with active allocations
  task automatic long_core_reset();
    int          position;
    logic [31:0] data;
    logic [31:0] activation;
    int          active_count;
    string       what;
    what = "core reset with active allocations";
    $display("%0.1f ns: %s", $realtime, what);

    lead_in(first_re_record + 1 + re_record_count / 4, position);
    re_valid = 1'b0;
    active_count = 0;
    for (int n = 0; n < ALLOCATIONS; n++) begin
      if (case_allocations[n]) begin
        read_value(descriptor_address(n, DESC_STATUS), data);
        if ((data & STATE_MASK) == STATE_ACTIVE)
          active_count++;
      end
    end
    if (active_count == 0)
      report_error({what, ": no allocation active before the reset"});

    rst_n = 1'b0;
    poll(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 64, {what, ": CORE_RESET set"});
    activation = 32'h0000_00FD;
    write_expect(descriptor_address(spare, DESC_CTRL), activation, RESP_SLVERR);
    read_expect(descriptor_address(spare, DESC_CTRL), 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_REGION_FREE, ALL_REGIONS, ALL_REGIONS);
    for (int n = 0; n < ALLOCATIONS; n++)
      if (case_allocations[n])
        read_expect(descriptor_address(n, DESC_CTRL), 32'h0, 32'h1);
    read_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_ACTIVITY);
    read_expect(REG_BLOCK_COUNT, 32'h0, 32'h0000_FFFF);
    read_expect(REG_DROP_COUNT, 32'h0, 32'h0000_FFFF);
    read_expect(REG_DONE, 32'h0, ALL_REGIONS);

    rst_n = 1'b1;
    poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, DRAIN_TIMEOUT, {what, ": CORE_RESET clear"});
    read_expect(descriptor_address(spare, DESC_CTRL), 32'h0, 32'hFFFF_FFFF);
    replay_case(what, 1'b1);
  endtask

  // Cancel of the active allocations
  task automatic cancel_active();
    int          position;
    logic [31:0] data;
    logic [23:0] cancelled;
    string       what;
    what = "cancel";
    $display("%0.1f ns: %s", $realtime, what);

    settle(what);
    clear_counters();
    lead_in(first_re_record + 1 + re_record_count / 2, position);
    re_valid = 1'b0;
    cancelled = '0;
    for (int n = 0; n < ALLOCATIONS; n++) begin
      if (case_allocations[n]) begin
        read_value(descriptor_address(n, DESC_STATUS), data);
        if ((data & STATE_MASK) == STATE_ACTIVE)
          cancelled[n] = 1'b1;
      end
    end
    if (cancelled == 0)
      report_error({what, ": no allocation active to cancel"});

    for (int n = 0; n < ALLOCATIONS; n++) begin
      if (cancelled[n]) begin
        write_expect(descriptor_address(n, DESC_CTRL), control_written[n] & ~32'h1, RESP_OKAY);
        forbidden_mask[n] = 1'b1;
        read_expect(descriptor_address(n, DESC_CTRL), control_written[n] & ~32'h1, 32'h0000_FFFF);
      end
    end
    for (int n = 0; n < ALLOCATIONS; n++)
      if (cancelled[n])
        poll(descriptor_address(n, DESC_STATUS), STATE_IDLE, STATE_MASK, 1_000, {what, ": allocation Idle"});

    // The rest of the case finds nothing to take
    for (int i = position; i < stimulus_length; i++)
      if (stimulus[i][127:124] == OP_RE)
        execute(i, 1'b0);
    re_valid = 1'b0;
    settle(what);
    repeat (4 * QUIET_CYCLES)
      clk_tick();
    forbidden_mask = '0;
    replay_case(what, 1'b1);
  endtask

  // Register reset with blocks behind the load. Queued blocks are dropped
  // and a partial load is abandoned, while a block already loaded into the
  // decoder is delivered.
  task automatic register_reset_with_queue();
    int              position;
    int              queued;
    int              loaded;
    logic [31:0]     data;
    longint unsigned start;
    string           what;
    what = "register reset with queued blocks";
    $display("%0.1f ns: %s", $realtime, what);

    settle(what);
    if (!load_case("offsets"))
      return;
    survey_case();
    lead_in(stimulus_length + re_record_count, position);
    re_valid = 1'b0;

    // Two blocks waiting
    queued = 0;
    start  = axil_cycle;
    while (queued < 2 && axil_cycle - start < DRAIN_TIMEOUT) begin
      read_value(REG_STATUS, data);
      queued = int'(data[6:2]);
    end
    if (queued < 2)
      report_error($sformatf("%s: %0d blocks queued, wanted two", what, queued));
    read_value(REG_REGION_FREE, data);
    loaded = $countones(data[23:0] & case_allocations);

    assert_resets(RESET_REGISTER);
    #(CORE_RESET_MIN * period_ns);
    release_resets(RESET_REGISTER);
    wait_register_release();
    settle(what);

    // One more load may finish before the reset reaches the core
    $display("%0.1f ns: %0d blocks queued and %0d regions read at the reset, %0d packets",
             $realtime, queued, loaded, packets_in_case);
    if (packets_in_case < loaded || packets_in_case > loaded + 1)
      report_error($sformatf("%s: %0d packets after %0d regions were read", what, packets_in_case, loaded));

    if (!load_case("smoke"))
      return;
    survey_case();
    replay_case(what, 1'b1);
  endtask

  // With scan_mode high both synchronizers pass their reset pins straight
  // through, so each reset takes effect without a clock edge. The checks
  // follow the synchronized resets and are off until a normal reset.
  task automatic scan_mode_bypass();
    bit    address_taken;
    int    waited;
    string what;
    what = "scan_mode bypass";
    $display("%0.1f ns: %s", $realtime, what);

    settle(what);
    core_checks_on     = 1'b0;
    register_checks_on = 1'b0;
    scan_mode          = 1'b1;

    // Core reset
    waited = 0;
    while (re_ready !== 1'b1 && waited < 8) begin
      clk_tick();
      waited++;
    end
    if (re_ready !== 1'b1)
      report_error({what, ": re_ready not high in an idle cycle"});
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (re_ready !== 1'b0)
      report_error({what, ": re_ready high after rst_n fell"});
    repeat (CORE_RESET_MIN)
      clk_tick();
    rst_n = 1'b1;
    clk_tick();
    if (re_ready !== 1'b1)
      report_error({what, ": re_ready not high at the first edge after the release"});

    // Register reset, with a read response held open
    axil_start();
    s_axil_araddr  = REG_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b0;
    axil_drives++;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < AXIL_TIMEOUT) begin
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      axil_tick();
      if (address_taken)
        s_axil_arvalid = 1'b0;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    if (s_axil_rvalid !== 1'b1)
      report_error({what, ": no read response to hold"});
    axil_rst_n = 1'b0;
    #(period_ns / 8.0);
    if (s_axil_rvalid !== 1'b0)
      report_error({what, ": rvalid high after axil_rst_n fell"});
    repeat (CORE_RESET_MIN / 2)
      axil_tick();
    axil_rst_n = 1'b1;
    repeat (4)
      axil_tick();

    scan_mode = 1'b0;
    power_on_reset();
    if (!load_case("smoke"))
      return;
    survey_case();
    replay_case(what, 1'b1);
  endtask

  task automatic test_resets();
    int position;
    int write_length;
    int read_length;
    int index;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    if (!load_case("smoke"))
      return;
    survey_case();
    if (spare < 0 || re_record_count == 0)
      return;

    // Transfer lengths in axil_clk cycles
    axil_write(descriptor_address(spare, DESC_SCRAMB), 32'h0, 4'hF, response, completed);
    write_length = int'(transfer_cycles);
    axil_read(REG_ID, data, completed);
    read_length = int'(transfer_cycles);
    $display("transfer lengths: write %0d, read %0d axil_clk cycles", write_length, read_length);

    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      index = 0;
      for (int operation = 0; operation < 2; operation++) begin
        for (position = 0; position < (operation ? read_length : write_length); position++) begin
          reset_event(reset_kind_t'(kind), (index + kind) % 2, operation != 0, position);
          index++;
        end
      end
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      reset_inside_packet(reset_kind_t'(kind));
    long_core_reset();
    cancel_active();
    register_reset_with_queue();
    scan_mode_bypass();
  endtask

  // ==========================================================================
  // Single-slot allocations
  // ==========================================================================
  // K 40 (F1 3, F2 10), one slot at 15 kHz
  localparam logic [31:0] SHORT_BLOCK   = {5'd0, 9'd10, 9'd3, 9'd40};
  localparam logic [31:0] SINGLE_SLOT   = 32'h0000_0001;
  localparam logic [31:0] STATE_WAITING = 32'h0000_0800;

  // Allocation n takes carrier n mod 4 and tone n / 4
  function automatic logic [31:0] single_slot_control(int index);
    return 32'h1 | (32'(index % 4) << 2) | (32'(index / 4) << 4);
  endfunction

  function automatic logic [127:0] single_slot_re(int index, int symbol);
    logic [127:0] record;
    record        = unmatched_re();
    record[27:26] = 2'(index % 4);
    record[25:20] = 6'(index / 4);
    record[19:12] = 8'(symbol);
    return record;
  endfunction

  task automatic activate_single_slot(input int index);
    write_expect(descriptor_address(index, DESC_BLOCK), SHORT_BLOCK, RESP_OKAY);
    write_expect(descriptor_address(index, DESC_LENGTH), SINGLE_SLOT, RESP_OKAY);
    write_expect(descriptor_address(index, DESC_CTRL), single_slot_control(index), RESP_OKAY);
  endtask

  function automatic string response_name(logic [1:0] response);
    if (response === RESP_OKAY)
      return "OKAY";
    if (response === RESP_SLVERR)
      return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  // Port log, sampled on the falling clk edge where both the bench's inputs
  // and the outputs have settled. Each entry holds the cycle count after the
  // edge that completes the handshake.
  longint unsigned write_accept_cycle = 0;
  longint unsigned header_cycle [ALLOCATIONS];
  logic [31:0]     header_word  [ALLOCATIONS];
  int              header_count [ALLOCATIONS];

  task automatic clear_port_log();
    for (int n = 0; n < ALLOCATIONS; n++) begin
      header_cycle[n] = 0;
      header_word[n]  = '0;
      header_count[n] = 0;
    end
  endtask

  always @(negedge clk) begin
    // axil_clk is low here when the next clk edge is an axil_clk edge
    if (axil_clk === 1'b0 && s_axil_awvalid && s_axil_awready === 1'b1)
      write_accept_cycle = cycle + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tuser === 1'b1 && m_axis_tdata[4:0] < ALLOCATIONS) begin
      header_cycle[m_axis_tdata[4:0]] = cycle + 1;
      header_word[m_axis_tdata[4:0]]  = m_axis_tdata;
      header_count[m_axis_tdata[4:0]]++;
    end
  end

  // ==========================================================================
  // Test: cancel_race
  // ==========================================================================
  // The stream is stalled behind RACE_AHEAD completed blocks, so no
  // allocation of the sweep can leave Waiting before the stream is released.
  // At each step the cancel follows the allocation's last RE by two more clk
  // cycles. re_ready keeps the parity of the core reset release, so the sweep
  // runs after a release on either parity to reach every offset.
  localparam int RACE_AHEAD  = 4;
  localparam int RACE_STEPS  = 9;
  localparam int RACE_LEAD   = 48;
  localparam int DRAIN_LIMIT = 2_000;

  // An activation zeroes its 144-word region first. Waiting that out lets
  // every RE be combined as it arrives, which keeps the sweep's timing.
  localparam int ZEROING_CYCLES = 200;

  task automatic cancel_sweep(input int parity);
    longint unsigned start;
    longint unsigned last_re  [ALLOCATIONS];
    longint unsigned accepted [ALLOCATIONS];
    logic [1:0]      answer   [ALLOCATIONS];
    logic [31:0]     data;
    logic [1:0]      response;
    bit              completed;
    bit              taken;
    int              index;
    int              refused;

    core_reset_on_parity(parity);
    poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, DRAIN_TIMEOUT, "cancel_race: CORE_RESET clear");
    start_case(1'b0);
    clear_port_log();
    tready_low_until = '1;

    // Blocks ahead
    for (index = 0; index < RACE_AHEAD; index++) begin
      activate_single_slot(index);
      repeat (ZEROING_CYCLES)
        clk_tick();
      for (int symbol = 0; symbol < 7; symbol++)
        offer_re(single_slot_re(index, symbol), 1'b0, taken);
    end
    poll(descriptor_address(RACE_AHEAD - 1, DESC_STATUS), STATE_WAITING, STATE_MASK, DRAIN_TIMEOUT,
         "cancel_race: last block ahead Waiting");

    // Sweep
    refused = 0;
    for (int step = 0; step < RACE_STEPS; step++) begin
      index = RACE_AHEAD + step;
      activate_single_slot(index);
      repeat (ZEROING_CYCLES)
        clk_tick();
      for (int symbol = 0; symbol < 7; symbol++)
        offer_re(single_slot_re(index, symbol), 1'b0, taken);
      last_re[index] = last_re_cycle;
      while (cycle < last_re[index] + longint'(RACE_LEAD + 2 * step))
        clk_tick();
      axil_write(descriptor_address(index, DESC_CTRL), single_slot_control(index) & ~32'h1, 4'hF,
                 response, completed);
      accepted[index] = write_accept_cycle;
      answer[index]   = response;
      $display("%0.1f ns: allocation %0d, last RE at cycle %0d, cancel taken at cycle %0d (%0d later), %s",
               $realtime, index, last_re[index], accepted[index], accepted[index] - last_re[index],
               completed ? response_name(response) : "no response");

      // Draining, then Idle
      if (completed && response === RESP_OKAY) begin
        start = cycle;
        do
          read_value(descriptor_address(index, DESC_STATUS), data);
        while ((data & STATE_MASK) !== STATE_IDLE && cycle < start + DRAIN_LIMIT);
        if ((data & STATE_MASK) !== STATE_IDLE)
          report_error({$sformatf("cancel_race: allocation %0d, cancel answered OKAY at cycle %0d (%0d after its last RE), ",
                                  index, accepted[index], accepted[index] - last_re[index]),
                        $sformatf("reads DESC_STATUS %h %0d clk cycles later; ", data, cycle - start),
                        "a cancelled allocation drains and becomes Idle (interface specification, section 4.4)"});
      end else if (completed && response === RESP_SLVERR) begin
        refused++;
      end else if (completed) begin
        report_error($sformatf("cancel_race: allocation %0d, cancel answered %b", index, response));
      end
    end

    // Every allocation of the sweep stayed behind the stalled queue
    read_value(descriptor_address(RACE_AHEAD - 1, DESC_STATUS), data);
    if ((data & STATE_MASK) !== STATE_WAITING)
      report_error($sformatf("cancel_race: allocation %0d left Waiting during the sweep (DESC_STATUS %h)",
                             RACE_AHEAD - 1, data));
    if (refused == 0 || refused == RACE_STEPS)
      report_error($sformatf("cancel_race: %0d of %0d cancels refused, so the sweep missed the offset where they turn to SLVERR",
                             refused, RACE_STEPS));

    tready_low_until = 0;
    wait_for_packets(RACE_AHEAD + refused, "cancel_race");
    settle("cancel_race");

    // Blocks against answers
    for (index = 0; index < RACE_AHEAD; index++)
      if (header_count[index] != 1)
        report_error($sformatf("cancel_race: allocation %0d completed ahead of the sweep and delivered %0d blocks",
                               index, header_count[index]));
    for (index = RACE_AHEAD; index < RACE_AHEAD + RACE_STEPS; index++) begin
      if (answer[index] === RESP_OKAY && header_count[index] != 0)
        report_error({$sformatf("cancel_race: allocation %0d, cancel answered OKAY at cycle %0d (%0d after its last RE), ",
                                index, accepted[index], accepted[index] - last_re[index]),
                      $sformatf("block delivered at cycle %0d (header %h); ", header_cycle[index], header_word[index]),
                      "a cancel of an Active allocation produces no block, and one of a Waiting allocation ",
                      "is refused (interface specification, sections 4.2 and 4.4)"});
      if (answer[index] === RESP_SLVERR && header_count[index] != 1)
        report_error({$sformatf("cancel_race: allocation %0d, cancel answered SLVERR at cycle %0d (%0d after its last RE), ",
                                index, accepted[index], accepted[index] - last_re[index]),
                      $sformatf("%0d blocks delivered; ", header_count[index]),
                      "a refused cancel leaves the allocation Waiting, and its block follows ",
                      "(interface specification, sections 4.2 and 4.4)"});
    end
  endtask

  task automatic test_cancel_race();
    for (int parity = 0; parity < 2; parity++)
      cancel_sweep(parity);
  endtask

  // ==========================================================================
  // Test: reset_flush
  // ==========================================================================
  // Every allocation completes with the stream stalled, so the decoder queue
  // is full when the register reset of the minimum length arrives.
  localparam int REGISTER_RESET_MIN = 8;
  localparam int FLUSH_STABLE       = 2_000;
  localparam int FLUSH_GAP          = 200;

  task automatic test_reset_flush();
    logic [31:0]     data;
    logic [31:0]     previous;
    logic [23:0]     waiting;
    longint unsigned reset_cycle;
    longint unsigned start;
    bit              taken;

    start_case(1'b0);
    clear_port_log();
    tready_low_until = '1;

    // Every allocation complete
    for (int n = 0; n < ALLOCATIONS; n++)
      activate_single_slot(n);
    for (int symbol = 0; symbol < 7; symbol++)
      for (int n = 0; n < ALLOCATIONS; n++)
        offer_re(single_slot_re(n, symbol), 1'b1, taken);
    re_valid = 1'b0;
    for (int n = 0; n < ALLOCATIONS; n++)
      poll(descriptor_address(n, DESC_STATUS), 32'h0, STATE_ACTIVE, DRAIN_TIMEOUT,
           $sformatf("reset_flush: allocation %0d complete", n));

    // The decoder fills up behind the stalled stream. Queued blocks are
    // taken once REGION_FREE holds still.
    start = cycle;
    read_value(REG_REGION_FREE, previous);
    forever begin
      repeat (FLUSH_STABLE)
        clk_tick();
      read_value(REG_REGION_FREE, data);
      if (data === previous || cycle > start + DRAIN_TIMEOUT)
        break;
      previous = data;
    end
    waiting = '0;
    for (int n = 0; n < ALLOCATIONS; n++) begin
      read_value(descriptor_address(n, DESC_STATUS), data);
      waiting[n] = (data & STATE_MASK) === STATE_WAITING;
    end
    $display("%0.1f ns: %0d blocks waiting (%h)", $realtime, $countones(waiting), waiting);
    if (waiting == '0)
      report_error("reset_flush: no block waits in the decoder queue before the register reset");

    // Register reset of the minimum length
    axil_tick();
    reset_cycle = cycle;
    axil_rst_n  = 1'b0;
    repeat (REGISTER_RESET_MIN)
      axil_tick();
    axil_rst_n = 1'b1;
    wait_register_release();
    repeat (FLUSH_GAP)
      clk_tick();

    // Queue flushed
    for (int n = 0; n < ALLOCATIONS; n++) begin
      if (waiting[n]) begin
        read_value(descriptor_address(n, DESC_STATUS), data);
        if ((data & STATE_MASK) !== STATE_IDLE)
          report_error({$sformatf("reset_flush: allocation %0d reads DESC_STATUS %h after the register reset ", n, data),
                        $sformatf("of %0d axil_clk cycles from cycle %0d; ", REGISTER_RESET_MIN, reset_cycle),
                        "a block waiting in the decoder queue is dropped and its region freed ",
                        "(interface specification, section 5.2)"});
      end
    end

    tready_low_until = 0;
    settle("reset_flush");
    for (int n = 0; n < ALLOCATIONS; n++)
      if (waiting[n] && header_count[n] != 0)
        report_error({$sformatf("reset_flush: allocation %0d waited in the decoder queue at the register reset ", n),
                      $sformatf("(cycle %0d), block delivered at cycle %0d (header %h); ",
                                reset_cycle, header_cycle[n], header_word[n]),
                      "a block waiting at the register reset is dropped (interface specification, section 5.2)"});
  endtask

  // ==========================================================================
  // Test: phases
  // ==========================================================================
  // The synchronizer releases two edges after rst_n rises, which is an edge
  // of the same parity as the one before the release.
  task automatic core_reset_on_parity(input int parity);
    clk_tick();
    while (axil_clk !== (parity == 0))
      clk_tick();
    rst_n = 1'b0;
    #(CORE_RESET_MIN * period_ns);
    rst_n = 1'b1;
    wait_core_release();
    if (axil_clk != (parity == 0))
      report_error($sformatf("core reset released on the wrong clk parity (wanted %0d)", parity));
  endtask

  task automatic test_phases();
    logic [23:0] subset;
    bit          taken;
    int          drops;
    string       what;
    if (!load_case("smoke"))
      return;

    for (int parity = 0; parity < 2; parity++) begin
      axil_drive_phase = 0;
      core_reset_on_parity(parity);
      poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, DRAIN_TIMEOUT, "CORE_RESET clear");
      read_expect(REG_DROP_COUNT, 32'h0, 32'h0000_FFFF);
      read_expect(REG_BLOCK_COUNT, 32'h0, 32'h0000_FFFF);
      read_expect(REG_DONE, 32'h0, ALL_REGIONS);

      for (int phase = 0; phase < 2; phase++) begin
        what = $sformatf("parity %0d phase %0d", parity, phase);
        $display("%0.1f ns: strobes, %s", $realtime, what);
        axil_drive_phase = phase;

        // DROP_COUNT counts and clears once
        write_expect(REG_DROP_COUNT, 32'h0, RESP_OKAY);
        read_expect(REG_DROP_COUNT, 32'h0, 32'h0000_FFFF);
        drops = 3 + player_below(6);
        repeat (drops)
          offer_re(unmatched_re(), 1'b1, taken);
        re_valid = 1'b0;
        repeat (16)
          clk_tick();
        read_expect(REG_DROP_COUNT, 32'(drops), 32'h0000_FFFF);
        write_expect(REG_DROP_COUNT, player_random(), RESP_OKAY);
        read_expect(REG_DROP_COUNT, 32'h0, 32'h0000_FFFF);

        // DONE clears exactly the bits written
        read_expect(REG_DONE, 32'(done_mask), ALL_REGIONS);
        subset = done_mask & 24'(player_random());
        write_expect(REG_DONE, 32'(subset), RESP_OKAY);
        done_mask = done_mask & ~subset;
        read_expect(REG_DONE, 32'(done_mask), ALL_REGIONS);
        write_expect(REG_DONE, ALL_REGIONS, RESP_OKAY);
        done_mask = '0;
        read_expect(REG_DONE, 32'h0, ALL_REGIONS);

        // Activations inside the case
        read_expect(REG_BLOCK_COUNT, 32'(block_counter), 32'h0000_FFFF);
        block_count_base = 16'(block_counter);
        play_case(what);
        read_expect(REG_DONE, 32'(done_mask), ALL_REGIONS);
        read_expect(REG_BLOCK_COUNT, 32'(block_counter), 32'h0000_FFFF);
        settle(what);
      end
    end
    axil_drive_phase = 0;
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  localparam int RESPONSE_HOLD = 6;

  // The second request is presented in the cycle after the first is taken
  // and waits there while the first response is held off. The port checker
  // flags it if it is taken before that response.
  task automatic overlapping_writes(input logic [11:0] first_address, input logic [31:0] first_data,
                                    input logic [11:0] second_address, input logic [31:0] second_data);
    bit         address_taken;
    bit         data_taken;
    bit         response_taken;
    logic [1:0] response_seen;
    int         addresses_done;
    int         data_done;
    int         responses;
    int         held;
    int         waited;
    axil_start();
    s_axil_awaddr  = first_address;
    s_axil_wdata   = first_data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b0;
    axil_drives++;
    addresses_done = 0;
    data_done      = 0;
    responses      = 0;
    held           = -1;
    waited         = 0;
    while (responses < 2) begin
      address_taken  = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken     = s_axil_wvalid && s_axil_wready === 1'b1;
      response_taken = s_axil_bvalid === 1'b1 && s_axil_bready;
      response_seen  = s_axil_bresp;
      axil_tick();

      if (address_taken) begin
        addresses_done++;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done++;
        s_axil_wvalid = 1'b0;
      end
      if (response_taken) begin
        responses++;
        if (response_seen !== RESP_OKAY)
          report_error($sformatf("overlapping write %0d answered %b", responses, response_seen));
      end

      // Second write right behind the first
      if (held < 0 && addresses_done == 1 && data_done == 1) begin
        s_axil_awaddr  = second_address;
        s_axil_wdata   = second_data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        held           = 0;
      end else if (held >= 0) begin
        held++;
      end
      s_axil_bready = held >= RESPONSE_HOLD;

      waited++;
      if (waited > AXIL_TIMEOUT) begin
        report_error($sformatf("overlapping writes: %0d of 2 answered in %0d axil_clk cycles",
                               responses, AXIL_TIMEOUT));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    progress();
  endtask

  task automatic overlapping_reads(input logic [11:0] first_address, input logic [31:0] first_expected,
                                   input logic [11:0] second_address, input logic [31:0] second_expected);
    bit          address_taken;
    bit          data_taken;
    logic [31:0] data_seen;
    logic [31:0] expected;
    int          addresses_done;
    int          responses;
    int          held;
    int          waited;
    axil_start();
    s_axil_araddr  = first_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b0;
    axil_drives++;
    addresses_done = 0;
    responses      = 0;
    held           = -1;
    waited         = 0;
    while (responses < 2) begin
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      data_taken    = s_axil_rvalid === 1'b1 && s_axil_rready;
      data_seen     = s_axil_rdata;
      axil_tick();

      if (address_taken) begin
        addresses_done++;
        s_axil_arvalid = 1'b0;
      end
      if (data_taken) begin
        responses++;
        expected = (responses == 1) ? first_expected : second_expected;
        if (data_seen !== expected)
          report_error($sformatf("overlapping read %0d: %h, expected %h", responses, data_seen, expected));
      end

      // Second read right behind the first
      if (held < 0 && addresses_done == 1) begin
        s_axil_araddr  = second_address;
        s_axil_arvalid = 1'b1;
        held           = 0;
      end else if (held >= 0) begin
        held++;
      end
      s_axil_rready = held >= RESPONSE_HOLD;

      waited++;
      if (waited > AXIL_TIMEOUT) begin
        report_error($sformatf("overlapping reads: %0d of 2 answered in %0d axil_clk cycles",
                               responses, AXIL_TIMEOUT));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    progress();
  endtask

  task automatic test_registers();
    logic [11:0] scramble_address;
    logic [11:0] cover_address;
    logic [31:0] scramble;
    logic [31:0] cover_bits;
    if (!load_case("registers"))
      return;
    play_case("registers");
    settle("registers");

    // Requests behind a pending response, in both phases
    scramble_address = descriptor_address(ALLOCATIONS - 1, DESC_SCRAMB);
    cover_address    = descriptor_address(ALLOCATIONS - 1, DESC_DMRS);
    for (int phase = 0; phase < 2; phase++) begin
      $display("%0.1f ns: overlapping requests, phase %0d", $realtime, phase);
      axil_drive_phase = phase;
      scramble   = player_random() & 32'h7FFF_FFFF;
      cover_bits = player_random() & 32'h0000_FFFF;
      overlapping_writes(scramble_address, scramble, cover_address, cover_bits);
      read_expect(scramble_address, scramble, 32'hFFFF_FFFF);
      read_expect(cover_address, cover_bits, 32'hFFFF_FFFF);
      overlapping_reads(cover_address, cover_bits, scramble_address, scramble);
    end
    axil_drive_phase = 0;
  endtask

  // ==========================================================================
  // Reference allocation
  // ==========================================================================
  // The first allocation that a case activates, kept so that a test can place
  // it on other descriptors and tones. Its block depends only on the fields,
  // the samples and the global registers. With those as in the case, the
  // case's packet serves on any descriptor once ALLOCATION and SEQUENCE are set.
  localparam int REFERENCE_DEPTH = 1024;

  logic [31:0]  reference_control = '0;
  logic [31:0]  reference_fields [4];
  logic [127:0] reference_res [REFERENCE_DEPTH];
  logic [31:0]  reference_packet [16];
  int           reference_re_count = 0;
  int           reference_beats    = 0;

  function automatic bit take_reference(string name);
    logic [127:0] record;
    logic [11:0]  address;
    logic [11:0]  offset;
    int           index;
    int           activation;
    int           position;
    if (!load_case(name))
      return 1'b0;

    // Activation
    activation = -1;
    index      = 0;
    for (int i = 0; i < stimulus_length && activation < 0; i++) begin
      record  = stimulus[i];
      address = record[123:112];
      if (record[127:124] == OP_WRITE && record[75:74] == RESP_OKAY && record[80]
          && is_descriptor(address) && descriptor_offset(address) == DESC_CTRL) begin
        activation        = i;
        index             = descriptor_index(address);
        reference_control = record[111:80];
      end
    end
    if (activation < 0) begin
      report_error($sformatf("case %s activates no allocation", name));
      return 1'b0;
    end

    // DESC_BLOCK to DESC_DMRS as last written before the activation
    for (int word = 0; word < 4; word++)
      reference_fields[word] = '0;
    for (int i = 0; i < activation; i++) begin
      record  = stimulus[i];
      address = record[123:112];
      offset  = descriptor_offset(address);
      if (record[127:124] == OP_WRITE && record[75:74] == RESP_OKAY && record[79:76] == 4'hF
          && is_descriptor(address) && descriptor_index(address) == index
          && offset >= DESC_BLOCK && offset <= DESC_DMRS)
        reference_fields[offset / 4 - 1] = record[111:80];
    end

    // REs on its tone, less those on symbol 7
    reference_re_count = 0;
    for (int i = activation + 1; i < stimulus_length && reference_re_count < REFERENCE_DEPTH; i++) begin
      record = stimulus[i];
      if (record[127:124] == OP_RE && record[27:26] == reference_control[3:2]
          && record[25:20] == reference_control[9:4] && record[14:12] != 3'd7) begin
        reference_res[reference_re_count] = record;
        reference_re_count++;
      end
    end

    // Its packet
    position = 0;
    while (position < packet_word_total && packet_words[position][4:0] != 5'(index))
      position += 1 + payload_beats(packet_words[position]);
    if (position >= packet_word_total) begin
      report_error($sformatf("case %s has no packet of allocation %0d", name, index));
      return 1'b0;
    end
    reference_beats = 1 + payload_beats(packet_words[position]);
    for (int beat = 0; beat < reference_beats; beat++)
      reference_packet[beat] = packet_words[position + beat];
    $display("reference: allocation %0d of case %s, %0d REs, K = %0d", index, name,
             reference_re_count, reference_packet[0][19:11]);
    return 1'b1;
  endfunction

  // Fields of the reference on descriptor n, SLOTS replaced when slots > 0
  task automatic place_reference(input int index, input int slots);
    logic [31:0] value;
    for (int word = 0; word < 4; word++) begin
      value = reference_fields[word];
      if (12'(4 * (word + 1)) == DESC_LENGTH && slots > 0)
        value[7:0] = 8'(slots);
      write_expect(descriptor_address(index, 12'(4 * (word + 1))), value, RESP_OKAY);
    end
  endtask

  function automatic logic [31:0] reference_activation(int carrier, int tone);
    logic [31:0] value;
    value      = reference_control;
    value[0]   = 1'b1;
    value[3:2] = 2'(carrier);
    value[9:4] = 6'(tone);
    return value;
  endfunction

  // Reference REs from first on, back to back on one tone
  task automatic send_reference(input int carrier, input int tone, input int first, input int count);
    logic [127:0] record;
    bit           taken;
    for (int i = first; i < first + count; i++) begin
      record        = reference_res[i];
      record[27:26] = 2'(carrier);
      record[25:20] = 6'(tone);
      offer_re(record, i + 1 < first + count, taken);
    end
  endtask

  // ==========================================================================
  // Test: zero_order
  // ==========================================================================
  // Regions are zeroed one after another, 144 words each, so a region is zero
  // at most 24 x 144 = 3,456 cycles after its activation whatever the other
  // descriptors do (interface specification, section 4.3). Each activation
  // here gets its one slot right away, so it completes and leaves Active
  // (section 4.4) once its held REs are combined. 1,000 cycles are allowed
  // for that combining and for the read that sees it.
  localparam int ZERO_BOUND    = 24 * 144 + 1_000;
  localparam int ZERO_DURATION = 20_000;
  localparam int ZERO_REUSED   = 4;

  // Activation and the first slot of the reference
  task automatic activate_one_slot(input int index, output longint unsigned activated);
    write_expect(descriptor_address(index, DESC_CTRL), reference_activation(index % 4, index / 4),
                 RESP_OKAY);
    activated = cycle;
    send_reference(index % 4, index / 4, 0, 7);
  endtask

  task automatic test_zero_order();
    longint unsigned activated [ALLOCATIONS];
    bit              watched [ALLOCATIONS];
    bit              overdue [ALLOCATIONS];
    longint unsigned start;
    longint unsigned longest;
    logic [31:0]     status;
    int              activations;
    int              open;
    string           rule;

    if (!take_reference("smoke"))
      return;

    // ITER_LIMIT = 1 keeps decoding short at SISO_COUNT = 1. Descriptors 0 to
    // 3 then come back to Idle fast enough to keep region zeroing busy.
    write_expect(REG_CONTROL, 32'h0000_0011, RESP_OKAY);
    start_case(1'b0);
    for (int n = 0; n < ALLOCATIONS; n++) begin
      watched[n] = 1'b0;
      overdue[n] = 1'b0;
      place_reference(n, 1);
    end
    activations = 0;
    longest     = 0;
    rule        = "a region is zeroed within 3,456 cycles of activation (interface specification, section 4.3)";

    // Descriptors 4 to 23 one after another
    for (int n = ZERO_REUSED; n < ALLOCATIONS; n++) begin
      activate_one_slot(n, activated[n]);
      watched[n] = 1'b1;
      activations++;
    end

    // Then 0 to 3 whenever they read Idle, every activation watched
    start = cycle;
    open  = ALLOCATIONS - ZERO_REUSED;
    while (cycle < start + ZERO_DURATION
           || (open > 0 && cycle < start + ZERO_DURATION + 2 * ZERO_BOUND)) begin
      open = 0;
      for (int n = 0; n < ALLOCATIONS; n++) begin
        if (watched[n] || (n < ZERO_REUSED && cycle < start + ZERO_DURATION)) begin
          read_value(descriptor_address(n, DESC_STATUS), status);
          if (watched[n] && status[12] !== 1'b1) begin
            watched[n] = 1'b0;
            if (cycle - activated[n] > longest)
              longest = cycle - activated[n];
          end else if (watched[n] && !overdue[n] && cycle > activated[n] + ZERO_BOUND) begin
            overdue[n] = 1'b1;
            report_error($sformatf("zero_order: allocation %0d reads ACTIVE at cycle %0d, activated at cycle %0d; %s",
                                   n, cycle, activated[n], rule));
          end else if (!watched[n] && (status & STATE_MASK) == STATE_IDLE) begin
            activate_one_slot(n, activated[n]);
            watched[n] = 1'b1;
            activations++;
          end
        end
        if (watched[n])
          open++;
      end
    end
    $display("zero_order: %0d activations, at most %0d cycles in Active", activations, longest);
    wait_for_packets(activations, "zero_order");
    settle("zero_order");
  endtask

  // ==========================================================================
  // Test: shared_tone
  // ==========================================================================
  // Two descriptors on one tone: the lower index takes every RE until it has
  // taken its last one, the higher one the REs that follow (interface
  // specification, sections 2.3 and 3.3). One more RE after both is dropped.
  // At most two blocks are queued, so the higher one's block follows its last
  // RE within 2 x 10,500 + 1,000 cycles at SISO_COUNT = 1 (section 4.5).
  localparam int SHARED_CARRIER = 1;
  localparam int SHARED_TONE    = 21;
  localparam int SHARED_GAP     = 48;
  localparam int SHARED_WAIT    = 2 * 10_500 + 1_000;

  task automatic test_shared_tone();
    logic [31:0]     activation;
    logic [31:0]     status;
    logic [31:0]     drops;
    logic [127:0]    extra;
    longint unsigned lower_last;
    longint unsigned upper_last;
    longint unsigned extra_cycle;
    longint unsigned last;
    int              lower;
    int              upper;
    int              gap;
    int              position;
    int              allocation;
    int              errors;
    bit              taken;
    string           what;
    string           taking_rule;
    string           dropping_rule;

    if (!take_reference("smoke"))
      return;
    activation    = reference_activation(SHARED_CARRIER, SHARED_TONE);
    taking_rule   = "REs after the lower index's last RE go to the higher one (interface specification, section 3.3)";
    dropping_rule = "an RE that no allocation takes is counted in DROP_COUNT (interface specification, section 2.3)";

    for (int round = 0; round < 4; round++) begin
      lower = 3 * round;
      upper = ALLOCATIONS - 1 - 3 * round;
      gap   = SHARED_GAP * round;
      what  = $sformatf("shared_tone: allocations %0d and %0d, gap %0d", lower, upper, gap);
      $display("%0.1f ns: %s", $realtime, what);

      // Both Active on carrier 1, tone 21
      place_reference(lower, 0);
      place_reference(upper, 0);
      write_expect(descriptor_address(lower, DESC_CTRL), activation, RESP_OKAY);
      write_expect(descriptor_address(upper, DESC_CTRL), activation, RESP_OKAY);
      clear_counters();

      // The reference block from each, lower first
      position = 0;
      for (int packet = 0; packet < 2; packet++) begin
        for (int beat = 0; beat < reference_beats; beat++)
          packet_words[position + beat] = reference_packet[beat];
        packet_words[position][4:0]   = 5'(packet == 0 ? lower : upper);
        packet_words[position][31:20] = 12'(packet);
        position += reference_beats;
      end
      packet_words[position] = 32'hFFFF_FFFF;
      packet_word_total      = position;
      packet_total           = 2;
      start_case(1'b1);
      errors = error_count;

      // Lower's slots, the gap, upper's slots, the gap, one more RE
      send_reference(SHARED_CARRIER, SHARED_TONE, 0, reference_re_count);
      lower_last = last_re_cycle;
      repeat (gap)
        clk_tick();
      send_reference(SHARED_CARRIER, SHARED_TONE, 0, reference_re_count);
      upper_last = last_re_cycle;
      repeat (gap)
        clk_tick();
      extra          = reference_res[0];
      extra[27:26]   = 2'(SHARED_CARRIER);
      extra[25:20]   = 6'(SHARED_TONE);
      extra[19:15]   = reference_res[reference_re_count - 1][19:15] + 5'd1;
      offer_re(extra, 1'b0, taken);
      extra_cycle = last_re_cycle;

      // Both blocks
      while (packets_in_case < 2 && cycle < upper_last + SHARED_WAIT)
        clk_tick();
      wait_quiet(QUIET_CYCLES);
      sink_strict = 1'b0;
      if (error_count > errors)
        report_error($sformatf("%s: blocks not as the model gives (errors above), last REs at cycles %0d and %0d; %s",
                               what, lower_last, upper_last, taking_rule));
      for (int packet = 0; packet < 2; packet++) begin
        allocation = packet == 0 ? lower : upper;
        last       = packet == 0 ? lower_last : upper_last;
        if (!done_mask[allocation])
          report_error($sformatf("%s: no block from allocation %0d by cycle %0d, last RE at cycle %0d; %s",
                                 what, allocation, cycle, last, taking_rule));
      end
      read_value(REG_DROP_COUNT, drops);
      if (drops[15:0] !== 16'd1)
        report_error($sformatf("%s: DROP_COUNT %0d after the RE at cycle %0d, expected 1; %s",
                               what, drops[15:0], extra_cycle, dropping_rule));

      // Both Idle again, a stuck one cancelled
      for (int packet = 0; packet < 2; packet++) begin
        allocation = packet == 0 ? lower : upper;
        last       = packet == 0 ? lower_last : upper_last;
        read_value(descriptor_address(allocation, DESC_STATUS), status);
        if ((status & STATE_MASK) == STATE_ACTIVE) begin
          report_error($sformatf("%s: allocation %0d reads ACTIVE at cycle %0d, last RE at cycle %0d; %s",
                                 what, allocation, cycle, last, taking_rule));
          write_expect(descriptor_address(allocation, DESC_CTRL), activation & ~32'h1, RESP_OKAY);
        end
      end
      settle(what);
    end
  endtask

  // ==========================================================================
  // Test list
  // ==========================================================================
  // A case after the first starts as at time zero. Both resets are asserted
  // in the cycle before an axil_clk rising edge, the checks are off until
  // the power-on reset turns them on, and the bench's own state and random
  // streams go back to their start values.
  task automatic restart_bench();
    while (axil_clk !== 1'b0)
      clk_tick();
    core_checks_on     = 1'b0;
    register_checks_on = 1'b0;
    assert_resets(RESET_BOTH);
    scan_mode          = 1'b0;

    // Ports idle
    re_valid       = 1'b0;
    re_data_i      = '0;
    re_data_q      = '0;
    re_carrier     = '0;
    re_tone        = '0;
    re_symbol      = '0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;

    // Sink and player
    sink_strict       = 1'b0;
    expected_pointer  = 0;
    sequence_base     = '0;
    in_packet         = 1'b0;
    beats_left        = 0;
    current_header    = '0;
    packets_in_case   = 0;
    sequence_counter  = 0;
    block_counter     = 0;
    done_mask         = '0;
    forbidden_mask    = '0;
    tready_low_until  = 0;
    tready_random     = 1'b0;
    tready_value      = 1'b1;
    tready_run        = 0;
    axil_drive_phase  = 0;
    axil_random       = 1'b0;
    transfer_cycles   = 0;
    re_gaps           = 1'b0;
    re_stop           = 1'b0;
    block_count_base  = '0;
    drain_pending     = 1'b0;
    stimulus_length   = 0;
    packet_word_total = 0;
    packet_total      = 0;
    case_allocations  = '0;
    spare             = ALLOCATIONS - 1;
    spare_scramble    = '0;
    first_re_record   = 0;
    re_record_count   = 0;
    targeted_done     = 1'b0;

    // Cycle marks from the new start
    last_progress    = cycle;
    last_beat_cycle  = cycle;
    last_tlast_cycle = cycle;
    last_re_cycle    = cycle;
    drain_start      = cycle;
    test_start_ns    = $realtime;
  endtask

  function automatic void split_tests(input string list, output string names [$]);
    int first;
    names = {};
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i == first)
          report_error($sformatf("test list '%s' has an empty name at character %0d", list, i));
        else
          names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "resets": test_resets();
      "cancel_race": test_cancel_race();
      "reset_flush": test_reset_flush();
      "phases": test_phases();
      "registers": test_registers();
      "zero_order": test_zero_order();
      "shared_tone": test_shared_tone();
      default: begin
        if (name == "backpressure") begin
          tready_random = 1'b1;
          re_gaps       = 1'b1;
          axil_random   = 1'b1;
        end
        if (load_case(name))
          play_case(name);
      end
    endcase
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    string names [$];
    int    errors_before;
    int    failures_before;
    int    errors;
    int    failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_ns=%f", max_time_ns));
    split_tests(test_name, names);

    for (int index = 0; index < names.size(); index++) begin
      if (index > 0)
        restart_bench();
      player_state = seed_state(seed, 1);
      tready_state = seed_state(seed, 2);
      axil_state   = seed_state(seed, 3);
      gap_state    = seed_state(seed, 4);
      for (int n = 0; n < ALLOCATIONS; n++)
        control_written[n] = '0;
      $display("test %s seed %0d clk period %0.3f ns", names[index], seed, period_ns);
      errors_before   = error_count;
      failures_before = checker_failures;

      clk_tick();
      power_on_reset();
      run_test(names[index]);

      // Verdict of each listed test
      errors   = error_count - errors_before;
      failures = checker_failures - failures_before;
      if (names.size() > 1 && errors + failures == 0)
        $display("test %s passed", names[index]);
      else if (names.size() > 1)
        $display("test %s failed: %0d errors, %0d assertion failures", names[index], errors, failures);
    end

    finish_run();
  end

endmodule
