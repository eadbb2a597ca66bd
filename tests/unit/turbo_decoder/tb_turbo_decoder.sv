// ============================================================================
// tb_turbo_decoder.sv : turbo decoder with banks, front-end and stream models
// ============================================================================
`timescale 1ns / 1ps

module tb_turbo_decoder;

  parameter int SISO_COUNT = 4;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device and banks
  // ---------------------------------------------------------------------------
  logic              register_reset;
  logic [3:0]        iter_limit;
  logic              early_stop;
  logic [15:0]       absent_min;
  logic [23:0][8:0]  desc_k;
  logic [23:0][8:0]  desc_f1;
  logic [23:0][8:0]  desc_f2;
  logic              block_push;
  logic [4:0]        block_allocation;
  logic              load_request;
  logic [11:0]       load_address;
  logic              load_grant;
  logic              load_data_valid;
  logic [63:0]       load_data;
  logic              region_freed;
  logic [4:0]        region_freed_allocation;
  logic              result_valid;
  logic              result_ready;
  logic [4:0]        result_allocation;
  logic              result_crc_ok;
  logic              result_absent;
  logic [3:0]        result_iterations;
  logic [8:0]        result_k;
  logic [447:0]      result_bits;
  logic              busy;
  logic [4:0]        queued_count;
  logic [3:0]        bank_read_enable;
  logic [3:0][7:0]   bank_read_address;
  logic [3:0][31:0]  bank_read_data;
  logic [3:0]        bank_write_enable;
  logic [3:0][7:0]   bank_write_address;
  logic [3:0][31:0]  bank_write_data;
  logic [3:0][31:0]  bank_write_mask;

  turbo_decoder #(
    .SISO_COUNT (SISO_COUNT)
  ) u_turbo_decoder (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (1'b0),
    .register_reset          (register_reset),
    .iter_limit              (iter_limit),
    .early_stop              (early_stop),
    .absent_min              (absent_min),
    .desc_k                  (desc_k),
    .desc_f1                 (desc_f1),
    .desc_f2                 (desc_f2),
    .block_push              (block_push),
    .block_allocation        (block_allocation),
    .load_request            (load_request),
    .load_address            (load_address),
    .load_grant              (load_grant),
    .load_data_valid         (load_data_valid),
    .load_data               (load_data),
    .region_freed            (region_freed),
    .region_freed_allocation (region_freed_allocation),
    .result_valid            (result_valid),
    .result_ready            (result_ready),
    .result_allocation       (result_allocation),
    .result_crc_ok           (result_crc_ok),
    .result_absent           (result_absent),
    .result_iterations       (result_iterations),
    .result_k                (result_k),
    .result_bits             (result_bits),
    .busy                    (busy),
    .queued_count            (queued_count),
    .bank_read_enable        (bank_read_enable),
    .bank_read_address       (bank_read_address),
    .bank_read_data          (bank_read_data),
    .bank_write_enable       (bank_write_enable),
    .bank_write_address      (bank_write_address),
    .bank_write_data         (bank_write_data),
    .bank_write_mask         (bank_write_mask)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_256x32 u_turbo_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .write_mask    (bank_write_mask[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Code construction
  // ---------------------------------------------------------------------------
  // QPP coefficients of 3GPP TS 36.212, Table 5.1.3-3, for K = 40 to 448
  function automatic void qpp_coefficients(input int k, output int f1, output int f2);
    int table_f1 [52] = '{3, 7, 19, 7, 7, 11, 5, 11, 7, 41, 103, 15, 9, 17, 9, 21, 101, 21,
                          57, 23, 13, 27, 11, 27, 85, 29, 33, 15, 17, 33, 103, 19, 19, 37,
                          19, 21, 21, 115, 193, 21, 133, 81, 45, 23, 243, 151, 155, 25, 51,
                          47, 91, 29};
    int table_f2 [52] = '{10, 12, 42, 16, 18, 20, 22, 24, 26, 84, 90, 32, 34, 108, 38, 120, 84,
                          44, 46, 48, 50, 52, 36, 56, 58, 60, 62, 32, 198, 68, 210, 36, 74, 76,
                          78, 120, 82, 84, 86, 44, 90, 46, 94, 48, 98, 40, 102, 52, 106, 72, 110,
                          168};
    f1 = table_f1[(k - 40) / 8];
    f2 = table_f2[(k - 40) / 8];
  endfunction

  function automatic int interleaved(input int k, input int step);
    int f1;
    int f2;
    qpp_coefficients(k, f1, f2);
    return int'((longint'(f1) * step + longint'(f2) * step * step) % k);
  endfunction

  typedef bit code_t [448];

  function automatic code_t parity_of(input code_t bits, input int k);
    code_t parity;
    bit s1;
    bit s2;
    bit s3;
    bit feedback;
    s1 = 1'b0;
    s2 = 1'b0;
    s3 = 1'b0;
    parity = '{default: 1'b0};
    for (int step = 0; step < k; step++) begin
      feedback     = bits[step] ^ s2 ^ s3;
      parity[step] = feedback ^ s1 ^ s3;
      s3 = s2;
      s2 = s1;
      s1 = feedback;
    end
    return parity;
  endfunction

  // Message followed by its CRC-24A, c_0 first
  function automatic code_t random_code(input int k);
    code_t bits;
    logic [23:0] remainder;
    bits = '{default: 1'b0};
    remainder = '0;
    for (int step = 0; step < k - 24; step++) begin
      bits[step] = 1'($urandom_range(1));
      remainder  = {remainder[22:0], 1'b0} ^ ((remainder[23] ^ bits[step]) ? 24'h864CFB : 24'h0);
    end
    for (int step = 0; step < 24; step++) begin
      bits[k - 24 + step] = remainder[23 - step];
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Combine region model
  // ---------------------------------------------------------------------------
  logic [63:0] region      [24 * 144];
  bit          region_live [24];
  code_t       expected    [24];
  bit          expect_absent [24];
  int          block_noise [24];
  int          record_file;

  function automatic int soft_value(input bit value, input int amplitude, input int noise);
    int sample;
    sample = value ? -amplitude : amplitude;
    if (noise > 0) begin
      for (int draw = 0; draw < 3; draw++) begin
        sample += $urandom_range(2 * noise) - noise;
      end
    end
    if (sample > 31) begin
      sample = 31;
    end
    if (sample < -31) begin
      sample = -31;
    end
    return sample;
  endfunction

  task automatic place(input int allocation, input int stream, input int index, input int value);
    int word;
    word = 144 * allocation + 48 * stream + index / 10;
    region[word][6 * (index % 10) +: 6] = 6'(value);
  endtask

  task automatic prepare_block(input int allocation, input int k, input int amplitude,
                               input int noise);
    code_t bits;
    code_t parity_one;
    code_t parity_two;
    code_t permuted;
    int    f1;
    int    f2;
    int    soft_values [3][448];
    bits = random_code(k);
    for (int step = 0; step < k; step++) begin
      permuted[step] = bits[interleaved(k, step)];
    end
    parity_one = parity_of(bits, k);
    parity_two = parity_of(permuted, k);
    for (int word = 0; word < 144; word++) begin
      region[144 * allocation + word] = {$urandom, $urandom};
    end
    for (int step = 0; step < k; step++) begin
      soft_values[0][step] = soft_value(bits[step], amplitude, noise);
      soft_values[1][step] = soft_value(parity_one[step], amplitude, noise);
      soft_values[2][step] = soft_value(parity_two[step], amplitude, noise);
      for (int stream = 0; stream < 3; stream++) begin
        place(allocation, stream, step, soft_values[stream][step]);
      end
    end
    qpp_coefficients(k, f1, f2);
    desc_k[allocation]      = 9'(k);
    desc_f1[allocation]     = 9'(f1);
    desc_f2[allocation]     = 9'(f2);
    expected[allocation]    = bits;
    expect_absent[allocation] = (amplitude == 0);
    block_noise[allocation] = noise;
    region_live[allocation] = 1'b1;
    if (record_file != 0) begin
      $fwrite(record_file, "block %0d %0d %0d %0d %0d %0d %0d\n", allocation, k, f1, f2,
              iter_limit, early_stop, absent_min);
      for (int stream = 0; stream < 3; stream++) begin
        $fwrite(record_file, "soft");
        for (int step = 0; step < k; step++) begin
          $fwrite(record_file, " %0d", soft_values[stream][step]);
        end
        $fwrite(record_file, "\n");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Front-end model
  // ---------------------------------------------------------------------------
  // Grants come at random, and each granted word returns two to five cycles
  // later in grant order.
  int          grant_percent = 70;
  logic [11:0] pending_address [$];
  longint      pending_due     [$];
  longint      cycle_count;
  int          read_errors;

  always @(negedge clk) begin
    load_grant <= load_request && ($urandom_range(99) < grant_percent);
  end

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    load_data_valid <= 1'b0;
    if (pending_due.size() != 0 && pending_due[0] <= cycle_count) begin
      load_data_valid <= 1'b1;
      load_data       <= region[pending_address[0]];
      void'(pending_address.pop_front());
      void'(pending_due.pop_front());
    end
    if (load_request && load_grant) begin
      longint due;
      due = cycle_count + $urandom_range(2, 5);
      if (pending_due.size() != 0 && pending_due[pending_due.size() - 1] >= due) begin
        due = pending_due[pending_due.size() - 1] + 1;
      end
      if (!region_live[load_address / 144]) begin
        read_errors++;
        $display("read of freed region %0d", load_address / 144);
      end
      pending_address.push_back(load_address);
      pending_due.push_back(due);
    end
  end

  int freed_count [24];
  int freed_errors;

  always @(posedge clk) begin
    if (region_freed) begin
      if (!region_live[region_freed_allocation]) begin
        freed_errors++;
        $display("region %0d freed twice", region_freed_allocation);
      end
      region_live[region_freed_allocation] = 1'b0;
      freed_count[region_freed_allocation]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream model and result checks
  // ---------------------------------------------------------------------------
  int           ready_percent = 50;
  int           delivered;
  int           result_errors;
  int           delivered_order [$];
  int           iterations_seen [24];
  logic [479:0] held_result;
  logic         held_valid;

  always @(negedge clk) begin
    result_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    logic [479:0] now;
    now = {result_allocation, result_crc_ok, result_absent, result_iterations, result_k,
           11'd0, result_bits};
    if (held_valid && result_valid && now != held_result) begin
      result_errors++;
      $display("result changed before it was taken");
    end
    held_valid  <= result_valid && !result_ready;
    held_result <= now;
    if (result_valid && result_ready) begin
      int allocation;
      int k;
      bit match;
      allocation = int'(result_allocation);
      k = int'(result_k);
      match = 1'b1;
      for (int step = 0; step < 448; step++) begin
        if (result_bits[step] != ((step < k) ? expected[allocation][step] : 1'b0)) begin
          match = 1'b0;
        end
      end
      if (result_absent != expect_absent[allocation]
          || (result_crc_ok && !match)
          || (block_noise[allocation] == 0 && !expect_absent[allocation]
              && !(result_crc_ok && match))
          || k != int'(desc_k[allocation])) begin
        result_errors++;
        $display("block %0d: crc %0b absent %0b iterations %0d match %0b", allocation,
                 result_crc_ok, result_absent, result_iterations, match);
      end
      iterations_seen[allocation] = int'(result_iterations);
      delivered_order.push_back(allocation);
      delivered++;
      if (record_file != 0) begin
        $fwrite(record_file, "result %0d %0d %0d %0d ", allocation, result_crc_ok, result_absent,
                result_iterations);
        for (int step = 0; step < k; step++) begin
          $fwrite(record_file, "%0d", result_bits[step]);
        end
        $fwrite(record_file, "\n");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------
  task automatic push(input int allocation);
    @(negedge clk);
    block_push       = 1'b1;
    block_allocation = 5'(allocation);
    @(negedge clk);
    block_push = 1'b0;
  endtask

  task automatic wait_delivered(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (delivered < count && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (delivered < count) begin
      result_errors++;
      $display("timed out waiting for %0d blocks, %0d delivered", count, delivered);
    end
    while (busy && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
  endtask

  localparam int SIZES [8]        = '{40, 448, 104, 48, 256, 136, 200, 64};
  localparam int LIMITS [4]       = '{0, 3, 8, 15};
  localparam int LIMIT_COUNTS [4] = '{1, 3, 8, 8};

  int passed;
  int failed;

  task automatic score(input string name, input int errors);
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

  int sequence_errors;

  function automatic int all_errors();
    return result_errors + read_errors + freed_errors + sequence_errors;
  endfunction

  initial begin
    int errors_before;
    int first_cycle;
    register_reset   = 1'b0;
    iter_limit       = 4'd8;
    early_stop       = 1'b1;
    absent_min       = 16'd256;
    block_push       = 1'b0;
    block_allocation = '0;
    desc_k           = '0;
    desc_f1          = '0;
    desc_f2          = '0;
    cycle_count      = 0;
    read_errors      = 0;
    freed_errors     = 0;
    result_errors    = 0;
    sequence_errors  = 0;
    delivered        = 0;
    held_valid       = 1'b0;
    passed           = 0;
    failed           = 0;
    region_live      = '{default: 1'b0};
    freed_count      = '{default: 0};
    record_file      = 0;
    begin
      string record_name;
      if ($value$plusargs("record=%s", record_name)) begin
        record_file = $fopen(record_name, "w");
      end
    end
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    // Noiseless blocks of several sizes, one iteration each
    errors_before = all_errors();
    for (int block = 0; block < 8; block++) begin
      prepare_block(block, SIZES[block], 31, 0);
    end
    first_cycle = int'(cycle_count);
    for (int block = 0; block < 8; block++) begin
      push(block);
    end
    wait_delivered(8, 200000);
    for (int block = 0; block < 8; block++) begin
      if (iterations_seen[block] != 1 || delivered_order[block] != block) begin
        sequence_errors++;
      end
    end
    score("noiseless sizes", all_errors() - errors_before);
    $display("noiseless: 8 blocks in %0d cycles", int'(cycle_count) - first_cycle);

    // Noisy blocks with early stop
    errors_before = all_errors();
    for (int block = 0; block < 12; block++) begin
      prepare_block(block, 40 + 8 * $urandom_range(51), 8, 6);
      push(block);
    end
    wait_delivered(20, 400000);
    score("noisy with early stop", all_errors() - errors_before);

    // Iteration limits without early stop
    errors_before = all_errors();
    early_stop = 1'b0;
    begin
      for (int run = 0; run < 4; run++) begin
        iter_limit = 4'(LIMITS[run]);
        prepare_block(run, (run == 1) ? 136 : 448, 8, 6);
        push(run);
        wait_delivered(21 + run, 100000);
        if (iterations_seen[run] != LIMIT_COUNTS[run]) begin
          sequence_errors++;
          $display("limit %0d gave %0d iterations", LIMITS[run], iterations_seen[run]);
        end
      end
    end
    score("iteration limits", all_errors() - errors_before);
    early_stop = 1'b1;
    iter_limit = 4'd8;

    // An empty region and a weak block are absent
    errors_before = all_errors();
    prepare_block(5, 104, 0, 0);
    push(5);
    absent_min = 16'd10000;
    prepare_block(6, 104, 31, 0);
    expect_absent[6] = 1'b1;
    push(6);
    wait_delivered(26, 100000);
    absent_min = 16'd256;
    score("absent blocks", all_errors() - errors_before);

    // Register reset finishes the block in decode and drops the rest
    errors_before = all_errors();
    for (int block = 0; block < 4; block++) begin
      prepare_block(10 + block, 448, 31, 0);
      push(10 + block);
    end
    wait (u_turbo_decoder.decoding && u_turbo_decoder.load_active);
    repeat (30) @(negedge clk);
    register_reset = 1'b1;
    repeat (40) @(negedge clk);
    register_reset = 1'b0;
    wait_delivered(27, 100000);
    repeat (200) @(negedge clk);
    if (delivered != 27 || delivered_order[26] != 10) begin
      sequence_errors++;
      $display("register reset delivered %0d blocks", delivered - 26);
    end
    for (int block = 10; block < 14; block++) begin
      if (region_live[block] || freed_count[block] == 0) begin
        sequence_errors++;
      end
    end
    prepare_block(14, 448, 31, 0);
    push(14);
    wait_delivered(28, 100000);
    score("register reset", all_errors() - errors_before);

    // Full queue of 24 blocks
    errors_before = all_errors();
    grant_percent = 100;
    ready_percent = 100;
    for (int block = 0; block < 24; block++) begin
      prepare_block(block, 448, 31, 0);
    end
    first_cycle = int'(cycle_count);
    for (int block = 0; block < 24; block++) begin
      push(block);
    end
    wait_delivered(52, 400000);
    for (int block = 0; block < 24; block++) begin
      if (delivered_order[28 + block] != block) begin
        sequence_errors++;
      end
    end
    score("full queue", all_errors() - errors_before);
    $display("24 noiseless K = 448 blocks in %0d cycles", int'(cycle_count) - first_cycle);

    // A block that sums to ABSENT_MIN is present, one that sums to one less
    // is absent. The load takes ABSENT_MIN as it starts, so each block waits
    // for the one before it.
    errors_before = all_errors();
    absent_min = 16'(3 * 104 * 31);
    prepare_block(0, 104, 31, 0);
    push(0);
    wait_delivered(53, 100000);
    absent_min = 16'(3 * 104 * 31 + 1);
    prepare_block(1, 104, 31, 0);
    expect_absent[1] = 1'b1;
    push(1);
    wait_delivered(54, 100000);
    absent_min = 16'd256;
    score("absent threshold", all_errors() - errors_before);

    if (record_file != 0) begin
      $fclose(record_file);
    end
    $display("turbo_decoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "turbo_decoder unit bench failed");
    end
    $finish;
  end

endmodule
