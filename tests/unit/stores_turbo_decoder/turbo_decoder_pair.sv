// ============================================================================
// turbo_decoder_pair.sv : release 1.1 turbo decoder beside the working tree's
// ============================================================================
module turbo_decoder_pair #(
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

  localparam int P           = SISO_COUNT;
  localparam int WINDOWS_MAX = (448 / P + 31) / 32;

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic            reference_load_request;
  logic [11:0]     reference_load_address;
  logic            reference_region_freed;
  logic [4:0]      reference_region_freed_allocation;
  logic            reference_result_valid;
  logic [4:0]      reference_result_allocation;
  logic            reference_result_crc_ok;
  logic            reference_result_absent;
  logic [3:0]      reference_result_iterations;
  logic [8:0]      reference_result_k;
  logic [447:0]    reference_result_bits;
  logic            reference_busy;
  logic [4:0]      reference_queued_count;
  logic [3:0]      reference_bank_read_enable;
  logic [3:0][7:0] reference_bank_read_address;
  logic [3:0]      reference_bank_write_enable;
  logic [3:0][7:0] reference_bank_write_address;
  logic [3:0][31:0] reference_bank_write_data;
  logic [3:0][31:0] reference_bank_write_mask;

  // Both get the same scan_en
  turbo_decoder_release11 #(
    .SISO_COUNT (P)
  ) u_reference (
    .*,
    .scan_en                 (scan_en),
    .load_request            (reference_load_request),
    .load_address            (reference_load_address),
    .region_freed            (reference_region_freed),
    .region_freed_allocation (reference_region_freed_allocation),
    .result_valid            (reference_result_valid),
    .result_allocation       (reference_result_allocation),
    .result_crc_ok           (reference_result_crc_ok),
    .result_absent           (reference_result_absent),
    .result_iterations       (reference_result_iterations),
    .result_k                (reference_result_k),
    .result_bits             (reference_result_bits),
    .busy                    (reference_busy),
    .queued_count            (reference_queued_count),
    .bank_read_enable        (reference_bank_read_enable),
    .bank_read_address       (reference_bank_read_address),
    .bank_write_enable       (reference_bank_write_enable),
    .bank_write_address      (reference_bank_write_address),
    .bank_write_data         (reference_bank_write_data),
    .bank_write_mask         (reference_bank_write_mask)
  );

  turbo_decoder #(
    .SISO_COUNT (P)
  ) u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  // The decoder's, the load's and the crossbar's, then five per SISO in the
  // order of the SISO pair. A store named after a gate holds every register
  // behind that gate (one gate per entry where it is indexed):
  //   queue_gate                 queue_read, queue_write, queued_count
  //   parameter_gate             decode_length to decode_early_stop, decode_limit, quarter_base
  //   result_gate                result_allocation, result_crc_ok, result_absent,
  //                              result_iterations, result_k
  //   g_siso[].g_capture         capture_position, capture_gap, [SISO][slot]
  //   u_load.start_gate          allocation_q, write_buffer, absent_threshold, region_base
  //   u_load.parameter_gate      block_length, quarter, factor_one, factor_two
  //   u_load.setup_gate          setup_value, setup_bank
  //   u_load.read_gate           read_stream, read_word, read_first_index, reads_issued
  //   u_load.pass_gate           second_pass, work_fields, write_index, writes_finished
  //   u_load.work_gate           work_systematic, work_parity
  //   u_load.field_gate          write_position, write_data, write_mask
  //   u_load.g_start_point       start_position, start_gap, [SISO]
  //   u_crossbar.g_bank.write_gate     bank_write_address, bank_write_data, bank_write_mask, [bank]
  //   u_crossbar.g_bank.decision_gate  decision_row, decision_bit, [bank]
  //   u_siso.start_gate          backward_end, last_window, last_window_top, beta_captured
  localparam int RESULT_BITS         = 0;
  localparam int QUEUE_ENTRY         = 1;
  localparam int QUEUE_GATE          = 2;
  localparam int PARAMETER_GATE      = 3;
  localparam int CRC_BYTE            = 4;
  localparam int RESULT_GATE         = 5;
  localparam int CAPTURE             = 6;
  localparam int LOAD_START_GATE     = 7;
  localparam int LOAD_PARAMETER_GATE = 8;
  localparam int LOAD_SETUP_GATE     = 9;
  localparam int LOAD_FIRST_GAP      = 10;
  localparam int LOAD_INCREMENT      = 11;
  localparam int LOAD_ADDRESS        = 12;
  localparam int LOAD_READ_GATE      = 13;
  localparam int LOAD_QUEUE_WORD     = 14;
  localparam int LOAD_PASS_GATE      = 15;
  localparam int LOAD_WORK_GATE      = 16;
  localparam int LOAD_FIELD_GATE     = 17;
  localparam int LOAD_MAGNITUDE_SUM  = 18;
  localparam int LOAD_START_POINT    = 19;
  localparam int BANK_READ_ADDRESS   = 20;
  localparam int BANK_WRITE_GATE     = 21;
  localparam int BANK_DECISION_GATE  = 22;
  localparam int SISO_FIRST          = 23;
  localparam int SISO_STORES         = 5;
  localparam int STORES              = SISO_FIRST + SISO_STORES * P;

  string store_name [STORES];

  initial begin
    store_name[RESULT_BITS]         = "result_bits";
    store_name[QUEUE_ENTRY]         = "queue_entry";
    store_name[QUEUE_GATE]          = "queue_gate";
    store_name[PARAMETER_GATE]      = "parameter_gate";
    store_name[CRC_BYTE]            = "crc_byte";
    store_name[RESULT_GATE]         = "result_gate";
    store_name[CAPTURE]             = "g_siso[].g_capture";
    store_name[LOAD_START_GATE]     = "u_load.start_gate";
    store_name[LOAD_PARAMETER_GATE] = "u_load.parameter_gate";
    store_name[LOAD_SETUP_GATE]     = "u_load.setup_gate";
    store_name[LOAD_FIRST_GAP]      = "u_load.first_gap";
    store_name[LOAD_INCREMENT]      = "u_load.increment";
    store_name[LOAD_ADDRESS]        = "u_load.load_address";
    store_name[LOAD_READ_GATE]      = "u_load.read_gate";
    store_name[LOAD_QUEUE_WORD]     = "u_load.queue_word";
    store_name[LOAD_PASS_GATE]      = "u_load.pass_gate";
    store_name[LOAD_WORK_GATE]      = "u_load.work_gate";
    store_name[LOAD_FIELD_GATE]     = "u_load.field_gate";
    store_name[LOAD_MAGNITUDE_SUM]  = "u_load.magnitude_sum";
    store_name[LOAD_START_POINT]    = "u_load.g_start_point";
    store_name[BANK_READ_ADDRESS]   = "u_crossbar.bank_read_address";
    store_name[BANK_WRITE_GATE]     = "u_crossbar.g_bank.write_gate";
    store_name[BANK_DECISION_GATE]  = "u_crossbar.g_bank.decision_gate";
    for (int siso = 0; siso < P; siso++) begin
      store_name[SISO_FIRST + SISO_STORES * siso]     = $sformatf("g_siso[%0d].u_siso.input_lifo", siso);
      store_name[SISO_FIRST + SISO_STORES * siso + 1] = $sformatf("g_siso[%0d].u_siso.alpha_lifo", siso);
      store_name[SISO_FIRST + SISO_STORES * siso + 2] = $sformatf("g_siso[%0d].u_siso.beta_store", siso);
      store_name[SISO_FIRST + SISO_STORES * siso + 3] = $sformatf("g_siso[%0d].u_siso.alpha_store", siso);
      store_name[SISO_FIRST + SISO_STORES * siso + 4] = $sformatf("g_siso[%0d].u_siso.start_gate", siso);
    end
  end

  `include "store_compare.svh"

  // Values and enables are taken just before the edge. A store counts as
  // written at each edge that its release 1.1 gate passes, which needs the
  // root gate open as well.
  logic gate_open;

  assign gate_open = u_reference.unit_enable;

  always @(posedge clk) begin
    cycles++;

    if (gate_open) begin
      if (u_reference.decisions_clear || |u_reference.decision_set) written[RESULT_BITS]++;
      if (u_reference.block_push) written[QUEUE_ENTRY]++;
      if (u_reference.queue_update) written[QUEUE_GATE]++;
      if (u_reference.decode_start) written[PARAMETER_GATE]++;
      if (u_reference.crc_feed) written[CRC_BYTE]++;
      if (u_reference.block_finish) written[RESULT_GATE]++;
      if (u_reference.u_load.start) written[LOAD_START_GATE]++;
      if (u_reference.u_load.parameters_pending) written[LOAD_PARAMETER_GATE]++;
      if (u_reference.u_load.setup_update) written[LOAD_SETUP_GATE]++;
      if (u_reference.u_load.first_gap_load) written[LOAD_FIRST_GAP]++;
      if (u_reference.u_load.increment_load) written[LOAD_INCREMENT]++;
      if (u_reference.u_load.issue) written[LOAD_ADDRESS]++;
      if (u_reference.u_load.read_update) written[LOAD_READ_GATE]++;
      if (u_reference.u_load.head_write || u_reference.u_load.tail_write) written[LOAD_QUEUE_WORD]++;
      if (u_reference.u_load.pass_update) written[LOAD_PASS_GATE]++;
      if (u_reference.u_load.work_update) written[LOAD_WORK_GATE]++;
      if (u_reference.u_load.take_field) written[LOAD_FIELD_GATE]++;
      if (u_reference.u_load.sum_update) written[LOAD_MAGNITUDE_SUM]++;
    end

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("load_request", reference_load_request, load_request);
    compare_port("load_address", reference_load_address, load_address);
    compare_port("region_freed", reference_region_freed, region_freed);
    compare_port("region_freed_allocation", reference_region_freed_allocation, region_freed_allocation);
    compare_port("result_valid", reference_result_valid, result_valid);
    compare_port("result_allocation", reference_result_allocation, result_allocation);
    compare_port("result_crc_ok", reference_result_crc_ok, result_crc_ok);
    compare_port("result_absent", reference_result_absent, result_absent);
    compare_port("result_iterations", reference_result_iterations, result_iterations);
    compare_port("result_k", reference_result_k, result_k);
    compare_port("busy", reference_busy, busy);
    compare_port("queued_count", reference_queued_count, queued_count);
    compare_port("bank_read_enable", reference_bank_read_enable, bank_read_enable);
    compare_port("bank_read_address", reference_bank_read_address, bank_read_address);
    compare_port("bank_write_enable", reference_bank_write_enable, bank_write_enable);
    compare_port("bank_write_address", reference_bank_write_address, bank_write_address);
    compare_port("bank_write_data", reference_bank_write_data, bank_write_data);
    compare_port("bank_write_mask", reference_bank_write_mask, bank_write_mask);

    // result_bits is also the port, compared here byte by byte
    for (int octet = 0; octet < 56; octet++) begin
      compare_store(RESULT_BITS, octet, -1, u_reference.result_bits[8 * octet +: 8],
                    u_current.result_bits[8 * octet +: 8]);
    end
    for (int entry = 0; entry < 24; entry++) begin
      compare_store(QUEUE_ENTRY, entry, -1, u_reference.queue_entry[entry], u_current.queue_entry[entry]);
    end
    compare_store(QUEUE_GATE, 0, -1,
                  {u_reference.queue_read, u_reference.queue_write, u_reference.queued_count},
                  {u_current.queue_read, u_current.queue_write, u_current.queued_count});
    compare_store(PARAMETER_GATE, 0, -1,
                  {u_reference.decode_length, u_reference.decode_quarter, u_reference.decode_segment,
                   u_reference.decode_increment, u_reference.decode_start_position, u_reference.decode_start_gap,
                   u_reference.decode_allocation, u_reference.decode_absent, u_reference.decode_early_stop,
                   u_reference.decode_limit, u_reference.quarter_base},
                  {u_current.decode_length, u_current.decode_quarter, u_current.decode_segment,
                   u_current.decode_increment, u_current.decode_start_position, u_current.decode_start_gap,
                   u_current.decode_allocation, u_current.decode_absent, u_current.decode_early_stop,
                   u_current.decode_limit, u_current.quarter_base});
    compare_store(CRC_BYTE, 0, -1, u_reference.crc_byte, u_current.crc_byte);
    compare_store(RESULT_GATE, 0, -1,
                  {u_reference.result_allocation, u_reference.result_crc_ok, u_reference.result_absent,
                   u_reference.result_iterations, u_reference.result_k},
                  {u_current.result_allocation, u_current.result_crc_ok, u_current.result_absent,
                   u_current.result_iterations, u_current.result_k});

    compare_store(LOAD_START_GATE, 0, -1,
                  {u_reference.u_load.allocation_q, u_reference.u_load.write_buffer,
                   u_reference.u_load.absent_threshold, u_reference.u_load.region_base},
                  {u_current.u_load.allocation_q, u_current.u_load.write_buffer,
                   u_current.u_load.absent_threshold, u_current.u_load.region_base});
    compare_store(LOAD_PARAMETER_GATE, 0, -1,
                  {u_reference.u_load.block_length, u_reference.u_load.quarter,
                   u_reference.u_load.factor_one, u_reference.u_load.factor_two},
                  {u_current.u_load.block_length, u_current.u_load.quarter,
                   u_current.u_load.factor_one, u_current.u_load.factor_two});
    compare_store(LOAD_SETUP_GATE, 0, -1, {u_reference.u_load.setup_value, u_reference.u_load.setup_bank},
                  {u_current.u_load.setup_value, u_current.u_load.setup_bank});
    compare_store(LOAD_FIRST_GAP, 0, -1, u_reference.u_load.first_gap, u_current.u_load.first_gap);
    compare_store(LOAD_INCREMENT, 0, -1, u_reference.u_load.increment, u_current.u_load.increment);
    compare_store(LOAD_ADDRESS, 0, -1, u_reference.u_load.load_address, u_current.u_load.load_address);
    compare_store(LOAD_READ_GATE, 0, -1,
                  {u_reference.u_load.read_stream, u_reference.u_load.read_word,
                   u_reference.u_load.read_first_index, u_reference.u_load.reads_issued},
                  {u_current.u_load.read_stream, u_current.u_load.read_word,
                   u_current.u_load.read_first_index, u_current.u_load.reads_issued});
    for (int entry = 0; entry < 2; entry++) begin
      compare_store(LOAD_QUEUE_WORD, entry, -1, u_reference.u_load.queue_word[entry],
                    u_current.u_load.queue_word[entry]);
    end
    compare_store(LOAD_PASS_GATE, 0, -1,
                  {u_reference.u_load.second_pass, u_reference.u_load.work_fields,
                   u_reference.u_load.write_index, u_reference.u_load.writes_finished},
                  {u_current.u_load.second_pass, u_current.u_load.work_fields,
                   u_current.u_load.write_index, u_current.u_load.writes_finished});
    compare_store(LOAD_WORK_GATE, 0, -1, {u_reference.u_load.work_systematic, u_reference.u_load.work_parity},
                  {u_current.u_load.work_systematic, u_current.u_load.work_parity});
    compare_store(LOAD_FIELD_GATE, 0, -1,
                  {u_reference.u_load.write_position, u_reference.u_load.write_data, u_reference.u_load.write_mask},
                  {u_current.u_load.write_position, u_current.u_load.write_data, u_current.u_load.write_mask});
    compare_store(LOAD_MAGNITUDE_SUM, 0, -1, u_reference.u_load.magnitude_sum, u_current.u_load.magnitude_sum);
    for (int siso = 0; siso < P; siso++) begin
      compare_store(LOAD_START_POINT, siso, -1,
                    {u_reference.u_load.start_position[siso], u_reference.u_load.start_gap[siso]},
                    {u_current.u_load.start_position[siso], u_current.u_load.start_gap[siso]});
    end

    for (int bank = 0; bank < 4; bank++) begin
      compare_store(BANK_READ_ADDRESS, bank, -1, u_reference.u_crossbar.bank_read_address[bank],
                    u_current.u_crossbar.bank_read_address[bank]);
      compare_store(BANK_WRITE_GATE, bank, -1,
                    {u_reference.u_crossbar.bank_write_address[bank], u_reference.u_crossbar.bank_write_data[bank],
                     u_reference.u_crossbar.bank_write_mask[bank]},
                    {u_current.u_crossbar.bank_write_address[bank], u_current.u_crossbar.bank_write_data[bank],
                     u_current.u_crossbar.bank_write_mask[bank]});
      compare_store(BANK_DECISION_GATE, bank, -1,
                    {u_reference.u_crossbar.decision_row[bank], u_reference.u_crossbar.decision_bit[bank]},
                    {u_current.u_crossbar.decision_row[bank], u_current.u_crossbar.decision_bit[bank]});
    end
  end

  // Write counts of the indexed gates, one per bank or SISO
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(posedge clk) begin
      if (gate_open && u_reference.u_crossbar.g_bank[bank].read_address_load) written[BANK_READ_ADDRESS]++;
      if (gate_open && u_reference.u_crossbar.g_bank[bank].write_port_load) written[BANK_WRITE_GATE]++;
      if (gate_open && u_reference.u_crossbar.bank_write_busy[bank]) written[BANK_DECISION_GATE]++;
    end
  end

  for (genvar siso = 0; siso < P; siso++) begin : g_siso
    localparam int FIRST = SISO_FIRST + SISO_STORES * siso;

    always @(posedge clk) begin
      if (gate_open && u_reference.u_load.g_start_point[siso].entry_write) written[LOAD_START_POINT]++;
      if (gate_open && (u_reference.g_siso[siso].g_capture[0].entry_write
                        || u_reference.g_siso[siso].g_capture[1].entry_write)) begin
        written[CAPTURE]++;
      end
      if (gate_open && u_reference.g_siso[siso].u_siso.forward_active) written[FIRST]++;
      if (gate_open && u_reference.g_siso[siso].u_siso.forward_valid) written[FIRST + 1]++;
      if (gate_open && u_reference.g_siso[siso].u_siso.branch_valid
          && u_reference.g_siso[siso].u_siso.branch_last) begin
        written[FIRST + 2]++;
      end
      if (gate_open && u_reference.g_siso[siso].u_siso.forward_done) written[FIRST + 3]++;
      if (gate_open && u_reference.g_siso[siso].u_siso.start) written[FIRST + 4]++;

      for (int slot = 0; slot < 2; slot++) begin
        compare_store(CAPTURE, siso, slot,
                      {u_reference.g_siso[siso].capture_position[slot], u_reference.g_siso[siso].capture_gap[slot]},
                      {u_current.g_siso[siso].capture_position[slot], u_current.g_siso[siso].capture_gap[slot]});
      end
      for (int entry = 0; entry < 32; entry++) begin
        compare_store(FIRST, entry, -1, u_reference.g_siso[siso].u_siso.input_lifo[entry],
                      u_current.g_siso[siso].u_siso.input_lifo[entry]);
        compare_store(FIRST + 1, entry, -1, u_reference.g_siso[siso].u_siso.alpha_lifo[entry],
                      u_current.g_siso[siso].u_siso.alpha_lifo[entry]);
      end
      for (int side = 0; side < 2; side++) begin
        for (int window = 0; window < WINDOWS_MAX; window++) begin
          compare_store(FIRST + 2, side, window, u_reference.g_siso[siso].u_siso.beta_store[side][window],
                        u_current.g_siso[siso].u_siso.beta_store[side][window]);
        end
        compare_store(FIRST + 3, side, -1, u_reference.g_siso[siso].u_siso.alpha_store[side],
                      u_current.g_siso[siso].u_siso.alpha_store[side]);
      end
      compare_store(FIRST + 4, 0, -1,
                    {u_reference.g_siso[siso].u_siso.backward_end, u_reference.g_siso[siso].u_siso.last_window,
                     u_reference.g_siso[siso].u_siso.last_window_top, u_reference.g_siso[siso].u_siso.beta_captured},
                    {u_current.g_siso[siso].u_siso.backward_end, u_current.g_siso[siso].u_siso.last_window,
                     u_current.g_siso[siso].u_siso.last_window_top, u_current.g_siso[siso].u_siso.beta_captured});
    end
  end

  // After every compare of the cycle
  always @(negedge clk) begin
    close_cycle();
  end

endmodule
