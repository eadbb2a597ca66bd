// ============================================================================
// tb_front_end.sv : front end against the reference model's combine regions
// ============================================================================
`timescale 1ns/1ps

module tb_front_end;

  localparam int RE_LIMIT        = 1 << 16;
  localparam int REGION_WORDS    = 144;
  localparam int TIMEOUT_CYCLES  = 4_000_000;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  typedef struct packed {
    logic [15:0] dmrs_cover;
    logic [31:0] c_init;
    logic [31:0] length;
    logic [31:0] block;
    logic [31:0] control;
  } descriptor_t;

  descriptor_t  config_lines [25];
  logic [111:0] stimulus [RE_LIMIT];
  logic [63:0]  regions [24 * REGION_WORDS];
  logic [63:0]  status [24];
  string        folder;
  int           allocation_count;
  int           re_count;
  int           drop_expected;
  int           summary_file;

  // ==========================================================================
  // Clock, reset and phase
  // ==========================================================================
  // The bench drives and reads everything at the falling edge, so the order
  // of events at the rising edge does not matter.
  logic clk     = 1'b0;
  logic reset_n = 1'b0;
  logic phase   = 1'b0;

  always #4 clk = ~clk;

  always @(negedge clk) begin
    phase <= ~phase;
  end

  // ==========================================================================
  // Configuration as the register file holds it
  // ==========================================================================
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;
  logic [3:0]         avg_shift;
  logic [23:0]        desc_scs;
  logic [23:0][1:0]   desc_carrier;
  logic [23:0][5:0]   desc_tone;
  logic [23:0][3:0]   desc_input_shift;
  logic [23:0][1:0]   desc_rv;
  logic [23:0][8:0]   desc_k;
  logic [23:0][7:0]   desc_slots;
  logic [23:0][1:0]   desc_slot_repeat;
  logic [23:0][7:0]   desc_repetitions;
  logic [23:0][30:0]  desc_c_init;
  logic [23:0][15:0]  desc_cover;
  logic [23:0]        activate_strobe = '0;
  logic               drop_clear_strobe = 1'b0;

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic               re_valid = 1'b0;
  logic               re_ready;
  logic [47:0]        re_data_i;
  logic [47:0]        re_data_q;
  logic [1:0]         re_carrier;
  logic [5:0]         re_tone;
  logic [7:0]         re_symbol;

  logic [23:0]        alloc_active;
  logic [23:0]        alloc_waiting;
  logic [23:0]        alloc_region_free;
  logic [23:0]        activate_pulse;
  logic [23:0]        cancel_request;
  logic [23:0]        ingress_busy;
  logic [23:0]        combiner_busy;
  logic [23:0][9:0]   desc_correlation;
  logic [23:0][15:0]  desc_frequency;
  logic [23:0][15:0]  desc_slots_received;
  logic [23:0][15:0]  desc_stale;
  logic [15:0]        drop_count;

  logic               block_push;
  logic [4:0]         block_allocation;
  logic               region_freed = 1'b0;
  logic [4:0]         region_freed_allocation = '0;
  logic               load_request = 1'b0;
  logic [11:0]        load_address = '0;
  logic               load_grant;
  logic               load_data_valid;
  logic [63:0]        load_data;

  logic               slot_enable;
  logic               slot_write;
  logic [8:0]         slot_address;
  logic [63:0]        slot_write_data;
  logic [63:0]        slot_read_data;
  logic               dmrs_ready;
  logic               dmrs_start;
  logic [4:0]         dmrs_allocation;
  logic               dmrs_first;
  logic [3:0]         dmrs_cover_index;
  logic               dmrs_restart;
  logic               dmrs_done;
  logic [4:0]         dmrs_done_allocation;
  logic [23:0]        region_ready;
  logic               job_start;
  logic [4:0]         job_allocation;
  logic [2:0]         job_symbol;
  logic               job_absent;

  logic               context_enable;
  logic               context_write;
  logic [7:0]         context_address;
  logic [63:0]        context_write_data;
  logic [63:0]        context_read_data;
  logic               loop_start;
  logic [4:0]         loop_allocation;
  logic               loop_first;
  logic [15:0]        loop_theta;
  logic [15:0]        loop_frequency;
  logic               loop_antenna_valid;
  logic [15:0]        loop_estimate_re;
  logic [15:0]        loop_estimate_im;
  logic [15:0]        loop_previous_re;
  logic [15:0]        loop_previous_im;
  logic               loop_update_valid;
  logic [4:0]         loop_update_allocation;
  logic [15:0]        loop_base_theta;
  logic [15:0]        loop_next_theta;
  logic [15:0]        loop_next_frequency;
  logic               estimate_valid;
  logic [4:0]         estimate_allocation;
  logic [3:0][1:0][15:0] estimate_average;
  logic [4:0]         estimate_slot;
  logic [5:0]         estimate_scrambling;

  logic [6:0]         bank_enable;
  logic [6:0]         bank_write;
  logic [6:0][8:0]    bank_address;
  logic [63:0]        bank_write_data;
  logic [6:0][63:0]   bank_read_data;

  logic               repetition_start;
  logic [4:0]         repetition_allocation;
  logic [23:0]        final_repetition;
  logic               queue_push;
  logic [4:0]         queue_allocation;

  allocation_control u_allocation_control (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .phase (phase), .register_reset (1'b0),
    .activate_strobe (activate_strobe), .cancel_strobe (24'd0),
    .block_push (block_push), .block_allocation (block_allocation),
    .region_freed (region_freed), .region_freed_allocation (region_freed_allocation),
    .ingress_busy (ingress_busy), .combiner_busy (combiner_busy),
    .alloc_active (alloc_active), .alloc_waiting (alloc_waiting), .alloc_region_free (alloc_region_free),
    .activate_pulse (activate_pulse), .cancel_request (cancel_request),
    .desc_repetitions (desc_repetitions), .repetition_start (repetition_start),
    .repetition_allocation (repetition_allocation), .final_repetition (final_repetition),
    .queue_push (queue_push), .queue_allocation (queue_allocation)
  );

  ingress u_ingress (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .phase (phase),
    .re_valid (re_valid), .re_ready (re_ready), .re_data_i (re_data_i), .re_data_q (re_data_q),
    .re_carrier (re_carrier), .re_tone (re_tone), .re_symbol (re_symbol),
    .desc_scs (desc_scs), .desc_carrier (desc_carrier), .desc_tone (desc_tone),
    .desc_slots (desc_slots), .desc_slot_repeat (desc_slot_repeat),
    .alloc_active (alloc_active), .final_repetition (final_repetition), .activate_pulse (activate_pulse),
    .repetition_start (repetition_start), .repetition_allocation (repetition_allocation),
    .drop_clear_strobe (drop_clear_strobe), .drop_count (drop_count), .desc_slots_received (desc_slots_received),
    .slot_enable (slot_enable), .slot_write (slot_write), .slot_address (slot_address),
    .slot_write_data (slot_write_data),
    .dmrs_ready (dmrs_ready), .dmrs_start (dmrs_start), .dmrs_allocation (dmrs_allocation),
    .dmrs_first (dmrs_first), .dmrs_cover_index (dmrs_cover_index), .dmrs_restart (dmrs_restart),
    .dmrs_done (dmrs_done), .dmrs_done_allocation (dmrs_done_allocation),
    .region_ready (region_ready), .job_start (job_start), .job_allocation (job_allocation),
    .job_symbol (job_symbol), .job_absent (job_absent), .ingress_busy (ingress_busy)
  );

  channel_estimator u_channel_estimator (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .desc_cover (desc_cover), .desc_c_init (desc_c_init), .avg_shift (avg_shift),
    .dmrs_start (dmrs_start), .dmrs_allocation (dmrs_allocation), .dmrs_first (dmrs_first),
    .dmrs_cover_index (dmrs_cover_index), .dmrs_restart (dmrs_restart), .dmrs_ready (dmrs_ready),
    .dmrs_done (dmrs_done), .dmrs_done_allocation (dmrs_done_allocation), .slot_read_data (slot_read_data),
    .context_enable (context_enable), .context_write (context_write), .context_address (context_address),
    .context_write_data (context_write_data), .context_read_data (context_read_data),
    .loop_start (loop_start), .loop_allocation (loop_allocation), .loop_first (loop_first),
    .loop_theta (loop_theta), .loop_frequency (loop_frequency), .loop_antenna_valid (loop_antenna_valid),
    .loop_estimate_re (loop_estimate_re), .loop_estimate_im (loop_estimate_im),
    .loop_previous_re (loop_previous_re), .loop_previous_im (loop_previous_im),
    .loop_update_valid (loop_update_valid), .loop_update_allocation (loop_update_allocation),
    .loop_next_theta (loop_next_theta), .loop_next_frequency (loop_next_frequency),
    .estimate_valid (estimate_valid), .estimate_allocation (estimate_allocation),
    .estimate_average (estimate_average), .estimate_slot (estimate_slot),
    .estimate_scrambling (estimate_scrambling)
  );

  frequency_loop u_frequency_loop (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .kp_shift (kp_shift), .ki_shift (ki_shift),
    .activate_pulse (activate_pulse), .loop_start (loop_start), .loop_allocation (loop_allocation),
    .loop_first (loop_first), .loop_theta (loop_theta), .loop_frequency (loop_frequency),
    .loop_antenna_valid (loop_antenna_valid), .loop_estimate_re (loop_estimate_re),
    .loop_estimate_im (loop_estimate_im), .loop_previous_re (loop_previous_re),
    .loop_previous_im (loop_previous_im), .loop_update_valid (loop_update_valid),
    .loop_update_allocation (loop_update_allocation), .loop_base_theta (loop_base_theta),
    .loop_next_theta (loop_next_theta), .loop_next_frequency (loop_next_frequency),
    .desc_correlation (desc_correlation), .desc_frequency (desc_frequency)
  );

  combiner u_combiner (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .desc_scs (desc_scs), .desc_input_shift (desc_input_shift), .desc_rv (desc_rv), .desc_k (desc_k),
    .desc_slots (desc_slots), .desc_slot_repeat (desc_slot_repeat), .desc_repetitions (desc_repetitions),
    .alloc_active (alloc_active), .activate_pulse (activate_pulse), .cancel_request (cancel_request),
    .job_start (job_start), .job_allocation (job_allocation), .job_symbol (job_symbol),
    .job_absent (job_absent), .slot_read_data (slot_read_data),
    .estimate_valid (estimate_valid), .estimate_allocation (estimate_allocation),
    .estimate_average (estimate_average), .estimate_slot (estimate_slot),
    .estimate_scrambling (estimate_scrambling), .loop_update_valid (loop_update_valid),
    .loop_update_allocation (loop_update_allocation), .loop_base_theta (loop_base_theta),
    .loop_next_frequency (loop_next_frequency), .region_ready (region_ready),
    .combiner_busy (combiner_busy), .desc_stale (desc_stale),
    .bank_enable (bank_enable), .bank_write (bank_write), .bank_address (bank_address),
    .bank_write_data (bank_write_data), .bank_read_data (bank_read_data),
    .block_push (block_push), .block_allocation (block_allocation),
    .load_request (load_request), .load_address (load_address), .load_grant (load_grant),
    .load_data_valid (load_data_valid), .load_data (load_data)
  );

  sram_512x64 u_slot_buffer (
    .clk (clk), .enable (slot_enable), .write (slot_write), .address (slot_address),
    .write_data (slot_write_data), .write_mask ({64{1'b1}}), .read_data (slot_read_data)
  );

  sram_256x64 u_context_table (
    .clk (clk), .enable (context_enable), .write (context_write), .address (context_address),
    .write_data (context_write_data), .write_mask ({64{1'b1}}), .read_data (context_read_data)
  );

  for (genvar b = 0; b < 7; b++) begin : g_bank
    sram_512x64 u_combine_bank (
      .clk (clk), .enable (bank_enable[b]), .write (bank_write[b]), .address (bank_address[b]),
      .write_data (bank_write_data), .write_mask ({64{1'b1}}), .read_data (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Set-up
  // ==========================================================================
  task automatic load_vectors();
    int code;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder given");
    end
    summary_file = $fopen({folder, "/summary.txt"}, "r");
    if (summary_file == 0) begin
      $fatal(1, "no summary in %s", folder);
    end
    code = $fscanf(summary_file, "%d %d %d", allocation_count, re_count, drop_expected);
    $fclose(summary_file);
    if (code != 3 || re_count > RE_LIMIT) begin
      $fatal(1, "bad summary in %s", folder);
    end
    $readmemh({folder, "/config.hex"}, config_lines);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/regions.hex"}, regions);
    $readmemh({folder, "/status.hex"}, status);
  endtask

  task automatic configure();
    kp_shift  = config_lines[allocation_count].control[3:0];
    ki_shift  = config_lines[allocation_count].control[7:4];
    avg_shift = config_lines[allocation_count].control[11:8];
    desc_scs  = '0;
    for (int n = 0; n < 24; n++) begin
      descriptor_t d;
      d = (n < allocation_count) ? config_lines[n] : '0;
      desc_scs[n]         = d.control[1];
      desc_carrier[n]     = d.control[3:2];
      desc_tone[n]        = d.control[9:4];
      desc_input_shift[n] = d.control[13:10];
      desc_rv[n]          = d.control[15:14];
      desc_k[n]           = d.block[8:0];
      desc_slots[n]       = d.length[7:0];
      desc_slot_repeat[n] = d.length[9:8];
      desc_repetitions[n] = d.length[17:10];
      desc_c_init[n]      = d.c_init[30:0];
      desc_cover[n]       = d.dmrs_cover;
    end
  endtask

  // A strobe lasts one register-clock cycle, two core cycles with one phase
  task automatic activate(input int n);
    @(negedge clk);
    activate_strobe[n] = 1'b1;
    @(negedge clk);
    @(negedge clk);
    activate_strobe[n] = 1'b0;
  endtask

  // ==========================================================================
  // Resource elements
  // ==========================================================================
  longint first_re_cycle;
  longint middle_re_cycle;
  longint last_re_cycle;
  longint cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // An RE shown at a falling edge is taken at the next rising edge if
  // re_ready is high in that cycle.
  task automatic send_res();
    for (int r = 0; r < re_count; r++) begin
      @(negedge clk);
      re_valid   = 1'b1;
      re_carrier = stimulus[r][111:110];
      re_tone    = stimulus[r][109:104];
      re_symbol  = stimulus[r][103:96];
      re_data_i  = stimulus[r][95:48];
      re_data_q  = stimulus[r][47:0];
      while (!re_ready) begin
        @(negedge clk);
      end
      if (r == 0) begin
        first_re_cycle = cycle;
      end
      if (r == re_count / 2) begin
        middle_re_cycle = cycle;
      end
    end
    @(negedge clk);
    last_re_cycle = cycle;
    re_valid = 1'b0;
  endtask

  // ==========================================================================
  // Decoder stand-in
  // ==========================================================================
  int          pushed [$];
  int          load_errors = 0;
  int          words_checked = 0;
  logic [63:0] received [$];

  always @(negedge clk) begin
    if (block_push) begin
      pushed.push_back(int'(block_allocation));
    end
    if (load_data_valid) begin
      received.push_back(load_data);
    end
  end

  task automatic load_region(input int n);
    received.delete();
    for (int w = 0; w < REGION_WORDS; w++) begin
      @(negedge clk);
      load_request = 1'b1;
      load_address = 12'(REGION_WORDS * n + w);
      #1;
      while (!load_grant) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    load_request = 1'b0;
    repeat (8) @(negedge clk);
    for (int w = 0; w < REGION_WORDS; w++) begin
      if (received[w] !== regions[REGION_WORDS * n + w]) begin
        if (load_errors < 10) begin
          $display("allocation %0d word %0d: got %h, expected %h", n, w, received[w],
                   regions[REGION_WORDS * n + w]);
        end
        load_errors++;
      end
      words_checked++;
    end
    region_freed            = 1'b1;
    region_freed_allocation = 5'(n);
    @(negedge clk);
    region_freed = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  int status_errors = 0;

  initial begin : run
    load_vectors();
    configure();
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int n = 0; n < allocation_count; n++) begin
      activate(n);
    end

    send_res();
    $display("%0d REs taken in %0d cycles, %0.2f cycles each, %0.2f in the second half", re_count,
             last_re_cycle - first_re_cycle, real'(last_re_cycle - first_re_cycle) / real'(re_count),
             real'(last_re_cycle - middle_re_cycle) / real'(re_count - re_count / 2));

    fork
      wait (pushed.size() == allocation_count);
      begin
        repeat (TIMEOUT_CYCLES) @(negedge clk);
        for (int n = 0; n < allocation_count; n++) begin
          $display("DEBUG alloc %0d active %b waiting %b written %b queued %b stored %b flight %b ready %b copy %0d cw %0d rep %0d slots %0d stale %0d zero %b",
            n, alloc_active[n], alloc_waiting[n], u_ingress.written[n], u_ingress.queued[n], u_ingress.dmrs_stored[n],
            u_ingress.dmrs_in_flight[n], u_ingress.slot_ready[n], u_combiner.track[n].copy,
            u_combiner.track[n].codeword_slot, u_combiner.track[n].repetition, desc_slots_received[n], desc_stale[n], u_combiner.zero_pending[n]);
        end
        $display("DEBUG drop %0d", drop_count);
        $fatal(1, "only %0d of %0d blocks pushed", pushed.size(), allocation_count);
      end
    join_any
    disable fork;
    repeat (4) @(negedge clk);

    for (int n = 0; n < allocation_count; n++) begin
      logic [63:0] expected;
      expected = status[n];
      if (desc_correlation[n] !== expected[9:0] || desc_frequency[n] !== expected[25:10]
          || desc_slots_received[n] !== expected[41:26] || desc_stale[n] !== expected[57:42]
          || !alloc_waiting[n]) begin
        $display("allocation %0d: correlation %0d frequency %h slots %0d stale %0d waiting %b, expected %0d %h %0d %0d",
                 n, desc_correlation[n], desc_frequency[n], desc_slots_received[n], desc_stale[n],
                 alloc_waiting[n], expected[9:0], expected[25:10], expected[41:26], expected[57:42]);
        status_errors++;
      end
    end
    if (drop_count !== 16'(drop_expected)) begin
      $display("drop count %0d, expected %0d", drop_count, drop_expected);
      status_errors++;
    end

    for (int n = 0; n < allocation_count; n++) begin
      load_region(pushed[n]);
    end
    repeat (8) @(negedge clk);
    if (alloc_region_free !== '1) begin
      $display("regions not free after the loads: %b", alloc_region_free);
      status_errors++;
    end

    $display("%0d passed, %0d failed", words_checked + allocation_count + 1 - load_errors - status_errors,
             load_errors + status_errors);
    if (load_errors + status_errors != 0) begin
      $fatal(1, "front-end mismatches");
    end
    $finish;
  end

endmodule
