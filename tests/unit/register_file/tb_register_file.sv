// ============================================================================
// tb_register_file.sv : register file and phase flag unit testbench
// ============================================================================
module tb_register_file;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk          = 1'b0;
  logic axil_clk     = 1'b0;
  logic core_reset_n = 1'b1;
  logic axil_reset_n = 1'b1;

  // Resets fall after time zero so that every asynchronous reset sees an edge
  initial begin
    #1;
    core_reset_n = 1'b0;
    axil_reset_n = 1'b0;
  end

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

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic              scan_en        = 1'b0;
  logic [11:0]       s_axil_awaddr  = '0;
  logic              s_axil_awvalid = 1'b0;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata   = '0;
  logic [3:0]        s_axil_wstrb   = '0;
  logic              s_axil_wvalid  = 1'b0;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready  = 1'b1;
  logic [11:0]       s_axil_araddr  = '0;
  logic              s_axil_arvalid = 1'b0;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready  = 1'b1;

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

  logic              core_reset;
  logic [23:0]       alloc_active;
  logic [23:0]       alloc_waiting;
  logic [23:0]       alloc_region_free;
  logic [23:0][9:0]  desc_correlation;
  logic [23:0][15:0] desc_frequency;
  logic [23:0][15:0] desc_slots_received;
  logic [23:0][15:0] desc_stale;
  logic [15:0]       drop_count;
  logic [15:0]       block_count;
  logic [23:0]       done;
  logic              decoder_busy;
  logic [4:0]        queued_count;
  logic              phase;

  register_file u_register_file (.*);

  phase_flag u_phase_flag (
    .clk          (clk),
    .axil_clk     (axil_clk),
    .reset_n      (core_reset_n),
    .axil_reset_n (axil_reset_n),
    .phase        (phase)
  );

  // Core reset level as the top samples it
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      core_reset <= 1'b1;
    end else begin
      core_reset <= ~core_reset_n;
    end
  end

  // --------------------------------------------------------------------------
  // Core model
  // --------------------------------------------------------------------------
  // Acts on strobe & phase and counts every action, so a strobe seen twice
  // or not at all shows in the counts.
  localparam int DRAIN_CYCLES = 200;

  int          activations [24] = '{default: 0};
  int          cancels     [24] = '{default: 0};
  int          done_clears [24] = '{default: 0};
  int          drain_timer [24] = '{default: 0};
  int          drop_clears      = 0;
  logic [23:0] draining;
  logic [23:0] complete_request = '0;
  logic [23:0] free_request     = '0;
  logic [23:0] done_request     = '0;
  logic        drop_request     = 1'b0;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      alloc_active      <= '0;
      alloc_waiting     <= '0;
      alloc_region_free <= '1;
      draining          <= '0;
      drop_count        <= '0;
      done              <= '0;
    end else begin
      if (drop_request) begin
        drop_count <= 16'h1234;
      end else if (drop_clear_strobe && phase) begin
        drop_count <= '0;
      end
      if (drop_clear_strobe && phase) begin
        drop_clears <= drop_clears + 1;
      end
      for (int n = 0; n < 24; n++) begin
        if (activate_strobe[n] && phase) begin
          activations[n]       <= activations[n] + 1;
          alloc_active[n]      <= 1'b1;
          alloc_region_free[n] <= 1'b0;
        end
        if (cancel_strobe[n] && phase) begin
          cancels[n]      <= cancels[n] + 1;
          alloc_active[n] <= 1'b0;
          draining[n]     <= 1'b1;
          drain_timer[n]  <= DRAIN_CYCLES;
        end
        if (done_request[n]) begin
          done[n] <= 1'b1;
        end else if (done_clear_strobe[n] && phase) begin
          done[n] <= 1'b0;
        end
        if (done_clear_strobe[n] && phase) begin
          done_clears[n] <= done_clears[n] + 1;
        end
        if (draining[n] && drain_timer[n] == 0) begin
          draining[n]          <= 1'b0;
          alloc_region_free[n] <= 1'b1;
        end else if (draining[n]) begin
          drain_timer[n] <= drain_timer[n] - 1;
        end
        if (complete_request[n] && alloc_active[n]) begin
          alloc_active[n]  <= 1'b0;
          alloc_waiting[n] <= 1'b1;
        end
        if (free_request[n] && alloc_waiting[n]) begin
          alloc_waiting[n]     <= 1'b0;
          alloc_region_free[n] <= 1'b1;
        end
      end
    end
  end

  // Status levels with a distinct pattern per descriptor, zero in reset
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      desc_correlation    <= '0;
      desc_frequency      <= '0;
      desc_slots_received <= '0;
      desc_stale          <= '0;
      block_count         <= '0;
      decoder_busy        <= 1'b0;
      queued_count        <= '0;
    end else begin
      for (int n = 0; n < 24; n++) begin
        desc_correlation[n]    <= 10'(n * 37 + 5);
        desc_frequency[n]      <= 16'(16'hF000 + n);
        desc_slots_received[n] <= 16'(n * 3 + 1);
        desc_stale[n]          <= 16'(256 * n + 2);
      end
      block_count  <= 16'hBEEF;
      decoder_busy <= 1'b1;
      queued_count <= 5'd19;
    end
  end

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

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string what);
    check(actual === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, actual, expected));
  endtask

  // Strobes last exactly one axil_clk cycle
  logic [72:0] strobes_before = '0;
  int          strobe_faults  = 0;

  always @(posedge axil_clk) begin
    if (({activate_strobe, cancel_strobe, drop_clear_strobe, done_clear_strobe} & strobes_before) != '0) begin
      strobe_faults++;
      $display("FAIL at %0t: a strobe lasted two axil_clk cycles", $time);
    end
    strobes_before = {activate_strobe, cancel_strobe, drop_clear_strobe, done_clear_strobe};
  end

  // Phase is high exactly in the clk cycles that end on an axil_clk edge.
  // The monitor runs after both clocks have changed, so axil_clk is already
  // high at a coinciding edge while phase still shows the cycle that ended.
  logic resets_settled = 1'b0;
  int   phase_faults   = 0;

  always @(posedge clk) begin
    if (resets_settled && phase !== axil_clk) begin
      phase_faults++;
      $display("FAIL at %0t: phase %b at a clk edge where axil_clk is %b", $time, phase, axil_clk);
    end
  end

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------
  int gated_edges = 0;

  always @(posedge u_register_file.gated_clk) begin
    gated_edges++;
  end

  task automatic check_gate_shut(input string what);
    int edges_before;
    edges_before = gated_edges;
    repeat (20) @(posedge axil_clk);
    #1;
    check(gated_edges == edges_before, what);
  endtask

  // --------------------------------------------------------------------------
  // Bus master
  // --------------------------------------------------------------------------
  // Channel inputs change 1 ns after an edge, in the first clk cycle of an
  // axil_clk period or, with late_inputs, in the second. Ready is looked at
  // on the falling edge, so the transfer completes at the next rising edge.
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic late_inputs = 1'b0;
  int   axil_edges  = 0;

  always @(posedge axil_clk) begin
    axil_edges++;
  end

  task automatic start_transfer();
    if (late_inputs) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Ready follows the valids by exactly two axil_clk edges on an idle bus
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int start;
    start_transfer();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    start          = axil_edges;
    do @(negedge axil_clk); while (!s_axil_awready);
    check(s_axil_wready === 1'b1, "wready with awready");
    check(axil_edges - start == 2, $sformatf("awready %0d axil_clk edges after the valids", axil_edges - start));
    @(posedge axil_clk);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do @(negedge axil_clk); while (!s_axil_bvalid);
    response = s_axil_bresp;
    @(posedge axil_clk);
    #1;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int start;
    start_transfer();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    start          = axil_edges;
    do @(negedge axil_clk); while (!s_axil_arready);
    check(axil_edges - start == 2, $sformatf("arready %0d axil_clk edges after the valid", axil_edges - start));
    @(posedge axil_clk);
    #1;
    s_axil_arvalid = 1'b0;
    do @(negedge axil_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    check(s_axil_rresp === OKAY, "read response OKAY");
    @(posedge axil_clk);
    #1;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    check(response === expected, $sformatf("%s: response %b, expected %b", what, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axil_read(address, data);
    check_value(data, expected, what);
  endtask

  // --------------------------------------------------------------------------
  // Descriptor helpers
  // --------------------------------------------------------------------------
  function automatic logic [11:0] descriptor_address(input int n, input int word);
    return 12'(256 + 32 * n + 4 * word);
  endfunction

  task automatic wait_axil(input int cycles);
    repeat (cycles) @(posedge axil_clk);
    #1;
  endtask

  task automatic wait_idle(input int n);
    while (!alloc_region_free[n]) @(posedge axil_clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  int expected_done_clears [24] = '{default: 0};
  int expected_drop_clears      = 0;

  task automatic check_counts(input string what);
    for (int n = 0; n < 24; n++) begin
      check(done_clears[n] == expected_done_clears[n],
            $sformatf("%s: DONE bit %0d cleared %0d times, expected %0d", what, n, done_clears[n],
                      expected_done_clears[n]));
    end
    check(drop_clears == expected_drop_clears,
          $sformatf("%s: DROP_COUNT cleared %0d times, expected %0d", what, drop_clears, expected_drop_clears));
  endtask

  task automatic set_core_levels();
    done_request = '1;
    drop_request = 1'b1;
    wait_axil(1);
    done_request = '0;
    drop_request = 1'b0;
    wait_axil(1);
  endtask

  // Pulse the core reset and release it on a clk edge that is (odd = 0) or
  // is not (odd = 1) an axil_clk edge
  task automatic core_reset_pulse(input bit odd);
    @(posedge axil_clk);
    #1;
    resets_settled = 1'b0;
    core_reset_n   = 1'b0;
    repeat (16) @(posedge clk);
    if (odd) begin
      @(posedge clk);
    end
    #1;
    core_reset_n = 1'b1;
    wait_axil(2);
    resets_settled = 1'b1;
  endtask

  // Raises the chosen requests and drops them after one axil_clk cycle or,
  // with at_ready, once ready is seen. Ready pulses once, nothing is taken,
  // and the gate shuts again.
  task automatic withdraw_requests(input bit write, input bit read, input bit at_ready, input string what);
    int ready_cycles;
    s_axil_awaddr  = 12'h020;
    s_axil_wdata   = 32'h00FF_FFFF;
    s_axil_wstrb   = 4'hF;
    s_axil_araddr  = 12'h000;
    s_axil_awvalid = write;
    s_axil_wvalid  = write;
    s_axil_arvalid = read;
    ready_cycles   = 0;
    if (at_ready) begin
      do @(negedge axil_clk); while (!(s_axil_awready || s_axil_arready));
      ready_cycles = 1;
    end else begin
      wait_axil(1);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (10) begin
      @(negedge axil_clk);
      ready_cycles += int'(s_axil_awready | s_axil_arready);
      check(!s_axil_bvalid && !s_axil_rvalid && done_clear_strobe == '0, {what, ": nothing taken"});
    end
    check(ready_cycles == 1, $sformatf("%s: ready high for %0d cycles, expected 1", what, ready_cycles));
    check_gate_shut({what, ": gate shut afterwards"});
  endtask

  // Activate, refuse, cancel and clear on one descriptor, counting actions
  task automatic strobe_round(input int n, input string what);
    int          activations_before;
    int          cancels_before;
    logic [23:0] cleared;
    activations_before = activations[n];
    cancels_before     = cancels[n];
    cleared            = 24'hA5_00C3;

    write_expect(descriptor_address(n, 1), 32'h0123_4567, 4'hF, OKAY, {what, ": block word while idle"});
    write_expect(descriptor_address(n, 0), 32'h0000_5A35, 4'hF, OKAY, {what, ": activation"});
    read_expect(descriptor_address(n, 0), 32'h0000_5A35, {what, ": VALID reads 1 right after the response"});
    check(activations[n] == activations_before + 1, {what, ": activation acted once"});

    write_expect(descriptor_address(n, 1), 32'h0765_4321, 4'hF, SLVERR, {what, ": block word while active"});
    write_expect(descriptor_address(n, 0), 32'h0000_0001, 4'hF, SLVERR, {what, ": activation while active"});
    read_expect(descriptor_address(n, 1), 32'h0123_4567, {what, ": refused write left DESC_BLOCK"});
    read_expect(descriptor_address(n, 0), 32'h0000_5A35, {what, ": refused write left DESC_CTRL"});

    write_expect(descriptor_address(n, 0), 32'h0000_FFFE, 4'hF, OKAY, {what, ": cancel"});
    check(cancels[n] == cancels_before + 1, {what, ": cancel acted once"});
    read_expect(descriptor_address(n, 0), 32'h0000_5A34, {what, ": cancel left the other fields"});
    write_expect(descriptor_address(n, 2), 32'h0000_0001, 4'hF, SLVERR, {what, ": length word while draining"});
    wait_idle(n);
    write_expect(descriptor_address(n, 2), 32'h0000_0001, 4'hF, OKAY, {what, ": length word once idle"});
    check(activations[n] == activations_before + 1 && cancels[n] == cancels_before + 1,
          {what, ": refused writes issued no strobe"});

    set_core_levels();
    write_expect(12'h020, 32'h00A5_FFC3, 4'h5, OKAY, {what, ": DONE clear"});
    read_expect(12'h020, {8'd0, ~cleared}, {what, ": DONE reads cleared bits right after the response"});
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (cleared[bit_index]) begin
        expected_done_clears[bit_index]++;
      end
    end
    write_expect(12'h014, 32'h0, 4'h0, OKAY, {what, ": DROP_COUNT clear"});
    read_expect(12'h014, 32'h0, {what, ": DROP_COUNT reads zero right after the response"});
    expected_drop_clears++;
    check_counts(what);
  endtask

  initial begin
    logic [1:0] response;
    int         edges_before;
    $timeformat(-9, 1, " ns", 0);

    // Register reset: no ready and no valid, even with requests waiting
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_arvalid = 1'b1;
    repeat (10) begin
      @(negedge axil_clk);
      check({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === '0,
            "ready and valid low in register reset");
    end
    check(gated_edges >= 9, "gated clock runs in register reset");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    #1;
    axil_reset_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    core_reset_n = 1'b1;
    wait_axil(2);
    resets_settled = 1'b1;
    check_gate_shut("no gated clock while idle after reset");

    // Reset values
    read_expect(12'h000, 32'h4E50_5232, "ID");
    read_expect(12'h004, 32'h0000_0018, "CONTROL reset");
    read_expect(12'h008, 32'h0000_0253, "LOOP_CONTROL reset");
    read_expect(12'h00C, 32'h0000_0100, "ABSENT_MIN reset");
    read_expect(12'h01C, 32'h00FF_FFFF, "REGION_FREE idle");
    read_expect(12'h020, 32'h0, "DONE reset");
    check({early_stop, iter_limit} == 5'h18 && {avg_shift, ki_shift, kp_shift} == 12'h253 && absent_min == 16'h0100,
          "configuration outputs at reset values");
    for (int n = 0; n < 24; n += 23) begin
      for (int word = 0; word < 8; word++) begin
        if (word < 5 || word == 7) begin
          read_expect(descriptor_address(n, word), 32'h0, $sformatf("descriptor %0d word %0d reset", n, word));
        end
      end
    end

    // Core status levels
    set_core_levels();
    read_expect(12'h010, 32'h0000_004E, "STATUS");
    read_expect(12'h014, 32'h0000_1234, "DROP_COUNT");
    read_expect(12'h018, 32'h0000_BEEF, "BLOCK_COUNT");
    read_expect(12'h020, 32'h00FF_FFFF, "DONE");
    for (int n = 0; n < 24; n += 7) begin
      read_expect(descriptor_address(n, 5), {16'(16'hF000 + n), 6'b000_001, 10'(n * 37 + 5)},
                  $sformatf("DESC_STATUS %0d", n));
      read_expect(descriptor_address(n, 6), {16'(256 * n + 2), 16'(n * 3 + 1)},
                  $sformatf("DESC_COUNT %0d", n));
    end

    // Global registers and byte strobes
    write_expect(12'h004, 32'hFFFF_FFFF, 4'h1, OKAY, "CONTROL write");
    read_expect(12'h004, 32'h0000_001F, "CONTROL keeps its five bits");
    write_expect(12'h004, 32'h0000_0003, 4'h2, OKAY, "CONTROL write without its byte");
    read_expect(12'h004, 32'h0000_001F, "CONTROL byte 0 not strobed");
    write_expect(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY, "LOOP_CONTROL write");
    read_expect(12'h008, 32'h0000_0FFF, "LOOP_CONTROL reserved bits read zero");
    write_expect(12'h008, 32'h0000_0A00, 4'h2, OKAY, "LOOP_CONTROL byte 1");
    read_expect(12'h008, 32'h0000_0AFF, "LOOP_CONTROL byte 1 merged");
    write_expect(12'h00C, 32'h0000_BB00, 4'h2, OKAY, "ABSENT_MIN byte 1");
    read_expect(12'h00C, 32'h0000_BB00, "ABSENT_MIN byte 1 merged");
    check(iter_limit == 4'hF && early_stop && kp_shift == 4'hF && ki_shift == 4'hF && avg_shift == 4'hA
          && absent_min == 16'hBB00, "configuration outputs follow the registers");

    // Read-only and unmapped addresses
    write_expect(12'h000, 32'h0, 4'hF, OKAY, "ID write");
    write_expect(12'h010, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    write_expect(12'h018, 32'h0, 4'hF, OKAY, "BLOCK_COUNT write");
    write_expect(12'h01C, 32'h0, 4'hF, OKAY, "REGION_FREE write");
    write_expect(12'h024, 32'hFFFF_FFFF, 4'hF, OKAY, "unmapped global write");
    write_expect(12'h400, 32'hFFFF_FFFF, 4'hF, OKAY, "write above the descriptors");
    write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, OKAY, "write at the top");
    write_expect(descriptor_address(3, 5), 32'hFFFF_FFFF, 4'hF, OKAY, "DESC_STATUS write");
    write_expect(descriptor_address(3, 7), 32'hFFFF_FFFF, 4'hF, OKAY, "reserved descriptor word write");
    read_expect(12'h000, 32'h4E50_5232, "ID after write");
    read_expect(12'h01C, 32'h00FF_FFFF, "REGION_FREE after write");
    read_expect(12'h024, 32'h0, "unmapped global read");
    read_expect(12'h0FC, 32'h0, "unmapped read below the descriptors");
    read_expect(12'h400, 32'h0, "unmapped read above the descriptors");
    read_expect(12'h800, 32'h0, "unmapped read at 0x800");
    read_expect(12'hFFC, 32'h0, "unmapped read at the top");
    read_expect(descriptor_address(3, 7), 32'h0, "reserved descriptor word");
    check(drop_clears == 0 && activations[3] == 0, "read-only writes issued no strobe");

    // Descriptor fields and their outputs
    write_expect(descriptor_address(9, 0), 32'hFFFF_FFFE, 4'hF, OKAY, "DESC_CTRL fields");
    write_expect(descriptor_address(9, 1), 32'hFFFF_FFFF, 4'hF, OKAY, "DESC_BLOCK");
    write_expect(descriptor_address(9, 2), 32'hFFFF_FFFF, 4'hF, OKAY, "DESC_LENGTH");
    write_expect(descriptor_address(9, 3), 32'hFFFF_FFFF, 4'hF, OKAY, "DESC_SCRAMB");
    write_expect(descriptor_address(9, 4), 32'hFFFF_FFFF, 4'hF, OKAY, "DESC_DMRS");
    read_expect(descriptor_address(9, 0), 32'h0000_FFFE, "DESC_CTRL readback");
    read_expect(descriptor_address(9, 1), 32'h07FF_FFFF, "DESC_BLOCK readback");
    read_expect(descriptor_address(9, 2), 32'h0003_FFFF, "DESC_LENGTH readback");
    read_expect(descriptor_address(9, 3), 32'h7FFF_FFFF, "DESC_SCRAMB readback");
    read_expect(descriptor_address(9, 4), 32'h0000_FFFF, "DESC_DMRS readback");
    read_expect(descriptor_address(8, 1), 32'h0, "neighbour below untouched");
    read_expect(descriptor_address(10, 1), 32'h0, "neighbour above untouched");
    write_expect(descriptor_address(9, 1), 32'h0000_0000, 4'h6, OKAY, "DESC_BLOCK middle bytes");
    read_expect(descriptor_address(9, 1), 32'h0700_00FF, "DESC_BLOCK middle bytes merged");
    write_expect(descriptor_address(9, 0), 32'h0000_A5B4, 4'hF, OKAY, "DESC_CTRL pattern");
    write_expect(descriptor_address(9, 1), {5'd0, 9'd223, 9'd101, 9'd448}, 4'hF, OKAY, "DESC_BLOCK pattern");
    write_expect(descriptor_address(9, 2), {14'd0, 8'd200, 2'd2, 8'd160}, 4'hF, OKAY, "DESC_LENGTH pattern");
    write_expect(descriptor_address(9, 3), 32'h1234_5678, 4'hF, OKAY, "DESC_SCRAMB pattern");
    write_expect(descriptor_address(9, 4), 32'h0000_C0DE, 4'hF, OKAY, "DESC_DMRS pattern");
    check(desc_scs[9] == 1'b0 && desc_carrier[9] == 2'd1 && desc_tone[9] == 6'h1B && desc_input_shift[9] == 4'h9
          && desc_rv[9] == 2'd2, "DESC_CTRL outputs");
    check(desc_k[9] == 9'd448 && desc_f1[9] == 9'd101 && desc_f2[9] == 9'd223, "DESC_BLOCK outputs");
    check(desc_slots[9] == 8'd160 && desc_slot_repeat[9] == 2'd2 && desc_repetitions[9] == 8'd200,
          "DESC_LENGTH outputs");
    check(desc_c_init[9] == 31'h1234_5678 && desc_cover[9] == 16'hC0DE, "DESC_SCRAMB and DESC_DMRS outputs");

    // Strobes, descriptor rules and write ordering
    strobe_round(0, "descriptor 0");
    strobe_round(23, "descriptor 23");

    // Waiting allocation
    write_expect(descriptor_address(5, 0), 32'h0000_0001, 4'h1, OKAY, "activate 5");
    complete_request[5] = 1'b1;
    wait_axil(2);
    complete_request[5] = 1'b0;
    write_expect(descriptor_address(5, 0), 32'h0000_0000, 4'h1, SLVERR, "cancel of a waiting allocation");
    write_expect(descriptor_address(5, 3), 32'h0000_0000, 4'hF, SLVERR, "field write while waiting");
    write_expect(descriptor_address(5, 0), 32'h0000_0002, 4'h2, SLVERR, "DESC_CTRL without VALID while waiting");
    read_expect(descriptor_address(5, 5), {16'hF005, 6'b000_010, 10'(5 * 37 + 5)}, "DESC_STATUS waiting");
    check(cancels[5] == 0, "no cancel of a waiting allocation");
    free_request[5] = 1'b1;
    wait_axil(2);
    free_request[5] = 1'b0;
    write_expect(descriptor_address(5, 3), 32'h0000_0000, 4'hF, OKAY, "field write once free");

    // VALID written without its byte strobe is a plain field write
    write_expect(descriptor_address(6, 0), 32'h0000_0F01, 4'h2, OKAY, "DESC_CTRL byte 1 only");
    check(activations[6] == 0, "no activation without byte 0");
    read_expect(descriptor_address(6, 0), 32'h0000_0F00, "DESC_CTRL byte 1 only readback");

    // Back-pressure on the write response holds off the next write
    s_axil_bready = 1'b0;
    fork
      axil_write(12'h00C, 32'h0000_0077, 4'h1, response);
      begin
        do @(negedge axil_clk); while (!s_axil_bvalid);
        s_axil_awaddr  = 12'h00C;
        s_axil_wdata   = 32'h0000_0066;
        s_axil_wstrb   = 4'h1;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        repeat (6) begin
          @(negedge axil_clk);
          check(s_axil_bvalid === 1'b1 && s_axil_awready === 1'b0, "response held and next write waits");
        end
        s_axil_bready = 1'b1;
      end
    join
    check(response === OKAY, "write under response back-pressure");
    read_expect(12'h00C, 32'h0000_BB77, "first write landed alone");
    do @(negedge axil_clk); while (!s_axil_awready);
    @(posedge axil_clk);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do @(negedge axil_clk); while (!s_axil_bvalid);
    @(posedge axil_clk);
    #1;
    read_expect(12'h00C, 32'h0000_BB66, "second write after the response");

    // Back-pressure on the read data
    s_axil_rready = 1'b0;
    fork
      read_expect(12'h000, 32'h4E50_5232, "read under back-pressure");
      begin
        do @(negedge axil_clk); while (!s_axil_rvalid);
        repeat (4) begin
          @(negedge axil_clk);
          check(s_axil_rvalid === 1'b1 && s_axil_rdata === 32'h4E50_5232, "read data held");
        end
        s_axil_rready = 1'b1;
      end
    join

    // A read taken with a write returns the old value
    fork
      write_expect(12'h004, 32'h0000_0005, 4'hF, OKAY, "CONTROL write beside a read");
      read_expect(12'h004, 32'h0000_001F, "CONTROL read beside its write");
    join
    read_expect(12'h004, 32'h0000_0005, "CONTROL after the write");
    fork
      write_expect(descriptor_address(9, 3), 32'h0BAD_CAFE, 4'hF, OKAY, "DESC_SCRAMB write beside a read");
      read_expect(descriptor_address(9, 3), 32'h1234_5678, "DESC_SCRAMB read beside its write");
    join
    read_expect(descriptor_address(9, 3), 32'h0BAD_CAFE, "DESC_SCRAMB after the write");

    // Core reset: activation refused, status at reset values
    set_core_levels();
    resets_settled = 1'b0;
    core_reset_n   = 1'b0;
    wait_axil(3);
    write_expect(descriptor_address(2, 0), 32'h0000_0001, 4'h1, SLVERR, "activation in core reset");
    write_expect(descriptor_address(2, 1), 32'h0000_0028, 4'hF, OKAY, "field write in core reset");
    read_expect(descriptor_address(2, 0), 32'h0, "refused activation wrote no field");
    read_expect(descriptor_address(2, 1), 32'h0000_0028, "field write in core reset kept");
    check(activations[2] == 0, "no activation strobe in core reset");
    read_expect(12'h010, 32'h0000_0001, "STATUS in core reset");
    read_expect(12'h014, 32'h0, "DROP_COUNT in core reset");
    read_expect(12'h018, 32'h0, "BLOCK_COUNT in core reset");
    read_expect(12'h01C, 32'h00FF_FFFF, "REGION_FREE in core reset");
    read_expect(12'h020, 32'h0, "DONE in core reset");
    read_expect(descriptor_address(9, 5), 32'h0000_0400, "DESC_STATUS in core reset");
    read_expect(descriptor_address(9, 0), 32'h0000_A5B4, "descriptor fields kept in core reset");
    core_reset_n = 1'b1;
    wait_axil(2);
    resets_settled = 1'b1;

    // Strobes after the core reset is released on either parity
    core_reset_pulse(1'b0);
    strobe_round(11, "even release");
    core_reset_pulse(1'b1);
    strobe_round(12, "odd release");
    strobe_round(0, "odd release, descriptor 0 again");

    // Master inputs changing in the second clk cycle of a period
    late_inputs = 1'b1;
    strobe_round(17, "late inputs");
    late_inputs = 1'b0;
    check_gate_shut("no gated clock while idle after traffic");

    // Requests withdrawn before ready or at ready, one channel at a time
    withdraw_requests(1'b1, 1'b0, 1'b0, "write withdrawn before ready");
    withdraw_requests(1'b0, 1'b1, 1'b0, "read withdrawn before ready");
    withdraw_requests(1'b1, 1'b1, 1'b0, "write and read withdrawn before ready");
    withdraw_requests(1'b1, 1'b0, 1'b1, "write withdrawn at ready");
    withdraw_requests(1'b0, 1'b1, 1'b1, "read withdrawn at ready");
    read_expect(12'h004, 32'h0000_0005, "CONTROL after withdrawn requests");
    write_expect(12'h00C, 32'h0000_0042, 4'h1, OKAY, "ABSENT_MIN write after withdrawn requests");
    read_expect(12'h00C, 32'h0000_BB42, "ABSENT_MIN after withdrawn requests");

    // A master reset ahead of the register file withdraws its requests at
    // ready, two cycles before the synchronized reset arrives here
    s_axil_awaddr  = 12'h020;
    s_axil_wdata   = 32'h00FF_FFFF;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_araddr  = 12'h000;
    s_axil_arvalid = 1'b1;
    do @(negedge axil_clk); while (!s_axil_awready);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (3) begin
      @(negedge axil_clk);
      check(!s_axil_bvalid && !s_axil_rvalid && done_clear_strobe == '0, "withdrawn requests are not taken");
    end

    // Register reset clears every field
    @(posedge axil_clk);
    #1;
    resets_settled = 1'b0;
    axil_reset_n   = 1'b0;
    edges_before   = gated_edges;
    wait_axil(8);
    check(gated_edges - edges_before >= 7, "gated clock runs in register reset with the bus idle");
    axil_reset_n = 1'b1;
    wait_axil(2);
    resets_settled = 1'b1;
    read_expect(12'h004, 32'h0000_0018, "CONTROL after register reset");
    read_expect(descriptor_address(9, 3), 32'h0, "DESC_SCRAMB after register reset");
    check(desc_k[9] == '0 && desc_cover[9] == '0, "descriptor outputs after register reset");

    // Scan shift opens the gate
    edges_before = gated_edges;
    scan_en      = 1'b1;
    wait_axil(10);
    scan_en = 1'b0;
    check(gated_edges - edges_before >= 9, "gated clock runs in scan shift");

    wait_axil(4);
    check_counts("end");
    failed += strobe_faults + phase_faults;
    $display("register_file: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register_file unit testbench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "register_file unit testbench timed out");
  end

endmodule
