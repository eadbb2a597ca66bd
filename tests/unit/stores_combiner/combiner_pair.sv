// ============================================================================
// combiner_pair.sv : release 1.1 combiner beside the working tree's
// ============================================================================
module combiner_pair (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [23:0]            desc_scs,
  input  logic [23:0][3:0]       desc_input_shift,
  input  logic [23:0][1:0]       desc_rv,
  input  logic [23:0][8:0]       desc_k,
  input  logic [23:0][7:0]       desc_slots,
  input  logic [23:0][1:0]       desc_slot_repeat,
  input  logic [23:0][7:0]       desc_repetitions,
  input  logic [23:0]            alloc_active,
  input  logic [23:0]            activate_pulse,
  input  logic [23:0]            cancel_request,

  input  logic                   job_start,
  input  logic [4:0]             job_allocation,
  input  logic [2:0]             job_symbol,
  input  logic                   job_absent,
  input  logic [63:0]            slot_read_data,

  input  logic                   estimate_valid,
  input  logic [4:0]             estimate_allocation,
  input  logic [3:0][1:0][15:0]  estimate_average,
  input  logic [4:0]             estimate_slot,
  input  logic [5:0]             estimate_scrambling,
  input  logic                   loop_update_valid,
  input  logic [4:0]             loop_update_allocation,
  input  logic [15:0]            loop_base_theta,
  input  logic [15:0]            loop_next_frequency,

  output logic [23:0]            region_ready,
  output logic [23:0]            combiner_busy,
  output logic [23:0][15:0]      desc_stale,

  output logic [6:0]             bank_enable,
  output logic [6:0]             bank_write,
  output logic [6:0][8:0]        bank_address,
  output logic [63:0]            bank_write_data,
  input  logic [6:0][63:0]       bank_read_data,

  output logic                   block_push,
  output logic [4:0]             block_allocation,
  input  logic                   load_request,
  input  logic [11:0]            load_address,
  output logic                   load_grant,
  output logic                   load_data_valid,
  output logic [63:0]            load_data
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic [23:0]       reference_region_ready;
  logic [23:0]       reference_combiner_busy;
  logic [23:0][15:0] reference_desc_stale;
  logic [6:0]        reference_bank_enable;
  logic [6:0]        reference_bank_write;
  logic [6:0][8:0]   reference_bank_address;
  logic [63:0]       reference_bank_write_data;
  logic              reference_block_push;
  logic [4:0]        reference_block_allocation;
  logic              reference_load_grant;
  logic              reference_load_data_valid;
  logic [63:0]       reference_load_data;

  // Both get the same scan_en
  combiner_release11 u_reference (
    .*,
    .scan_en          (scan_en),
    .region_ready     (reference_region_ready),
    .combiner_busy    (reference_combiner_busy),
    .desc_stale       (reference_desc_stale),
    .bank_enable      (reference_bank_enable),
    .bank_write       (reference_bank_write),
    .bank_address     (reference_bank_address),
    .bank_write_data  (reference_bank_write_data),
    .block_push       (reference_block_push),
    .block_allocation (reference_block_allocation),
    .load_grant       (reference_load_grant),
    .load_data_valid  (reference_load_data_valid),
    .load_data        (reference_load_data)
  );

  combiner u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int PARAM_AVERAGE    = 0;
  localparam int PARAM_SLOT       = 1;
  localparam int PARAM_SCRAMBLING = 2;
  localparam int PARAM_THETA      = 3;
  localparam int PARAM_FREQUENCY  = 4;
  localparam int TRACK            = 5;
  localparam int DESC_STALE       = 6;
  localparam int JOB_GATE         = 7;
  localparam int PHASE_AT         = 8;
  localparam int SCRAMBLING_AT    = 9;
  localparam int SYMBOL_ODD_AT    = 10;
  localparam int SHIFT_AT         = 11;
  localparam int STALE_AT         = 12;
  localparam int COMPLETE_AT      = 13;
  localparam int ADDRESS_AT       = 14;
  localparam int FIELD_AT         = 15;
  localparam int STORES           = 16;

  // job_gate holds every register behind that gate, c1_average to
  // c1_repetition_last. The stage stores are indexed by cycle, entry k
  // behind the gate of stage k.
  string store_name [STORES] = '{"param_average", "param_slot", "param_scrambling", "param_theta",
                                 "param_frequency", "track", "desc_stale", "job_gate", "phase_at",
                                 "scrambling_at", "symbol_odd_at", "shift_at", "stale_at", "complete_at",
                                 "address_at", "field_at"};

  `include "store_compare.svh"

  // Values and enables are taken just before the edge. A store counts as
  // written at each edge that its release 1.1 gate passes, which needs the
  // root gate open as well. Stage k of a carried store loads with at[k - 1].
  logic        gate_open;
  logic [13:1] at;

  assign gate_open = u_reference.has_work;
  assign at        = u_reference.at;

  always @(posedge clk) begin
    cycles++;

    if (gate_open && |u_reference.estimate_write) begin
      written[PARAM_AVERAGE]++;
      written[PARAM_SLOT]++;
      written[PARAM_SCRAMBLING]++;
    end
    if (gate_open && |u_reference.loop_write) begin
      written[PARAM_THETA]++;
      written[PARAM_FREQUENCY]++;
    end
    if (gate_open && |u_reference.track_update) written[TRACK]++;
    if (gate_open && |u_reference.stale_update) written[DESC_STALE]++;
    if (gate_open && job_start) written[JOB_GATE]++;
    if (gate_open && |at[5:1]) written[PHASE_AT]++;
    if (gate_open && |at[9:1]) begin
      written[SCRAMBLING_AT]++;
      written[SYMBOL_ODD_AT]++;
    end
    if (gate_open && |at[11:1]) written[SHIFT_AT]++;
    if (gate_open && |at[11:2]) written[STALE_AT]++;
    if (gate_open && |at[12:3]) written[COMPLETE_AT]++;
    if (gate_open && |at[12:4]) begin
      written[ADDRESS_AT]++;
      written[FIELD_AT]++;
    end

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("region_ready", reference_region_ready, region_ready);
    compare_port("combiner_busy", reference_combiner_busy, combiner_busy);
    compare_port("desc_stale", reference_desc_stale, desc_stale);
    compare_port("bank_enable", reference_bank_enable, bank_enable);
    compare_port("bank_write", reference_bank_write, bank_write);
    compare_port("bank_address", reference_bank_address, bank_address);
    compare_port("bank_write_data", reference_bank_write_data, bank_write_data);
    compare_port("block_push", reference_block_push, block_push);
    compare_port("block_allocation", reference_block_allocation, block_allocation);
    compare_port("load_grant", reference_load_grant, load_grant);
    compare_port("load_data_valid", reference_load_data_valid, load_data_valid);
    compare_port("load_data", reference_load_data, load_data);

    for (int entry = 0; entry < 24; entry++) begin
      compare_store(PARAM_AVERAGE, entry, -1, u_reference.param_average[entry], u_current.param_average[entry]);
      compare_store(PARAM_SLOT, entry, -1, u_reference.param_slot[entry], u_current.param_slot[entry]);
      compare_store(PARAM_SCRAMBLING, entry, -1, u_reference.param_scrambling[entry],
                    u_current.param_scrambling[entry]);
      compare_store(PARAM_THETA, entry, -1, u_reference.param_theta[entry], u_current.param_theta[entry]);
      compare_store(PARAM_FREQUENCY, entry, -1, u_reference.param_frequency[entry],
                    u_current.param_frequency[entry]);
      compare_store(TRACK, entry, -1, u_reference.track[entry], u_current.track[entry]);
      compare_store(DESC_STALE, entry, -1, u_reference.desc_stale[entry], u_current.desc_stale[entry]);
    end

    compare_store(JOB_GATE, 0, -1,
                  {u_reference.c1_average, u_reference.c1_slot, u_reference.c1_scrambling, u_reference.c1_theta,
                   u_reference.c1_frequency, u_reference.c1_shift, u_reference.c1_scs, u_reference.c1_absent,
                   u_reference.c1_track, u_reference.c1_row_last, u_reference.c1_null_count,
                   u_reference.c1_copy_last, u_reference.c1_codeword_last, u_reference.c1_repetition_last},
                  {u_current.c1_average, u_current.c1_slot, u_current.c1_scrambling, u_current.c1_theta,
                   u_current.c1_frequency, u_current.c1_shift, u_current.c1_scs, u_current.c1_absent,
                   u_current.c1_track, u_current.c1_row_last, u_current.c1_null_count,
                   u_current.c1_copy_last, u_current.c1_codeword_last, u_current.c1_repetition_last});
    for (int k = 2; k <= 6; k++) begin
      compare_store(PHASE_AT, k, -1, u_reference.phase_at[k], u_current.phase_at[k]);
    end
    for (int k = 2; k <= 10; k++) begin
      compare_store(SCRAMBLING_AT, k, -1, u_reference.scrambling_at[k], u_current.scrambling_at[k]);
      compare_store(SYMBOL_ODD_AT, k, -1, u_reference.symbol_odd_at[k], u_current.symbol_odd_at[k]);
    end
    for (int k = 2; k <= 12; k++) begin
      compare_store(SHIFT_AT, k, -1, u_reference.shift_at[k], u_current.shift_at[k]);
    end
    for (int k = 3; k <= 12; k++) begin
      compare_store(STALE_AT, k, -1, u_reference.stale_at[k], u_current.stale_at[k]);
    end
    for (int k = 4; k <= 13; k++) begin
      compare_store(COMPLETE_AT, k, -1, u_reference.complete_at[k], u_current.complete_at[k]);
    end
    for (int k = 5; k <= 13; k++) begin
      compare_store(ADDRESS_AT, k, -1, u_reference.address_at[k], u_current.address_at[k]);
      compare_store(FIELD_AT, k, -1, u_reference.field_at[k], u_current.field_at[k]);
    end

    close_cycle();
  end

endmodule
