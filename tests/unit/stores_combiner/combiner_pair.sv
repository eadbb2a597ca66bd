// ============================================================================
// combiner_pair.sv : release 1.0 combiner beside the working tree's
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

  combiner_release10 u_reference (
    .*,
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

  combiner u_current (.*);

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
  localparam int STORES           = 7;

  string store_name [STORES] = '{"param_average", "param_slot", "param_scrambling", "param_theta",
                                 "param_frequency", "track", "desc_stale"};

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. A write needs
  // the root gate of release 1.0 open as well.
  logic gate_open;
  logic estimate_write;
  logic loop_write;
  logic track_write;
  logic stale_write;

  assign gate_open      = u_reference.has_work;
  assign estimate_write = estimate_valid && estimate_allocation < 5'd24;
  assign loop_write     = loop_update_valid && loop_update_allocation < 5'd24;
  assign track_write    = |activate_pulse || (u_reference.at[2] && u_reference.at_allocation[2] < 5'd24);
  assign stale_write    = |activate_pulse
                       || (u_reference.stale_count_up && u_reference.at_allocation[12] < 5'd24);

  always @(posedge clk) begin
    cycles++;

    if (gate_open && estimate_write) begin
      written[PARAM_AVERAGE]++;
      written[PARAM_SLOT]++;
      written[PARAM_SCRAMBLING]++;
    end
    if (gate_open && loop_write) begin
      written[PARAM_THETA]++;
      written[PARAM_FREQUENCY]++;
    end
    if (gate_open && track_write) written[TRACK]++;
    if (gate_open && stale_write) written[DESC_STALE]++;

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

    close_cycle();
  end

endmodule
