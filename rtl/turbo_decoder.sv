// ============================================================================
// turbo_decoder.sv : turbo decoder with block queue, load and P SISOs
// ============================================================================
module turbo_decoder #(
  parameter int SISO_COUNT = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 register_reset,
  input  logic [3:0]           iter_limit,
  input  logic                 early_stop,
  input  logic [15:0]          absent_min,
  input  logic [23:0][8:0]     desc_k,
  input  logic [23:0][8:0]     desc_f1,
  input  logic [23:0][8:0]     desc_f2,

  input  logic                 block_push,
  input  logic [4:0]           block_allocation,

  output logic                 load_request,
  output logic [11:0]          load_address,
  input  logic                 load_grant,
  input  logic                 load_data_valid,
  input  logic [63:0]          load_data,

  output logic                 region_freed,
  output logic [4:0]           region_freed_allocation,

  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [4:0]           result_allocation,
  output logic                 result_crc_ok,
  output logic                 result_absent,
  output logic [3:0]           result_iterations,
  output logic [8:0]           result_k,
  output logic [447:0]         result_bits,

  output logic                 busy,
  output logic [4:0]           queued_count,

  output logic [3:0]           bank_read_enable,
  output logic [3:0][7:0]      bank_read_address,
  input  logic [3:0][31:0]     bank_read_data,
  output logic [3:0]           bank_write_enable,
  output logic [3:0][7:0]      bank_write_address,
  output logic [3:0][31:0]     bank_write_data,
  output logic [3:0][31:0]     bank_write_mask
);

  localparam int P            = SISO_COUNT;
  localparam int SISO_SHIFT   = $clog2(P);
  localparam int SEGMENT_MAX  = 448 / P;
  localparam int METRIC_WIDTH = 11;
  localparam int READ_LATENCY = 5;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic unit_enable;
  logic load_active;
  logic load_done;
  logic loaded_pending;
  logic decoding;
  logic queue_flush;

  assign unit_enable = block_push || register_reset || queue_flush || queued_count != 5'd0
                    || load_active || load_done || loaded_pending || decoding || result_valid
                    || region_freed;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Block queue
  // ---------------------------------------------------------------------------
  logic [23:0][4:0] queue_entry;
  logic [4:0] queue_read;
  logic [4:0] queue_write;
  logic [4:0] queue_head;
  logic       queue_pop;
  logic       load_start;
  logic       flushing;
  logic       drop;
  logic       load_region_done;
  logic [4:0] load_region_allocation;

  // The register reset drops every queued block, one a cycle, and the flush
  // goes on after the reset until the queue is empty. A block can free its
  // region only in a cycle where the load frees none.
  assign queue_head = queue_entry[queue_read];
  assign flushing   = register_reset || queue_flush;
  assign load_start = !load_active && !load_done && !loaded_pending && queued_count != 5'd0
                   && !flushing;
  assign drop       = flushing && queued_count != 5'd0 && !load_region_done;
  assign queue_pop  = load_start || drop;

  for (genvar entry = 0; entry < 24; entry++) begin : g_queue_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = block_push && queue_write == 5'(entry);

    clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_entry[entry] <= block_allocation;
    end
  end

  // Pointers and count move only on a push or a pop
  logic queue_update;
  logic queue_clk;

  assign queue_update = block_push || queue_pop;

  clock_gate u_queue_gate (
    .clk         (gated_clk),
    .enable      (queue_update),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_read   <= '0;
      queue_write  <= '0;
      queued_count <= '0;
    end else begin
      if (block_push) begin
        queue_write <= (queue_write == 5'd23) ? 5'd0 : queue_write + 5'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 5'd23) ? 5'd0 : queue_read + 5'd1;
      end
      queued_count <= queued_count + {4'd0, block_push} - {4'd0, queue_pop};
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_flush <= 1'b0;
    end else begin
      queue_flush <= register_reset || (queue_flush && queued_count != 5'd0);
    end
  end

  // No block is pushed while the flush runs. The register reset cancels every
  // allocation, and one activated after it has its region zeroed (144 cycles)
  // before it can complete, which takes longer than the flush.
  /* verilator lint_off SYNCASYNCNET */
  queue_never_overflows : assert property (
    @(posedge gated_clk) disable iff (reset_n !== 1'b1)
    !(block_push && queued_count == 5'd24 && !queue_pop));

  flush_takes_no_push : assert property (
    @(posedge gated_clk) disable iff (reset_n !== 1'b1)
    !(flushing && block_push));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      region_freed            <= 1'b0;
      region_freed_allocation <= '0;
    end else begin
      region_freed <= load_region_done || drop;
      if (load_region_done) begin
        region_freed_allocation <= load_region_allocation;
      end else if (drop) begin
        region_freed_allocation <= queue_head;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Load
  // ---------------------------------------------------------------------------
  logic                  load_buffer;
  logic [8:0]            load_length;
  logic [6:0]            load_quarter;
  logic [8:0]            load_increment;
  logic [P-1:0][8:0]     load_start_position;
  logic [P-1:0][8:0]     load_start_gap;
  logic                  load_absent;
  logic                  load_write_valid;
  logic [8:0]            load_write_position;
  logic [31:0]           load_write_data;
  logic [31:0]           load_write_mask;
  logic                  load_write_accept;
  logic                  decode_buffer;

  turbo_load #(
    .SISO_COUNT (P)
  ) u_load (
    .clk               (gated_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .start             (load_start),
    .allocation        (queue_head),
    .buffer            (!decode_buffer),
    .abandon           (register_reset),
    .absent_min        (absent_min),
    .desc_k            (desc_k),
    .desc_f1           (desc_f1),
    .desc_f2           (desc_f2),
    .active            (load_active),
    .done              (load_done),
    .region_done       (load_region_done),
    .region_allocation (load_region_allocation),
    .block_length      (load_length),
    .quarter           (load_quarter),
    .increment         (load_increment),
    .start_position    (load_start_position),
    .start_gap         (load_start_gap),
    .absent            (load_absent),
    .load_request      (load_request),
    .load_address      (load_address),
    .load_grant        (load_grant),
    .load_data_valid   (load_data_valid),
    .load_data         (load_data),
    .write_valid       (load_write_valid),
    .write_buffer      (load_buffer),
    .write_position    (load_write_position),
    .write_data        (load_write_data),
    .write_mask        (load_write_mask),
    .write_accept      (load_write_accept)
  );

  // ---------------------------------------------------------------------------
  // Decode parameters
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    DECODE_IDLE,
    HALF_SETUP,
    HALF_RUN,
    HALF_DRAIN,
    CRC_RUN,
    CRC_WAIT
  } decode_state_t;

  decode_state_t     state;
  logic              decode_start;
  logic [8:0]        decode_length;
  logic [6:0]        decode_quarter;
  logic [8:0]        decode_segment;
  logic [8:0]        decode_increment;
  logic [P-1:0][8:0] decode_start_position;
  logic [P-1:0][8:0] decode_start_gap;
  logic [4:0]        decode_allocation;
  logic              decode_absent;
  logic [3:0]        decode_limit;
  logic              decode_early_stop;
  logic [3:0][8:0]   quarter_base;

  assign decode_start = state == DECODE_IDLE && loaded_pending;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      loaded_pending <= 1'b0;
      decode_buffer  <= 1'b1;
    end else begin
      if (load_done) begin
        loaded_pending <= 1'b1;
      end else if (decode_start) begin
        loaded_pending <= 1'b0;
      end
      if (decode_start) begin
        decode_buffer <= load_buffer;
      end
    end
  end

  logic parameter_clk;

  clock_gate u_parameter_gate (
    .clk         (gated_clk),
    .enable      (decode_start),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    decode_length         <= load_length;
    decode_quarter        <= load_quarter;
    decode_segment        <= load_length >> SISO_SHIFT;
    decode_increment      <= load_increment;
    decode_start_position <= load_start_position;
    decode_start_gap      <= load_start_gap;
    decode_allocation     <= load_region_allocation;
    decode_absent         <= load_absent;
    decode_early_stop     <= early_stop;
    if (iter_limit == 4'd0) begin
      decode_limit <= 4'd1;
    end else if (iter_limit > 4'd8) begin
      decode_limit <= 4'd8;
    end else begin
      decode_limit <= iter_limit;
    end
    quarter_base[0] <= 9'd0;
    quarter_base[1] <= {2'd0, load_quarter};
    quarter_base[2] <= {1'b0, load_quarter, 1'b0};
    quarter_base[3] <= {2'd0, load_quarter} + {1'b0, load_quarter, 1'b0};
  end

  // ---------------------------------------------------------------------------
  // Iteration control
  // ---------------------------------------------------------------------------
  logic        half;
  logic [3:0]  iteration;
  logic [8:0]  issue_count;
  logic        issuing;
  logic [1:0]  drain_count;
  logic [5:0]  crc_index;
  logic        crc_feed;
  logic [1:0]  crc_wait_count;
  logic        half_load;
  logic        decisions_clear;
  logic        siso_finished;
  logic        crc_zero;
  logic        last_check;
  logic        block_finish;

  assign issuing         = state == HALF_RUN && issue_count < decode_segment;
  assign half_load       = state == HALF_SETUP && !(half && result_valid);
  assign decisions_clear = half_load && half;
  assign crc_feed        = state == CRC_RUN;
  assign last_check      = iteration == decode_limit;
  assign block_finish    = state == CRC_WAIT && crc_wait_count == 2'd2
                        && ((decode_early_stop && crc_zero) || last_check);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= DECODE_IDLE;
      half           <= 1'b0;
      iteration      <= 4'd1;
      issue_count    <= '0;
      drain_count    <= '0;
      crc_index      <= '0;
      crc_wait_count <= '0;
    end else begin
      case (state)
        DECODE_IDLE: begin
          if (decode_start) begin
            state     <= HALF_SETUP;
            half      <= 1'b0;
            iteration <= 4'd1;
          end
        end
        HALF_SETUP: begin
          if (half_load) begin
            state       <= HALF_RUN;
            issue_count <= '0;
          end
        end
        HALF_RUN: begin
          if (issuing) begin
            issue_count <= issue_count + 9'd1;
          end
          if (siso_finished) begin
            state       <= HALF_DRAIN;
            drain_count <= '0;
          end
        end
        HALF_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            if (!half) begin
              state <= HALF_SETUP;
              half  <= 1'b1;
            end else if (decode_early_stop || last_check) begin
              state     <= CRC_RUN;
              crc_index <= '0;
            end else begin
              state     <= HALF_SETUP;
              half      <= 1'b0;
              iteration <= iteration + 4'd1;
            end
          end
        end
        CRC_RUN: begin
          crc_index <= crc_index + 6'd1;
          if (crc_index == 6'(decode_length[8:3] - 6'd1)) begin
            state          <= CRC_WAIT;
            crc_wait_count <= '0;
          end
        end
        CRC_WAIT: begin
          crc_wait_count <= crc_wait_count + 2'd1;
          if (crc_wait_count == 2'd2) begin
            if (block_finish) begin
              state <= DECODE_IDLE;
            end else begin
              state     <= HALF_SETUP;
              half      <= 1'b0;
              iteration <= iteration + 4'd1;
            end
          end
        end
        default: begin
          state <= DECODE_IDLE;
        end
      endcase
    end
  end

  assign decoding = state != DECODE_IDLE;

  // SISO start follows the first read by the crossbar and bank latency
  logic [READ_LATENCY-1:0] start_delay;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[READ_LATENCY-2:0], issuing && issue_count == 9'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // SISOs and their address generators
  // ---------------------------------------------------------------------------
  logic [P-1:0]                          read_valid;
  logic [P-1:0][8:0]                     read_position;
  logic [P-1:0][25:0]                    read_data;
  logic [P-1:0]                          write_valid;
  logic [P-1:0][8:0]                     write_position;
  logic [P-1:0][7:0]                     write_extrinsic;
  logic [P-1:0]                          write_decision;
  logic [P-1:0]                          siso_done;
  // The last segment's alpha and the first segment's beta have no neighbour
  /* verilator lint_off UNUSEDSIGNAL */
  logic [P-1:0][7:0][METRIC_WIDTH-1:0]   alpha_boundary;
  logic [P-1:0][7:0][METRIC_WIDTH-1:0]   beta_boundary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]                            step_increment;
  logic                                  window_end;

  assign step_increment = half ? decode_increment : 9'd0;
  assign window_end     = issue_count[4:0] == 5'd31 || issue_count == decode_segment - 9'd1;
  assign siso_finished  = siso_done[0];

  /* verilator lint_off SYNCASYNCNET */
  sisos_in_lockstep : assert property (
    @(posedge gated_clk) disable iff (reset_n !== 1'b1) siso_done == '0 || siso_done == '1);
  /* verilator lint_on SYNCASYNCNET */

  for (genvar siso = 0; siso < P; siso++) begin : g_siso
    logic [8:0]      forward_position;
    logic [8:0]      forward_gap;
    logic [8:0]      previous_gap;
    logic [1:0][8:0] capture_position;
    logic [1:0][8:0] capture_gap;
    logic            reverse_slot;
    logic [8:0]      reverse_position;
    // The reverse generator's gap is internal to its recursion
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]      reverse_gap;
    /* verilator lint_on UNUSEDSIGNAL */
    logic            window_next;

    // Forward addresses, one per issued step
    qpp_address #(
      .DESCENDING (1'b0)
    ) u_forward_address (
      .clk            (gated_clk),
      .reset_n        (reset_n),
      .quarter        (decode_quarter),
      .increment      (step_increment),
      .load           (half_load),
      .start_position (half ? decode_start_position[siso] : {2'(siso * 4 / P), 7'd0}),
      .start_gap      (half ? decode_start_gap[siso] : 9'd1),
      .step           (issuing),
      .position       (forward_position),
      .gap            (forward_gap)
    );

    // Window ends seed the reverse generator with pi(e) and g(e - 1)
    always_ff @(posedge gated_clk) begin
      if (issuing) begin
        previous_gap <= forward_gap;
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_capture
      logic entry_write;
      logic entry_clk;

      assign entry_write = issuing && window_end && issue_count[5] == 1'(slot);

      clock_gate u_gate (
        .clk         (gated_clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        capture_position[slot] <= forward_position;
        capture_gap[slot]      <= previous_gap;
      end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        reverse_slot <= 1'b0;
      end else if (half_load) begin
        reverse_slot <= 1'b0;
      end else if (window_next) begin
        reverse_slot <= !reverse_slot;
      end
    end

    // Reverse addresses, one per result
    qpp_address #(
      .DESCENDING (1'b1)
    ) u_reverse_address (
      .clk            (gated_clk),
      .reset_n        (reset_n),
      .quarter        (decode_quarter),
      .increment      (step_increment),
      .load           (window_next),
      .start_position (capture_position[reverse_slot]),
      .start_gap      (capture_gap[reverse_slot]),
      .step           (write_valid[siso]),
      .position       (reverse_position),
      .gap            (reverse_gap)
    );

    assign read_valid[siso]     = issuing;
    assign read_position[siso]  = forward_position;
    assign write_position[siso] = reverse_position;

    siso #(
      .METRIC_WIDTH (METRIC_WIDTH),
      .SEGMENT_MAX  (SEGMENT_MAX)
    ) u_siso (
      .clk             (gated_clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .segment_length  (decode_segment),
      .half            (half),
      .first_iteration (iteration == 4'd1),
      .first_segment   (siso == 0),
      .last_segment    (siso == P - 1),
      .start           (start_delay[READ_LATENCY-1]),
      .systematic      (read_data[siso][5:0]),
      .parity          (half ? read_data[siso][25:20] : read_data[siso][11:6]),
      .apriori         (read_data[siso][19:12]),
      .alpha_neighbour ((siso == 0) ? '0 : alpha_boundary[(siso == 0) ? 0 : siso - 1]),
      .beta_neighbour  ((siso == P - 1) ? '0 : beta_boundary[(siso == P - 1) ? siso : siso + 1]),
      .alpha_boundary  (alpha_boundary[siso]),
      .beta_boundary   (beta_boundary[siso]),
      .window_next     (window_next),
      .result_valid    (write_valid[siso]),
      .extrinsic       (write_extrinsic[siso]),
      .decision        (write_decision[siso]),
      .finished        (siso_done[siso])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  logic [3:0]      decision_valid;
  logic [3:0][6:0] decision_row;
  logic [3:0]      decision_bit;

  turbo_crossbar #(
    .SISO_COUNT (P)
  ) u_crossbar (
    .clk                 (gated_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .buffer              (decode_buffer),
    .decisions_enable    (half),
    .read_valid          (read_valid),
    .read_position       (read_position),
    .read_data           (read_data),
    .write_valid         (write_valid),
    .write_position      (write_position),
    .write_extrinsic     (write_extrinsic),
    .write_decision      (write_decision),
    .load_write_valid    (load_write_valid),
    .load_buffer         (load_buffer),
    .load_write_position (load_write_position),
    .load_write_data     (load_write_data),
    .load_write_mask     (load_write_mask),
    .load_write_accept   (load_write_accept),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_read_data      (bank_read_data),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .bank_write_mask     (bank_write_mask),
    .decision_valid      (decision_valid),
    .decision_row        (decision_row),
    .decision_bit        (decision_bit)
  );

  // ---------------------------------------------------------------------------
  // Hard decisions
  // ---------------------------------------------------------------------------
  // Bank b holds positions b K/4 to (b + 1) K/4 - 1, so each bank port sets
  // bits only in that span. The register is cleared before each interleaved
  // half and only ones are written. Each byte has its own clock gate, opened
  // by the clear or by a one written into that byte.
  logic [3:0][8:0]  decision_linear;
  logic [3:0][55:0] decision_octet;
  logic [3:0][7:0]  decision_offset;
  logic [447:0]     decision_set;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      decision_linear[bank] = quarter_base[bank] + {2'd0, decision_row[bank]};
      decision_octet[bank]  = '0;
      decision_offset[bank] = '0;
      decision_octet[bank][decision_linear[bank][8:3]] = decision_valid[bank] && decision_bit[bank];
      decision_offset[bank][decision_linear[bank][2:0]] = 1'b1;
    end
    for (int position = 0; position < 448; position++) begin
      decision_set[position] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (position >= 10 * bank && position < 112 * (bank + 1)) begin
          decision_set[position] = decision_set[position]
                                || (decision_octet[bank][position / 8]
                                    && decision_offset[bank][position % 8]);
        end
      end
    end
  end

  for (genvar octet = 0; octet < 56; octet++) begin : g_result_octet
    logic byte_write;
    logic octet_clk;

    assign byte_write = decisions_clear || |decision_set[8*octet +: 8];

    clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (byte_write),
      .test_enable (scan_en),
      .gated_clk   (octet_clk)
    );

    always_ff @(posedge octet_clk or negedge reset_n) begin
      if (!reset_n) begin
        result_bits[8*octet +: 8] <= '0;
      end else begin
        result_bits[8*octet +: 8] <= decisions_clear ? '0
                                   : (result_bits[8*octet +: 8] | decision_set[8*octet +: 8]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC check
  // ---------------------------------------------------------------------------
  logic       crc_valid;
  logic [7:0] crc_byte;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= crc_feed;
    end
  end

  logic crc_clk;

  clock_gate u_crc_gate (
    .clk         (gated_clk),
    .enable      (crc_feed),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_byte <= result_bits[8 * crc_index +: 8];
  end

  crc24a_check u_crc (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .clear          (state == HALF_DRAIN),
    .data_valid     (crc_valid),
    .data           (crc_byte),
    .remainder_zero (crc_zero)
  );

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (block_finish) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (gated_clk),
    .enable      (block_finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_allocation <= '0;
      result_crc_ok     <= 1'b0;
      result_absent     <= 1'b0;
      result_iterations <= '0;
      result_k          <= '0;
    end else begin
      result_allocation <= decode_allocation;
      result_crc_ok     <= crc_zero && !decode_absent;
      result_absent     <= decode_absent;
      result_iterations <= iteration;
      result_k          <= decode_length;
    end
  end

  assign busy = load_active || loaded_pending || decoding || result_valid;

endmodule
