// ============================================================================
// stream_output.sv : decoded-block packets on AXI4-Stream, DONE and counts
// ============================================================================
module stream_output (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              phase,

  // Decoder result
  input  logic              result_valid,
  output logic              result_ready,
  input  logic [4:0]        result_allocation,
  input  logic              result_crc_ok,
  input  logic              result_absent,
  input  logic [3:0]        result_iterations,
  input  logic [8:0]        result_k,
  input  logic [447:0]      result_bits,

  // AXI4-Stream master
  output logic [31:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic              m_axis_tlast,
  output logic              m_axis_tuser,

  // Status
  output logic [15:0]       block_count,
  output logic [23:0]       done,
  input  logic [23:0]       done_clear_strobe
);

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------
  logic sending;
  logic skid_valid;
  logic delivered;
  logic unit_enable;
  logic gated_clk;

  // The flops of the enable are behind the gate too. With every term low
  // each of them holds at zero, so no edge is lost.
  assign unit_enable = result_valid | sending | result_ready | skid_valid | m_axis_tvalid | delivered
                     | (|done_clear_strobe);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------
  // The result is sent straight from the decoder outputs, which hold while
  // result_ready is low, and result_ready is pulsed once the last beat has
  // left the sequencer.
  logic         header_pending;
  logic [3:0]   payload_index;
  logic [3:0]   last_index;
  logic [11:0]  sequence_number;
  logic         beat_taken;
  logic         beat_last;
  logic         packet_start;
  logic [31:0]  beat_data;
  logic [31:0]  payload_word;
  logic [31:0]  payload_mask;
  logic [467:0] result_fields;

  assign last_index    = result_k[8:5] - 4'(result_k[4:0] == 5'd0);
  assign beat_taken    = sending & ~skid_valid;
  assign beat_last     = ~header_pending & (payload_index == last_index);
  assign packet_start  = result_valid & ~sending & ~result_ready;
  assign result_fields = {result_allocation, result_crc_ok, result_absent, result_iterations, result_k, result_bits};

  always_comb begin
    payload_word = '0;
    for (int word = 0; word < 14; word++) begin
      if (payload_index == 4'(word)) begin
        payload_word = result_bits[32 * word +: 32];
      end
    end
  end

  // Bits at or beyond K are sent as zero
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      payload_mask[bit_index] = ~beat_last | (result_k[4:0] == 5'd0) | (5'(bit_index) < result_k[4:0]);
    end
  end

  assign beat_data = header_pending
                   ? {sequence_number, result_k, result_iterations, result_absent, result_crc_ok, result_allocation}
                   : payload_word & payload_mask;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sending      <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      result_ready <= beat_taken & beat_last;
      if (packet_start) begin
        sending <= 1'b1;
      end else if (beat_taken && beat_last) begin
        sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      header_pending  <= 1'b0;
      payload_index   <= '0;
      sequence_number <= '0;
    end else begin
      if (packet_start) begin
        header_pending <= 1'b1;
        payload_index  <= '0;
      end else if (beat_taken && header_pending) begin
        header_pending <= 1'b0;
      end else if (beat_taken) begin
        payload_index  <= payload_index + 4'd1;
      end
      if (beat_taken && header_pending) begin
        sequence_number <= sequence_number + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  // The sequencer sees only the registered skid_valid. m_axis_tready reaches
  // the output entry's load enable, the two valid flops and the delivery
  // flop, and nothing else, because an AXI4-Stream source must know at the
  // clock edge whether its beat was taken. The skid entry copies every beat
  // and counts only when the output entry is held.
  logic        output_open;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic [4:0]  skid_allocation;
  logic [4:0]  output_allocation;
  logic [4:0]  delivered_allocation;

  assign output_open = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
      delivered     <= 1'b0;
    end else begin
      delivered <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (output_open) begin
        m_axis_tvalid <= skid_valid | beat_taken;
        skid_valid    <= 1'b0;
      end else if (beat_taken) begin
        skid_valid    <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_taken) begin
      skid_data       <= beat_data;
      skid_last       <= beat_last;
      skid_user       <= header_pending;
      skid_allocation <= result_allocation;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tdata      <= '0;
      m_axis_tlast      <= 1'b0;
      m_axis_tuser      <= 1'b0;
      output_allocation <= '0;
    end else if (output_open && skid_valid) begin
      m_axis_tdata      <= skid_data;
      m_axis_tlast      <= skid_last;
      m_axis_tuser      <= skid_user;
      output_allocation <= skid_allocation;
    end else if (output_open && beat_taken) begin
      m_axis_tdata      <= beat_data;
      m_axis_tlast      <= beat_last;
      m_axis_tuser      <= header_pending;
      output_allocation <= result_allocation;
    end
  end

  // --------------------------------------------------------------------------
  // Delivery status
  // --------------------------------------------------------------------------
  // DONE and BLOCK_COUNT follow the last beat by one cycle. A clear acts only
  // in the phase cycle, so a one-cycle axil_clk strobe acts once, and a set
  // in the same cycle wins.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      delivered_allocation <= '0;
    end else if (m_axis_tvalid && m_axis_tlast) begin
      delivered_allocation <= output_allocation;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      block_count <= '0;
      done        <= '0;
    end else begin
      if (delivered) begin
        block_count <= block_count + 16'd1;
      end
      for (int n = 0; n < 24; n++) begin
        if (delivered && delivered_allocation == 5'(n)) begin
          done[n] <= 1'b1;
        end else if (done_clear_strobe[n] && phase) begin
          done[n] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The decoder outputs are read beat by beat, so they must hold from the
  // header until the handshake that closes the packet.
  assert property (@(posedge clk) sending |-> result_valid);
  assert property (@(posedge clk) sending && $past(sending) |-> $stable(result_fields));
  assert property (@(posedge clk) result_ready |-> result_valid && $stable(result_fields));

endmodule
