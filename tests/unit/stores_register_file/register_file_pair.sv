// ============================================================================
// register_file_pair.sv : release 1.1 register file beside the working tree's
// ============================================================================
module register_file_pair (
  input  logic              axil_clk,
  input  logic              axil_reset_n,
  input  logic              scan_en,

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
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  output logic [3:0]        iter_limit,
  output logic              early_stop,
  output logic [3:0]        kp_shift,
  output logic [3:0]        ki_shift,
  output logic [3:0]        avg_shift,
  output logic [15:0]       absent_min,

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

  output logic [23:0]       activate_strobe,
  output logic [23:0]       cancel_strobe,
  output logic              drop_clear_strobe,
  output logic [23:0]       done_clear_strobe,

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

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic              reference_s_axil_awready;
  logic              reference_s_axil_wready;
  logic [1:0]        reference_s_axil_bresp;
  logic              reference_s_axil_bvalid;
  logic              reference_s_axil_arready;
  logic [31:0]       reference_s_axil_rdata;
  logic [1:0]        reference_s_axil_rresp;
  logic              reference_s_axil_rvalid;
  logic [3:0]        reference_iter_limit;
  logic              reference_early_stop;
  logic [3:0]        reference_kp_shift;
  logic [3:0]        reference_ki_shift;
  logic [3:0]        reference_avg_shift;
  logic [15:0]       reference_absent_min;
  logic [23:0]       reference_desc_scs;
  logic [23:0][1:0]  reference_desc_carrier;
  logic [23:0][5:0]  reference_desc_tone;
  logic [23:0][3:0]  reference_desc_input_shift;
  logic [23:0][1:0]  reference_desc_rv;
  logic [23:0][8:0]  reference_desc_k;
  logic [23:0][8:0]  reference_desc_f1;
  logic [23:0][8:0]  reference_desc_f2;
  logic [23:0][7:0]  reference_desc_slots;
  logic [23:0][1:0]  reference_desc_slot_repeat;
  logic [23:0][7:0]  reference_desc_repetitions;
  logic [23:0][30:0] reference_desc_c_init;
  logic [23:0][15:0] reference_desc_cover;
  logic [23:0]       reference_activate_strobe;
  logic [23:0]       reference_cancel_strobe;
  logic              reference_drop_clear_strobe;
  logic [23:0]       reference_done_clear_strobe;

  // Both get the same scan_en
  register_file_release11 u_reference (
    .*,
    .scan_en           (scan_en),
    .s_axil_awready    (reference_s_axil_awready),
    .s_axil_wready     (reference_s_axil_wready),
    .s_axil_bresp      (reference_s_axil_bresp),
    .s_axil_bvalid     (reference_s_axil_bvalid),
    .s_axil_arready    (reference_s_axil_arready),
    .s_axil_rdata      (reference_s_axil_rdata),
    .s_axil_rresp      (reference_s_axil_rresp),
    .s_axil_rvalid     (reference_s_axil_rvalid),
    .iter_limit        (reference_iter_limit),
    .early_stop        (reference_early_stop),
    .kp_shift          (reference_kp_shift),
    .ki_shift          (reference_ki_shift),
    .avg_shift         (reference_avg_shift),
    .absent_min        (reference_absent_min),
    .desc_scs          (reference_desc_scs),
    .desc_carrier      (reference_desc_carrier),
    .desc_tone         (reference_desc_tone),
    .desc_input_shift  (reference_desc_input_shift),
    .desc_rv           (reference_desc_rv),
    .desc_k            (reference_desc_k),
    .desc_f1           (reference_desc_f1),
    .desc_f2           (reference_desc_f2),
    .desc_slots        (reference_desc_slots),
    .desc_slot_repeat  (reference_desc_slot_repeat),
    .desc_repetitions  (reference_desc_repetitions),
    .desc_c_init       (reference_desc_c_init),
    .desc_cover        (reference_desc_cover),
    .activate_strobe   (reference_activate_strobe),
    .cancel_strobe     (reference_cancel_strobe),
    .drop_clear_strobe (reference_drop_clear_strobe),
    .done_clear_strobe (reference_done_clear_strobe)
  );

  register_file u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int PORT_VALIDS   = 0;
  localparam int PORT_SAMPLERS = 1;
  localparam int HANDSHAKE     = 2;
  localparam int STROBES       = 3;
  localparam int CONTROL       = 4;
  localparam int LOOP_CONTROL  = 5;
  localparam int ABSENT_MIN    = 6;
  localparam int DESC_CONTROL  = 7;
  localparam int DESC_BLOCK    = 8;
  localparam int DESC_LENGTH   = 9;
  localparam int DESC_C_INIT   = 10;
  localparam int DESC_COVER    = 11;
  localparam int STORES        = 12;

  string store_name [STORES] = '{"port_valids", "port_samplers", "handshake", "strobes", "control",
                                 "loop_control", "absent_min", "desc_control", "desc_block",
                                 "desc_length", "desc_c_init", "desc_cover"};

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. Release 1.1
  // loads the port, handshake and strobe registers at every edge that its
  // root gate passes, and the samplers too, so they are compared in every
  // cycle like the other stores.
  logic        gate_open;
  logic [23:0] fields_write;

  assign gate_open    = u_reference.register_enable;
  assign fields_write = u_reference.fields_enable;

  function automatic logic field_written(input logic [2:0] field);
    return |fields_write && u_reference.write_field == field;
  endfunction

  function automatic logic global_written(input logic [5:0] word);
    return u_reference.global_write && u_reference.global_word == word;
  endfunction

  always @(posedge axil_clk) begin
    cycles++;

    if (gate_open) begin
      written[PORT_VALIDS]++;
      written[PORT_SAMPLERS]++;
      written[HANDSHAKE]++;
      written[STROBES]++;
    end
    if (global_written(6'd1)) written[CONTROL]++;
    if (global_written(6'd2)) written[LOOP_CONTROL]++;
    if (global_written(6'd3)) written[ABSENT_MIN]++;
    if (field_written(3'd0)) written[DESC_CONTROL]++;
    if (field_written(3'd1)) written[DESC_BLOCK]++;
    if (field_written(3'd2)) written[DESC_LENGTH]++;
    if (field_written(3'd3)) written[DESC_C_INIT]++;
    if (field_written(3'd4)) written[DESC_COVER]++;

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);

    compare_port("s_axil_awready", reference_s_axil_awready, s_axil_awready);
    compare_port("s_axil_wready", reference_s_axil_wready, s_axil_wready);
    compare_port("s_axil_bresp", reference_s_axil_bresp, s_axil_bresp);
    compare_port("s_axil_bvalid", reference_s_axil_bvalid, s_axil_bvalid);
    compare_port("s_axil_arready", reference_s_axil_arready, s_axil_arready);
    compare_port("s_axil_rdata", reference_s_axil_rdata, s_axil_rdata);
    compare_port("s_axil_rresp", reference_s_axil_rresp, s_axil_rresp);
    compare_port("s_axil_rvalid", reference_s_axil_rvalid, s_axil_rvalid);
    compare_port("iter_limit", reference_iter_limit, iter_limit);
    compare_port("early_stop", reference_early_stop, early_stop);
    compare_port("kp_shift", reference_kp_shift, kp_shift);
    compare_port("ki_shift", reference_ki_shift, ki_shift);
    compare_port("avg_shift", reference_avg_shift, avg_shift);
    compare_port("absent_min", reference_absent_min, absent_min);
    compare_port("desc_scs", reference_desc_scs, desc_scs);
    compare_port("desc_carrier", reference_desc_carrier, desc_carrier);
    compare_port("desc_tone", reference_desc_tone, desc_tone);
    compare_port("desc_input_shift", reference_desc_input_shift, desc_input_shift);
    compare_port("desc_rv", reference_desc_rv, desc_rv);
    compare_port("desc_k", reference_desc_k, desc_k);
    compare_port("desc_f1", reference_desc_f1, desc_f1);
    compare_port("desc_f2", reference_desc_f2, desc_f2);
    compare_port("desc_slots", reference_desc_slots, desc_slots);
    compare_port("desc_slot_repeat", reference_desc_slot_repeat, desc_slot_repeat);
    compare_port("desc_repetitions", reference_desc_repetitions, desc_repetitions);
    compare_port("desc_c_init", reference_desc_c_init, desc_c_init);
    compare_port("desc_cover", reference_desc_cover, desc_cover);
    compare_port("activate_strobe", reference_activate_strobe, activate_strobe);
    compare_port("cancel_strobe", reference_cancel_strobe, cancel_strobe);
    compare_port("drop_clear_strobe", reference_drop_clear_strobe, drop_clear_strobe);
    compare_port("done_clear_strobe", reference_done_clear_strobe, done_clear_strobe);

    compare_store(PORT_VALIDS, 0, -1, u_reference.write_address_valid, u_current.write_address_valid);
    compare_store(PORT_VALIDS, 1, -1, u_reference.write_data_valid, u_current.write_data_valid);
    compare_store(PORT_VALIDS, 2, -1, u_reference.read_address_valid, u_current.read_address_valid);
    compare_store(PORT_SAMPLERS, 0, -1, u_reference.write_address, u_current.write_address);
    compare_store(PORT_SAMPLERS, 1, -1, u_reference.write_data, u_current.write_data);
    compare_store(PORT_SAMPLERS, 2, -1, u_reference.write_strobe, u_current.write_strobe);
    compare_store(PORT_SAMPLERS, 3, -1, u_reference.read_address, u_current.read_address);
    compare_store(HANDSHAKE, 0, -1, u_reference.write_ready, u_current.write_ready);
    compare_store(HANDSHAKE, 1, -1, u_reference.write_ready_before, u_current.write_ready_before);
    compare_store(HANDSHAKE, 2, -1, u_reference.read_ready, u_current.read_ready);
    compare_store(HANDSHAKE, 3, -1, u_reference.read_ready_before, u_current.read_ready_before);
    compare_store(STROBES, 0, -1, u_reference.activate_strobe, u_current.activate_strobe);
    compare_store(STROBES, 1, -1, u_reference.cancel_strobe, u_current.cancel_strobe);
    compare_store(STROBES, 2, -1, u_reference.drop_clear_strobe, u_current.drop_clear_strobe);
    compare_store(STROBES, 3, -1, u_reference.done_clear_strobe, u_current.done_clear_strobe);
    compare_store(CONTROL, 0, -1, {u_reference.early_stop, u_reference.iter_limit},
                  {u_current.early_stop, u_current.iter_limit});
    compare_store(LOOP_CONTROL, 0, -1, {u_reference.avg_shift, u_reference.ki_shift, u_reference.kp_shift},
                  {u_current.avg_shift, u_current.ki_shift, u_current.kp_shift});
    compare_store(ABSENT_MIN, 0, -1, u_reference.absent_min, u_current.absent_min);
    for (int entry = 0; entry < 24; entry++) begin
      compare_store(DESC_CONTROL, entry, -1,
                    {u_reference.desc_rv[entry], u_reference.desc_input_shift[entry], u_reference.desc_tone[entry],
                     u_reference.desc_carrier[entry], u_reference.desc_scs[entry]},
                    {u_current.desc_rv[entry], u_current.desc_input_shift[entry], u_current.desc_tone[entry],
                     u_current.desc_carrier[entry], u_current.desc_scs[entry]});
      compare_store(DESC_BLOCK, entry, -1,
                    {u_reference.desc_f2[entry], u_reference.desc_f1[entry], u_reference.desc_k[entry]},
                    {u_current.desc_f2[entry], u_current.desc_f1[entry], u_current.desc_k[entry]});
      compare_store(DESC_LENGTH, entry, -1,
                    {u_reference.desc_repetitions[entry], u_reference.desc_slot_repeat[entry],
                     u_reference.desc_slots[entry]},
                    {u_current.desc_repetitions[entry], u_current.desc_slot_repeat[entry],
                     u_current.desc_slots[entry]});
      compare_store(DESC_C_INIT, entry, -1, u_reference.desc_c_init[entry], u_current.desc_c_init[entry]);
      compare_store(DESC_COVER, entry, -1, u_reference.desc_cover[entry], u_current.desc_cover[entry]);
    end

    close_cycle();
  end

endmodule
