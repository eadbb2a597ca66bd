// ============================================================================
// register_file.sv : AXI4-Lite slave, global registers and descriptors
// ============================================================================
module register_file (
  input  logic              axil_clk,
  // The checks at the end are disabled by the reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic              axil_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,

  // AXI4-Lite slave
  // Address bits [1:0] and data bit 31 are never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  // Global configuration
  output logic [3:0]        iter_limit,
  output logic              early_stop,
  output logic [3:0]        kp_shift,
  output logic [3:0]        ki_shift,
  output logic [3:0]        avg_shift,
  output logic [15:0]       absent_min,

  // Descriptor fields
  output logic [23:0]       desc_scs,
  output logic [23:0][1:0]  desc_carrier,
  output logic [23:0][5:0]  desc_tone,
  output logic [23:0][3:0]  desc_input_shift,
  output logic [23:0][1:0]  desc_rv,
  output logic [23:0][8:0]  desc_k,
  output logic [23:0][8:0]  desc_f1,
  output logic [23:0][8:0]  desc_f2,
  output logic [23:0][7:0]  desc_slots,
  output logic [23:0][1:0]  desc_slot_repeat,
  output logic [23:0][7:0]  desc_repetitions,
  output logic [23:0][30:0] desc_c_init,
  output logic [23:0][15:0] desc_cover,

  // Strobes to the core
  output logic [23:0]       activate_strobe,
  output logic [23:0]       cancel_strobe,
  output logic              drop_clear_strobe,
  output logic [23:0]       done_clear_strobe,

  // Core status levels
  input  logic              core_reset,
  input  logic [23:0]       alloc_active,
  input  logic [23:0]       alloc_waiting,
  input  logic [23:0]       alloc_region_free,
  input  logic [23:0][9:0]  desc_correlation,
  input  logic [23:0][15:0] desc_frequency,
  input  logic [23:0][15:0] desc_slots_received,
  input  logic [23:0][15:0] desc_stale,
  input  logic [15:0]       drop_count,
  input  logic [15:0]       block_count,
  input  logic [23:0]       done,
  input  logic              decoder_busy,
  input  logic [4:0]        queued_count
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [5:0]  ID_WORD           = 6'd0;
  localparam logic [5:0]  CONTROL_WORD      = 6'd1;
  localparam logic [5:0]  LOOP_CONTROL_WORD = 6'd2;
  localparam logic [5:0]  ABSENT_MIN_WORD   = 6'd3;
  localparam logic [5:0]  STATUS_WORD       = 6'd4;
  localparam logic [5:0]  DROP_COUNT_WORD   = 6'd5;
  localparam logic [5:0]  BLOCK_COUNT_WORD  = 6'd6;
  localparam logic [5:0]  REGION_FREE_WORD  = 6'd7;
  localparam logic [5:0]  DONE_WORD         = 6'd8;

  localparam logic [2:0]  DESC_CTRL         = 3'd0;
  localparam logic [2:0]  DESC_BLOCK        = 3'd1;
  localparam logic [2:0]  DESC_LENGTH       = 3'd2;
  localparam logic [2:0]  DESC_SCRAMB       = 3'd3;
  localparam logic [2:0]  DESC_DMRS         = 3'd4;
  localparam logic [2:0]  DESC_STATUS       = 3'd5;
  localparam logic [2:0]  DESC_COUNT        = 3'd6;

  localparam logic [31:0] ID_VALUE          = 32'h4E50_5232;
  localparam logic [4:0]  CONTROL_RESET     = 5'h18;
  localparam logic [11:0] LOOP_RESET        = 12'h253;
  localparam logic [15:0] ABSENT_MIN_RESET  = 16'h0100;

  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------
  // No register below can change unless a valid is presented or a transfer
  // is under way. The strobes need no term of their own, because each one
  // rises together with bvalid. The gate is held open in reset so that the
  // port samplers, which have no reset, leave it with the bus values.
  logic write_address_valid;
  logic write_data_valid;
  logic read_address_valid;
  logic write_ready;
  logic write_ready_before;
  logic read_ready;
  logic read_ready_before;
  logic register_enable;
  logic gated_clk;

  assign register_enable = s_axil_awvalid | s_axil_wvalid | s_axil_arvalid
                         | write_address_valid | write_data_valid | read_address_valid
                         | write_ready | write_ready_before | read_ready | read_ready_before
                         | s_axil_bvalid | s_axil_rvalid | ~axil_reset_n;

  clock_gate u_root_gate (
    .clk         (axil_clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // The address, data and strobe samplers are read only under write_taken or
  // read_taken, whose valids were sampled at the same edge.
  logic [11:2] write_address;
  logic [30:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;

  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
      read_address_valid  <= 1'b0;
    end else begin
      write_address_valid <= s_axil_awvalid;
      write_data_valid    <= s_axil_wvalid;
      read_address_valid  <= s_axil_arvalid;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= s_axil_awaddr[11:2];
    write_data    <= s_axil_wdata[30:0];
    write_strobe  <= s_axil_wstrb;
    read_address  <= s_axil_araddr[11:2];
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // Ready is raised for one cycle once both registered valids are high. In
  // the next cycle the port registers hold what was presented with ready,
  // and the valids are checked again there, because a master that is reset
  // ahead of this register file drops valid without a handshake.
  logic write_taken;
  logic write_refused;

  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      write_ready        <= 1'b0;
      write_ready_before <= 1'b0;
    end else begin
      write_ready        <= write_address_valid & write_data_valid & ~write_ready & ~write_ready_before
                          & ~s_axil_bvalid;
      write_ready_before <= write_ready;
    end
  end

  assign write_taken = write_ready_before & write_address_valid & write_data_valid;

  // bready closes the response in the cycle it is seen, so it enters the
  // valid flop through one gate. A registered copy would arrive a cycle late
  // and answer the write twice.
  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else if (write_taken) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= write_refused ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  logic [30:0] byte_mask;
  logic        global_write;
  logic [5:0]  global_word;
  logic        descriptor_write;
  logic [2:0]  write_field;
  logic        field_writable;
  logic        valid_written;

  assign byte_mask        = {{7{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign global_write     = write_taken & (write_address[11:8] == 4'd0);
  assign global_word      = write_address[7:2];
  assign descriptor_write = write_taken & (write_address[11:10] == 2'd0) & (write_address[9:8] != 2'd0);
  assign write_field      = write_address[4:2];
  assign field_writable   = write_field <= DESC_DMRS;
  assign valid_written    = (write_field == DESC_CTRL) & write_strobe[0];

  // --------------------------------------------------------------------------
  // Descriptor rules
  // --------------------------------------------------------------------------
  logic [23:0] descriptor_hit;
  logic [23:0] descriptor_idle;
  logic [23:0] fields_enable;
  logic [23:0] activate_request;
  logic [23:0] cancel_request;
  logic [23:0] refused;
  logic        activation_blocked;

  assign activation_blocked = valid_written & write_data[0] & core_reset;

  // A cancel is answered from the Active level just before the edge that
  // takes the write. The core takes back a block that completes at that edge,
  // so the answer holds.
  always_comb begin
    for (int n = 0; n < 24; n++) begin
      descriptor_hit[n]   = descriptor_write & (write_address[9:5] == 5'(n + 8));
      descriptor_idle[n]  = alloc_region_free[n] & ~alloc_active[n] & ~alloc_waiting[n];
      cancel_request[n]   = descriptor_hit[n] & valid_written & ~write_data[0] & alloc_active[n];
      fields_enable[n]    = descriptor_hit[n] & field_writable & descriptor_idle[n] & ~activation_blocked;
      activate_request[n] = fields_enable[n] & valid_written & write_data[0];
      refused[n]          = descriptor_hit[n] & field_writable & ~cancel_request[n] & ~fields_enable[n];
    end
  end

  assign write_refused = |refused;

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------
  // Each strobe lasts one axil_clk cycle. The next write is taken three
  // cycles after the strobe at the earliest, when the core has acted on it
  // and its level is visible here.
  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      activate_strobe   <= '0;
      cancel_strobe     <= '0;
      drop_clear_strobe <= 1'b0;
      done_clear_strobe <= '0;
    end else begin
      activate_strobe   <= activate_request;
      cancel_strobe     <= cancel_request;
      drop_clear_strobe <= global_write & (global_word == DROP_COUNT_WORD);
      done_clear_strobe <= (global_write & (global_word == DONE_WORD)) ? write_data[23:0] & byte_mask[23:0] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic [4:0]  control_value;
  logic [11:0] loop_value;

  assign control_value = {early_stop, iter_limit};
  assign loop_value    = {avg_shift, ki_shift, kp_shift};

  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      {early_stop, iter_limit}        <= CONTROL_RESET;
      {avg_shift, ki_shift, kp_shift} <= LOOP_RESET;
      absent_min                      <= ABSENT_MIN_RESET;
    end else begin
      if (global_write && global_word == CONTROL_WORD) begin
        {early_stop, iter_limit}        <= (write_data[4:0] & byte_mask[4:0]) | (control_value & ~byte_mask[4:0]);
      end
      if (global_write && global_word == LOOP_CONTROL_WORD) begin
        {avg_shift, ki_shift, kp_shift} <= (write_data[11:0] & byte_mask[11:0]) | (loop_value & ~byte_mask[11:0]);
      end
      if (global_write && global_word == ABSENT_MIN_WORD) begin
        absent_min                      <= (write_data[15:0] & byte_mask[15:0]) | (absent_min & ~byte_mask[15:0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor storage
  // --------------------------------------------------------------------------
  // A write merges each word byte by byte with its fields as stored. VALID
  // has no flop of its own and reads back alloc_active.
  logic [23:0][15:1] control_stored;
  logic [23:0][26:0] block_stored;
  logic [23:0][17:0] length_stored;

  always_comb begin
    for (int n = 0; n < 24; n++) begin
      control_stored[n] = {desc_rv[n], desc_input_shift[n], desc_tone[n], desc_carrier[n], desc_scs[n]};
      block_stored[n]   = {desc_f2[n], desc_f1[n], desc_k[n]};
      length_stored[n]  = {desc_repetitions[n], desc_slot_repeat[n], desc_slots[n]};
    end
  end

  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      desc_scs         <= '0;
      desc_carrier     <= '0;
      desc_tone        <= '0;
      desc_input_shift <= '0;
      desc_rv          <= '0;
      desc_k           <= '0;
      desc_f1          <= '0;
      desc_f2          <= '0;
      desc_slots       <= '0;
      desc_slot_repeat <= '0;
      desc_repetitions <= '0;
      desc_c_init      <= '0;
      desc_cover       <= '0;
    end else begin
      for (int n = 0; n < 24; n++) begin
        if (fields_enable[n] && write_field == DESC_CTRL) begin
          {desc_rv[n], desc_input_shift[n], desc_tone[n], desc_carrier[n], desc_scs[n]} <=
            (write_data[15:1] & byte_mask[15:1]) | (control_stored[n] & ~byte_mask[15:1]);
        end
        if (fields_enable[n] && write_field == DESC_BLOCK) begin
          {desc_f2[n], desc_f1[n], desc_k[n]} <=
            (write_data[26:0] & byte_mask[26:0]) | (block_stored[n] & ~byte_mask[26:0]);
        end
        if (fields_enable[n] && write_field == DESC_LENGTH) begin
          {desc_repetitions[n], desc_slot_repeat[n], desc_slots[n]} <=
            (write_data[17:0] & byte_mask[17:0]) | (length_stored[n] & ~byte_mask[17:0]);
        end
        if (fields_enable[n] && write_field == DESC_SCRAMB) begin
          desc_c_init[n] <= (write_data[30:0] & byte_mask[30:0]) | (desc_c_init[n] & ~byte_mask[30:0]);
        end
        if (fields_enable[n] && write_field == DESC_DMRS) begin
          desc_cover[n]  <= (write_data[15:0] & byte_mask[15:0]) | (desc_cover[n] & ~byte_mask[15:0]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic read_taken;

  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      read_ready        <= 1'b0;
      read_ready_before <= 1'b0;
    end else begin
      read_ready        <= read_address_valid & ~read_ready & ~read_ready_before & ~s_axil_rvalid;
      read_ready_before <= read_ready;
    end
  end

  assign read_taken = read_ready_before & read_address_valid;

  // rready enters through one gate for the same reason as bready
  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_taken) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = OKAY;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // The status levels come from clk flops, so this mux sits on 8 ns paths.
  // The view is indexed by address bits [9:5] directly, with entries 0 to 7
  // left at zero and entry 8 + n holding descriptor n.
  typedef struct packed {
    logic [15:0] stale;
    logic [15:0] slots_received;
    logic [15:0] frequency;
    logic        active;
    logic        waiting;
    logic        region_free;
    logic [9:0]  correlation;
    logic [15:0] dmrs_cover;
    logic [30:0] c_init;
    logic [17:0] length;
    logic [26:0] block;
    logic [15:1] control;
  } descriptor_view_t;

  descriptor_view_t [31:0] descriptor_view;
  descriptor_view_t        selected;
  logic                    global_read;
  logic                    descriptor_read;
  logic [5:0]              read_word;
  logic [2:0]              read_field;
  logic [31:0]             read_value;

  always_comb begin
    descriptor_view = '0;
    for (int n = 0; n < 24; n++) begin
      descriptor_view[n + 8] = '{stale:          desc_stale[n],
                                 slots_received: desc_slots_received[n],
                                 frequency:      desc_frequency[n],
                                 active:         alloc_active[n],
                                 waiting:        alloc_waiting[n],
                                 region_free:    alloc_region_free[n],
                                 correlation:    desc_correlation[n],
                                 dmrs_cover:     desc_cover[n],
                                 c_init:         desc_c_init[n],
                                 length:         length_stored[n],
                                 block:          block_stored[n],
                                 control:        control_stored[n]};
    end
  end

  assign selected        = descriptor_view[read_address[9:5]];
  assign global_read     = read_address[11:8] == 4'd0;
  assign descriptor_read = (read_address[11:10] == 2'd0) & (read_address[9:8] != 2'd0);
  assign read_word       = read_address[7:2];
  assign read_field      = read_address[4:2];

  always_comb begin
    read_value = '0;
    if (global_read) begin
      case (read_word)
        ID_WORD:           read_value = ID_VALUE;
        CONTROL_WORD:      read_value = {27'd0, control_value};
        LOOP_CONTROL_WORD: read_value = {20'd0, loop_value};
        ABSENT_MIN_WORD:   read_value = {16'd0, absent_min};
        STATUS_WORD:       read_value = {25'd0, queued_count, decoder_busy, core_reset};
        DROP_COUNT_WORD:   read_value = {16'd0, drop_count};
        BLOCK_COUNT_WORD:  read_value = {16'd0, block_count};
        REGION_FREE_WORD:  read_value = {8'd0, alloc_region_free};
        DONE_WORD:         read_value = {8'd0, done};
        default:           read_value = '0;
      endcase
    end else if (descriptor_read) begin
      case (read_field)
        DESC_CTRL:   read_value = {16'd0, selected.control, selected.active};
        DESC_BLOCK:  read_value = {5'd0, selected.block};
        DESC_LENGTH: read_value = {14'd0, selected.length};
        DESC_SCRAMB: read_value = {1'b0, selected.c_init};
        DESC_DMRS:   read_value = {16'd0, selected.dmrs_cover};
        DESC_STATUS: read_value = {selected.frequency, 3'd0, selected.active, selected.waiting,
                                   selected.region_free, selected.correlation};
        DESC_COUNT:  read_value = {selected.stale, selected.slots_received};
        default:     read_value = '0;
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      s_axil_rdata <= '0;
    end else if (read_taken) begin
      s_axil_rdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A write whose address and data valids part at ready is left half taken
  // on the bus and is never answered.
  assert property (@(posedge axil_clk) disable iff (axil_reset_n !== 1'b1)
                   s_axil_awready |-> s_axil_awvalid == s_axil_wvalid);

  // The root gate counts on every strobe being high together with bvalid
  assert property (@(posedge axil_clk) disable iff (axil_reset_n !== 1'b1)
                   {activate_strobe, cancel_strobe, drop_clear_strobe, done_clear_strobe} != '0 |-> s_axil_bvalid);

  // Core status is read straight from the core, which must hold its reset
  // values while in reset. core_reset shows the core reset as it stood at
  // the previous edge, so the levels of that edge are checked, and not in
  // the first cycle after the register reset, when the sampler may still
  // hold its own reset value.
  assert property (@(posedge axil_clk) disable iff (axil_reset_n !== 1'b1)
                   core_reset && $past(axil_reset_n)
                   |-> $past(alloc_active) == '0 && $past(alloc_waiting) == '0 && $past(alloc_region_free) == '1
                       && $past(drop_count) == '0 && $past(block_count) == '0 && $past(done) == '0
                       && !$past(decoder_busy) && $past(queued_count) == '0
                       && $past(desc_correlation) == '0 && $past(desc_frequency) == '0
                       && $past(desc_slots_received) == '0 && $past(desc_stale) == '0);

endmodule
