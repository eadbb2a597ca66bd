// ============================================================================
// turbo_load.sv : combine region to turbo bank load with QPP placement
// ============================================================================
module turbo_load #(
  parameter int SISO_COUNT = 4
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            start,
  input  logic [4:0]                      allocation,
  input  logic                            buffer,
  input  logic                            abandon,
  input  logic [15:0]                     absent_min,
  input  logic [23:0][8:0]                desc_k,
  input  logic [23:0][8:0]                desc_f1,
  input  logic [23:0][8:0]                desc_f2,

  output logic                            active,
  output logic                            done,
  output logic                            region_done,
  output logic [4:0]                      region_allocation,

  output logic [8:0]                      block_length,
  output logic [6:0]                      quarter,
  output logic [8:0]                      increment,
  output logic [SISO_COUNT-1:0][8:0]      start_position,
  output logic [SISO_COUNT-1:0][8:0]      start_gap,
  output logic                            absent,

  output logic                            load_request,
  output logic [11:0]                     load_address,
  input  logic                            load_grant,
  input  logic                            load_data_valid,
  // Bits 63:60 of a combine word carry no soft value
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                     load_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                            write_valid,
  output logic                            write_buffer,
  output logic [8:0]                      write_position,
  output logic [31:0]                     write_data,
  output logic [31:0]                     write_mask,
  input  logic                            write_accept
);

  localparam int SISO_SHIFT = $clog2(SISO_COUNT);

  // ---------------------------------------------------------------------------
  // Block parameters
  // ---------------------------------------------------------------------------
  // K is rounded down to a multiple of 8 and held within 40 to 448, so that a
  // bad descriptor cannot stall the load or index past the banks.
  logic        parameters_pending;
  logic [4:0]  allocation_q;
  logic [8:0]  factor_one;
  logic [8:0]  factor_two;
  logic [15:0] absent_threshold;
  logic [8:0]  k_requested;
  logic [8:0]  k_limited;
  logic [8:0]  segment;
  logic [11:0] region_base;

  assign k_requested = {desc_k[allocation_q][8:3], 3'd0};
  assign k_limited   = (k_requested < 9'd40)  ? 9'd40
                     : (k_requested > 9'd448) ? 9'd448
                     : k_requested;
  assign segment     = block_length >> SISO_SHIFT;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parameters_pending <= 1'b0;
    end else begin
      parameters_pending <= start;
    end
  end

  logic start_clk;
  logic parameter_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (parameters_pending),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge start_clk) begin
    allocation_q     <= allocation;
    write_buffer     <= buffer;
    absent_threshold <= absent_min;
    region_base      <= {allocation, 7'd0} + {3'd0, allocation, 4'd0};
  end

  always_ff @(posedge parameter_clk) begin
    block_length <= k_limited;
    quarter      <= k_limited[8:2];
    factor_one   <= desc_f1[allocation_q];
    factor_two   <= desc_f2[allocation_q];
  end

  assign region_allocation = allocation_q;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic abandoning;
  logic writes_finished;
  logic region_released;
  logic finishing;

  assign finishing = (abandoning || abandon) ? (region_released || region_done)
                                             : (writes_finished && write_accept);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active     <= 1'b0;
      abandoning <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      abandoning <= 1'b0;
    end else if (active) begin
      if (abandon) begin
        abandoning <= 1'b1;
      end
      if (finishing) begin
        active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interleaver setup
  // ---------------------------------------------------------------------------
  // g(0) = F1 + F2 and the step 2 F2 are reduced modulo K by repeated
  // subtraction, then split into bank and row by subtracting K/4.
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_GAP_MODULO,
    SETUP_GAP_BANK,
    SETUP_STEP_MODULO,
    SETUP_STEP_BANK,
    SETUP_DONE
  } setup_state_t;

  setup_state_t setup_state;
  logic [9:0]   setup_value;
  logic [1:0]   setup_bank;
  logic [8:0]   first_gap;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      setup_state <= SETUP_IDLE;
    end else if (start) begin
      setup_state <= SETUP_IDLE;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (active && !parameters_pending) begin
            setup_state <= SETUP_GAP_MODULO;
          end
        end
        SETUP_GAP_MODULO: begin
          if (setup_value < {1'b0, block_length}) begin
            setup_state <= SETUP_GAP_BANK;
          end
        end
        SETUP_GAP_BANK: begin
          if (setup_value < {3'd0, quarter}) begin
            setup_state <= SETUP_STEP_MODULO;
          end
        end
        SETUP_STEP_MODULO: begin
          if (setup_value < {1'b0, block_length}) begin
            setup_state <= SETUP_STEP_BANK;
          end
        end
        SETUP_STEP_BANK: begin
          if (setup_value < {3'd0, quarter}) begin
            setup_state <= SETUP_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The setup registers rest from SETUP_DONE until the next start
  logic setup_update;
  logic first_gap_load;
  logic increment_load;
  logic setup_clk;
  logic first_gap_clk;
  logic increment_clk;

  assign setup_update   = setup_state != SETUP_DONE;
  assign first_gap_load = setup_state == SETUP_GAP_BANK && setup_value < {3'd0, quarter};
  assign increment_load = setup_state == SETUP_STEP_BANK && setup_value < {3'd0, quarter};

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_update),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  clock_gate u_first_gap_gate (
    .clk         (clk),
    .enable      (first_gap_load),
    .test_enable (scan_en),
    .gated_clk   (first_gap_clk)
  );

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (increment_load),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge setup_clk) begin
    case (setup_state)
      SETUP_IDLE: begin
        setup_value <= {1'b0, factor_one} + {1'b0, factor_two};
        setup_bank  <= '0;
      end
      SETUP_GAP_MODULO, SETUP_STEP_MODULO: begin
        if (setup_value >= {1'b0, block_length}) begin
          setup_value <= setup_value - {1'b0, block_length};
        end
      end
      SETUP_GAP_BANK: begin
        if (setup_value >= {3'd0, quarter}) begin
          setup_value <= setup_value - {3'd0, quarter};
          setup_bank  <= setup_bank + 2'd1;
        end else begin
          setup_value <= {factor_two, 1'b0};
          setup_bank  <= '0;
        end
      end
      SETUP_STEP_BANK: begin
        if (setup_value >= {3'd0, quarter}) begin
          setup_value <= setup_value - {3'd0, quarter};
          setup_bank  <= setup_bank + 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge first_gap_clk) begin
    first_gap <= {setup_bank, setup_value[6:0]};
  end

  always_ff @(posedge increment_clk) begin
    increment <= {setup_bank, setup_value[6:0]};
  end

  // ---------------------------------------------------------------------------
  // Region reads
  // ---------------------------------------------------------------------------
  // Words are asked for in the order sys w, p1 w for w = 0, 1, .. and then
  // p2 w, while the word queue and the reads in flight leave room.
  logic [1:0]  read_stream;
  logic [5:0]  read_word;
  logic [8:0]  read_first_index;
  logic        reads_issued;
  logic [1:0]  in_flight;
  logic [1:0]  queue_count;
  logic        issue;
  logic        more_words;

  assign issue = active && !abandoning && !abandon && !parameters_pending && !reads_issued
              && (!load_request || load_grant)
              && ({1'b0, in_flight} + {1'b0, queue_count} + {2'b0, load_request}) < 3'd2;

  assign more_words = read_first_index + 9'd10 < block_length;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_request <= 1'b0;
    end else if (issue) begin
      load_request <= 1'b1;
    end else if (load_grant) begin
      load_request <= 1'b0;
    end
  end

  logic read_update;
  logic address_clk;
  logic read_clk;

  assign read_update = start || issue;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_update),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge address_clk) begin
    load_address <= region_base + {6'd0, read_word}
                  + ((read_stream == 2'd0) ? 12'd0 : (read_stream == 2'd1) ? 12'd48 : 12'd96);
  end

  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stream      <= '0;
      read_word        <= '0;
      read_first_index <= '0;
      reads_issued     <= 1'b0;
    end else begin
      if (start) begin
        read_stream      <= '0;
        read_word        <= '0;
        read_first_index <= '0;
        reads_issued     <= 1'b0;
      end else if (read_stream == 2'd0) begin
        read_stream <= 2'd1;
      end else if (more_words) begin
        read_stream      <= (read_stream == 2'd1) ? 2'd0 : 2'd2;
        read_word        <= read_word + 6'd1;
        read_first_index <= read_first_index + 9'd10;
      end else if (read_stream == 2'd1) begin
        read_stream      <= 2'd2;
        read_word        <= '0;
        read_first_index <= '0;
      end else begin
        reads_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else if (start) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, load_request && load_grant} - {1'b0, load_data_valid};
    end
  end

  // The region is released once every granted word has come back, also when
  // the load is abandoned part way.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      region_released <= 1'b0;
      region_done     <= 1'b0;
    end else if (start) begin
      region_released <= 1'b0;
      region_done     <= 1'b0;
    end else begin
      region_done <= 1'b0;
      if (active && !region_released && !region_done && in_flight == 2'd0
          && !load_request && !load_data_valid && (reads_issued || abandoning)) begin
        region_done     <= 1'b1;
        region_released <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------
  logic [1:0][59:0] queue_word;
  logic             queue_pop_one;
  logic             queue_pop_two;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else if (start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count
                   + {1'b0, load_data_valid && !abandoning}
                   - {1'b0, queue_pop_one}
                   - {queue_pop_two, 1'b0};
    end
  end

  // A returning word goes to the head when the head is free in this cycle,
  // else behind it. A pop of one moves the second word up.
  logic head_free;
  logic head_write;
  logic tail_write;
  logic head_clk;
  logic tail_clk;

  assign head_free  = queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop_one) || queue_pop_two;
  assign head_write = queue_pop_one || (load_data_valid && head_free);
  assign tail_write = load_data_valid && !head_free;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (load_data_valid && head_free) begin
      queue_word[0] <= load_data[59:0];
    end else begin
      queue_word[0] <= queue_word[1];
    end
  end

  always_ff @(posedge tail_clk) begin
    queue_word[1] <= load_data[59:0];
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------
  // Pass 1 writes sys, p1 and a zero extrinsic to word i. Pass 2 writes p2 of
  // step k to word pi(k). Masks keep the passes from overwriting each other.
  logic        second_pass;
  logic [59:0] work_systematic;
  logic [59:0] work_parity;
  logic [3:0]  work_fields;
  logic [8:0]  write_index;
  logic        write_free;
  logic        field_ready;
  logic        work_load;
  logic        take_field;
  logic        pass_end;
  logic [8:0]  position;
  logic [8:0]  gap;
  logic        address_load;
  logic [15:0] magnitude_sum;
  logic [5:0]  systematic_magnitude;
  logic [5:0]  parity_magnitude;

  assign write_free  = !write_valid || write_accept;
  assign field_ready = work_fields != 4'd0;
  assign work_load   = active && !abandoning && !field_ready && !writes_finished
                    && (second_pass ? (queue_count != 2'd0 && setup_state == SETUP_DONE)
                                    : queue_count == 2'd2);
  assign take_field  = active && !abandoning && field_ready && write_free;
  assign pass_end    = write_index + 9'd1 == block_length;

  assign queue_pop_one = work_load && second_pass;
  assign queue_pop_two = work_load && !second_pass;

  assign address_load = start || (work_load && second_pass && write_index == 9'd0);

  qpp_address #(
    .DESCENDING (1'b0)
  ) u_load_address (
    .clk            (clk),
    .reset_n        (reset_n),
    .quarter        (quarter),
    .increment      (second_pass ? increment : 9'd0),
    .load           (address_load),
    .start_position (9'd0),
    .start_gap      (start ? 9'd1 : first_gap),
    .step           (take_field && !pass_end),
    .position       (position),
    .gap            (gap)
  );

  logic pass_update;
  logic work_update;
  logic sum_update;
  logic pass_clk;
  logic work_clk;
  logic field_clk;
  logic sum_clk;

  assign pass_update = start || abandoning || work_load || take_field;
  assign work_update = work_load || take_field;
  assign sum_update  = start || take_field;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_update),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_update),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (take_field),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_update),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge pass_clk or negedge reset_n) begin
    if (!reset_n) begin
      second_pass     <= 1'b0;
      work_fields     <= '0;
      write_index     <= '0;
      writes_finished <= 1'b0;
    end else begin
      if (start) begin
        second_pass     <= 1'b0;
        work_fields     <= '0;
        write_index     <= '0;
        writes_finished <= 1'b0;
      end else if (abandoning) begin
        work_fields <= '0;
      end else if (work_load) begin
        work_fields <= 4'd10;
      end else if (pass_end) begin
        work_fields     <= '0;
        write_index     <= '0;
        second_pass     <= 1'b1;
        writes_finished <= second_pass;
      end else begin
        work_fields <= work_fields - 4'd1;
        write_index <= write_index + 9'd1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (work_load) begin
      work_systematic <= queue_word[0];
      work_parity     <= second_pass ? queue_word[0] : queue_word[1];
    end else begin
      work_systematic <= {6'd0, work_systematic[59:6]};
      work_parity     <= {6'd0, work_parity[59:6]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (start || abandoning || abandon) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= take_field;
    end
  end

  always_ff @(posedge field_clk) begin
    write_position <= position;
    if (second_pass) begin
      write_data <= {6'd0, work_parity[5:0], 20'd0};
      write_mask <= 32'hFFF0_0000;
    end else begin
      write_data <= {12'd0, 8'd0, work_parity[5:0], work_systematic[5:0]};
      write_mask <= 32'h000F_FFFF;
    end
  end

  // ---------------------------------------------------------------------------
  // Soft-magnitude sum and SISO start points
  // ---------------------------------------------------------------------------
  assign systematic_magnitude = work_systematic[5] ? 6'(-work_systematic[5:0])
                                                   : work_systematic[5:0];
  assign parity_magnitude     = work_parity[5] ? 6'(-work_parity[5:0]) : work_parity[5:0];

  always_ff @(posedge sum_clk) begin
    if (start) begin
      magnitude_sum <= '0;
    end else begin
      magnitude_sum <= magnitude_sum + {10'd0, parity_magnitude}
                     + (second_pass ? 16'd0 : {10'd0, systematic_magnitude});
    end
  end

  always_ff @(posedge clk) begin
    if (take_field && second_pass && writes_finished == 1'b0 && pass_end) begin
      absent <= magnitude_sum + {10'd0, parity_magnitude} < absent_threshold;
    end
  end

  for (genvar siso = 0; siso < SISO_COUNT; siso++) begin : g_start_point
    logic entry_write;
    logic entry_clk;

    assign entry_write = take_field && second_pass && write_index == 9'(siso * segment);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start_position[siso] <= position;
      start_gap[siso]      <= gap;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= active && !abandoning && !abandon && writes_finished && write_accept;
    end
  end

endmodule
