// ============================================================================
// tb_stores_combiner.sv : random combiner traffic for the release 1.1 compare
// ============================================================================
`timescale 1ns / 1ps

module tb_stores_combiner;

  localparam int CYCLES = 150_000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Pair and combine banks
  // ---------------------------------------------------------------------------
  logic [23:0]            desc_scs;
  logic [23:0][3:0]       desc_input_shift;
  logic [23:0][1:0]       desc_rv;
  logic [23:0][8:0]       desc_k;
  logic [23:0][7:0]       desc_slots;
  logic [23:0][1:0]       desc_slot_repeat;
  logic [23:0][7:0]       desc_repetitions;
  logic [23:0]            alloc_active = '0;
  logic [23:0]            activate_pulse = '0;
  logic [23:0]            cancel_request = '0;
  logic                   job_start = 1'b0;
  logic [4:0]             job_allocation = '0;
  logic [2:0]             job_symbol = '0;
  logic                   job_absent = 1'b0;
  logic [63:0]            slot_read_data = '0;
  logic                   estimate_valid = 1'b0;
  logic [4:0]             estimate_allocation = '0;
  logic [3:0][1:0][15:0]  estimate_average = '0;
  logic [4:0]             estimate_slot = '0;
  logic [5:0]             estimate_scrambling = '0;
  logic                   loop_update_valid = 1'b0;
  logic [4:0]             loop_update_allocation = '0;
  logic [15:0]            loop_base_theta = '0;
  logic [15:0]            loop_next_frequency = '0;
  logic [23:0]            region_ready;
  logic [23:0]            combiner_busy;
  logic [23:0][15:0]      desc_stale;
  logic [6:0]             bank_enable;
  logic [6:0]             bank_write;
  logic [6:0][8:0]        bank_address;
  logic [63:0]            bank_write_data;
  logic [6:0][63:0]       bank_read_data;
  logic                   block_push;
  logic [4:0]             block_allocation;
  logic                   load_request = 1'b0;
  logic [11:0]            load_address = '0;
  logic                   load_grant;
  logic                   load_data_valid;
  logic [63:0]            load_data;

  combiner_pair u_pair (
    .scan_en (1'b0),
    .*
  );

  for (genvar bank = 0; bank < 7; bank++) begin : g_bank
    sram_512x64 u_combine_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .write_mask ({64{1'b1}}),
      .read_data  (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Allocation states as allocation_control keeps them
  // ---------------------------------------------------------------------------
  logic [23:0] waiting = '0;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 24; n++) begin
      if (block_push && block_allocation == 5'(n) && alloc_active[n] && !cancel_request[n]) begin
        waiting[n] <= 1'b1;
      end else if (waiting[n] && $urandom_range(199) == 0) begin
        waiting[n] <= 1'b0;
      end
    end
    alloc_active <= (alloc_active | activate_pulse) & ~cancel_request
                  & ~((block_push ? 24'd1 : 24'd0) << block_allocation);
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int          symbol_next [24];
  logic [4:0]  slot_of     [24];
  int          job_gap;
  int          load_wait;

  function automatic logic [15:0] average_value();
    return 16'(int'($urandom_range(8191)) - 4096);
  endfunction

  task automatic describe(input int n);
    desc_scs[n]         = 1'($urandom_range(1));
    desc_input_shift[n] = 4'($urandom_range(15));
    desc_rv[n]          = 2'($urandom_range(3));
    desc_k[n]           = 9'(40 + 8 * $urandom_range(51));
    desc_slots[n]       = 8'($urandom_range(1, 6));
    desc_slot_repeat[n] = 2'($urandom_range(3));
    desc_repetitions[n] = 8'($urandom_range(3));
  endtask

  initial begin
    void'($urandom(5));
    for (int n = 0; n < 24; n++) begin
      describe(n);
      symbol_next[n] = 0;
      slot_of[n]     = '0;
    end
    job_gap   = 0;
    load_wait = 0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      activate_pulse    = '0;
      cancel_request    = '0;
      job_start         = 1'b0;
      estimate_valid    = 1'b0;
      loop_update_valid = 1'b0;

      // Activation of a free allocation, now and then a cancel
      if ($urandom_range(99) == 0) begin
        int n;
        n = $urandom_range(23);
        if (!alloc_active[n] && !waiting[n]) begin
          describe(n);
          activate_pulse[n] = 1'b1;
          symbol_next[n]    = 0;
        end
      end
      if ($urandom_range(1999) == 0) begin
        int n;
        n = $urandom_range(23);
        cancel_request[n] = alloc_active[n];
      end

      // Jobs four or more cycles apart, symbols in slot order
      if (job_gap > 0) begin
        job_gap--;
      end else if ($urandom_range(2) == 0) begin
        int n;
        n = $urandom_range(23);
        if (alloc_active[n] && region_ready[n]) begin
          job_start      = 1'b1;
          job_allocation = 5'(n);
          job_symbol     = 3'(symbol_next[n]);
          job_absent     = ($urandom_range(9) == 0);
          symbol_next[n] = (symbol_next[n] + 1) % 6;
          job_gap        = 3 + (($urandom_range(3) == 0) ? $urandom_range(6) : 0);
        end
      end

      // Slot-buffer words with the job's slot number, or another one
      slot_read_data = {($urandom_range(7) == 0) ? 5'($urandom) : slot_of[job_allocation],
                        59'({$urandom, $urandom})};

      // Estimates and loop updates, never for the job starting now
      if ($urandom_range(5) == 0) begin
        estimate_allocation = 5'($urandom_range(23));
        if (!(job_start && estimate_allocation == job_allocation)) begin
          estimate_valid = 1'b1;
          for (int antenna = 0; antenna < 4; antenna++) begin
            estimate_average[antenna][0] = average_value();
            estimate_average[antenna][1] = average_value();
          end
          estimate_slot                = 5'($urandom);
          estimate_scrambling          = 6'($urandom);
          slot_of[estimate_allocation] = estimate_slot;
        end
      end
      if ($urandom_range(5) == 0) begin
        loop_update_allocation = 5'($urandom_range(23));
        if (!(job_start && loop_update_allocation == job_allocation)) begin
          loop_update_valid   = 1'b1;
          loop_base_theta     = 16'($urandom);
          loop_next_frequency = 16'($urandom);
        end
      end

      // Decoder loads held until granted
      if (load_request && load_grant) begin
        load_request = 1'b0;
      end
      if (!load_request && $urandom_range(7) == 0) begin
        load_request = 1'b1;
        load_address = 12'($urandom_range(24 * 144 - 1));
      end
    end

    repeat (40) @(negedge clk);
    $finish;
  end

endmodule
