// ============================================================================
// turbo_decoder_pair.sv : release 1.0 turbo decoder beside the working tree's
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

  turbo_decoder_release10 #(
    .SISO_COUNT (P)
  ) u_reference (
    .*,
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
  ) u_current (.*);

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  // Four per SISO after the decoder's own, in the order of the SISO pair
  localparam int RESULT_BITS = 0;
  localparam int QUEUE_ENTRY = 1;
  localparam int QUEUE_WORD  = 2;
  localparam int SISO_FIRST  = 3;
  localparam int STORES      = SISO_FIRST + 4 * P;

  string store_name [STORES];

  initial begin
    store_name[RESULT_BITS] = "result_bits";
    store_name[QUEUE_ENTRY] = "queue_entry";
    store_name[QUEUE_WORD]  = "u_load.queue_word";
    for (int siso = 0; siso < P; siso++) begin
      store_name[SISO_FIRST + 4 * siso]     = $sformatf("g_siso[%0d].u_siso.input_lifo", siso);
      store_name[SISO_FIRST + 4 * siso + 1] = $sformatf("g_siso[%0d].u_siso.alpha_lifo", siso);
      store_name[SISO_FIRST + 4 * siso + 2] = $sformatf("g_siso[%0d].u_siso.beta_store", siso);
      store_name[SISO_FIRST + 4 * siso + 3] = $sformatf("g_siso[%0d].u_siso.alpha_store", siso);
    end
  end

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. A write needs
  // the root gate of release 1.0 open as well.
  logic gate_open;

  assign gate_open = u_reference.unit_enable;

  always @(posedge clk) begin
    cycles++;

    if (gate_open && u_reference.decision_update) written[RESULT_BITS]++;
    if (gate_open && u_reference.block_push) written[QUEUE_ENTRY]++;
    if (gate_open && (u_reference.u_load.queue_pop_one || u_reference.u_load.load_data_valid)) begin
      written[QUEUE_WORD]++;
    end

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
    for (int entry = 0; entry < 2; entry++) begin
      compare_store(QUEUE_WORD, entry, -1, u_reference.u_load.queue_word[entry],
                    u_current.u_load.queue_word[entry]);
    end
  end

  for (genvar siso = 0; siso < P; siso++) begin : g_siso
    localparam int FIRST = SISO_FIRST + 4 * siso;

    always @(posedge clk) begin
      if (gate_open && u_reference.g_siso[siso].u_siso.forward_active) written[FIRST]++;
      if (gate_open && u_reference.g_siso[siso].u_siso.forward_valid) written[FIRST + 1]++;
      if (gate_open && u_reference.g_siso[siso].u_siso.branch_valid
          && u_reference.g_siso[siso].u_siso.branch_last) begin
        written[FIRST + 2]++;
      end
      if (gate_open && u_reference.g_siso[siso].u_siso.forward_done) written[FIRST + 3]++;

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
    end
  end

  // After every compare of the cycle
  always @(negedge clk) begin
    close_cycle();
  end

endmodule
