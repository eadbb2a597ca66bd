// ============================================================================
// ingress_pair.sv : release 1.1 ingress beside the working tree's
// ============================================================================
module ingress_pair (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               phase,

  input  logic               re_valid,
  output logic               re_ready,
  input  logic [47:0]        re_data_i,
  input  logic [47:0]        re_data_q,
  input  logic [1:0]         re_carrier,
  input  logic [5:0]         re_tone,
  input  logic [7:0]         re_symbol,

  input  logic [23:0]        desc_scs,
  input  logic [23:0][1:0]   desc_carrier,
  input  logic [23:0][5:0]   desc_tone,
  input  logic [23:0][7:0]   desc_slots,
  input  logic [23:0][1:0]   desc_slot_repeat,
  input  logic [23:0]        alloc_active,
  input  logic [23:0]        final_repetition,
  input  logic [23:0]        activate_pulse,
  input  logic               drop_clear_strobe,
  output logic [15:0]        drop_count,
  output logic [23:0][15:0]  desc_slots_received,
  output logic               repetition_start,
  output logic [4:0]         repetition_allocation,

  output logic               slot_enable,
  output logic               slot_write,
  output logic [8:0]         slot_address,
  output logic [63:0]        slot_write_data,

  input  logic               dmrs_ready,
  output logic               dmrs_start,
  output logic [4:0]         dmrs_allocation,
  output logic               dmrs_first,
  output logic [3:0]         dmrs_cover_index,
  output logic               dmrs_restart,
  input  logic               dmrs_done,
  input  logic [4:0]         dmrs_done_allocation,

  input  logic [23:0]        region_ready,
  output logic               job_start,
  output logic [4:0]         job_allocation,
  output logic [2:0]         job_symbol,
  output logic               job_absent,

  output logic [23:0]        ingress_busy
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic              reference_re_ready;
  logic [15:0]       reference_drop_count;
  logic [23:0][15:0] reference_desc_slots_received;
  logic              reference_repetition_start;
  logic [4:0]        reference_repetition_allocation;
  logic              reference_slot_enable;
  logic              reference_slot_write;
  logic [8:0]        reference_slot_address;
  logic [63:0]       reference_slot_write_data;
  logic              reference_dmrs_start;
  logic [4:0]        reference_dmrs_allocation;
  logic              reference_dmrs_first;
  logic [3:0]        reference_dmrs_cover_index;
  logic              reference_dmrs_restart;
  logic              reference_job_start;
  logic [4:0]        reference_job_allocation;
  logic [2:0]        reference_job_symbol;
  logic              reference_job_absent;
  logic [23:0]       reference_ingress_busy;

  // Both get the same scan_en
  ingress_release11 u_reference (
    .*,
    .scan_en               (scan_en),
    .re_ready              (reference_re_ready),
    .drop_count            (reference_drop_count),
    .desc_slots_received   (reference_desc_slots_received),
    .repetition_start      (reference_repetition_start),
    .repetition_allocation (reference_repetition_allocation),
    .slot_enable           (reference_slot_enable),
    .slot_write            (reference_slot_write),
    .slot_address          (reference_slot_address),
    .slot_write_data       (reference_slot_write_data),
    .dmrs_start            (reference_dmrs_start),
    .dmrs_allocation       (reference_dmrs_allocation),
    .dmrs_first            (reference_dmrs_first),
    .dmrs_cover_index      (reference_dmrs_cover_index),
    .dmrs_restart          (reference_dmrs_restart),
    .job_start             (reference_job_start),
    .job_allocation        (reference_job_allocation),
    .job_symbol            (reference_job_symbol),
    .job_absent            (reference_job_absent),
    .ingress_busy          (reference_ingress_busy)
  );

  ingress u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int SLOTS_RECEIVED = 0;
  localparam int CODEWORD_SLOT  = 1;
  localparam int SEEN           = 2;
  localparam int QUEUED         = 3;
  localparam int WRITTEN        = 4;
  localparam int DMRS_STORED    = 5;
  localparam int DMRS_IN_FLIGHT = 6;
  localparam int SLOT_READY     = 7;
  localparam int SLOT_LAST      = 8;
  localparam int LAST_TAKEN     = 9;
  localparam int PORT_GATE      = 10;
  localparam int STORES         = 11;

  // port_gate holds every register behind that gate: port_data_i,
  // port_data_q, port_carrier, port_tone and port_symbol
  string store_name [STORES] = '{"slots_received", "codeword_slot", "seen", "queued", "written",
                                 "dmrs_stored", "dmrs_in_flight", "slot_ready", "slot_last", "last_taken",
                                 "port_gate"};

  `include "store_compare.svh"

  // Values and enables are taken just before the edge. A store counts as
  // written at each edge that its release 1.1 gate passes, which needs the
  // root gate open as well, except for the port gate on clk. The count and
  // state gates open on offers, which may leave an entry as it was.
  logic gate_open;

  assign gate_open = u_reference.has_work;

  always @(posedge clk) begin
    cycles++;

    if (gate_open && |u_reference.count_update) begin
      written[SLOTS_RECEIVED]++;
      written[CODEWORD_SLOT]++;
      written[SEEN]++;
    end
    if (gate_open && |u_reference.state_update) begin
      written[QUEUED]++;
      written[WRITTEN]++;
      written[DMRS_STORED]++;
      written[DMRS_IN_FLIGHT]++;
      written[SLOT_READY]++;
      written[SLOT_LAST]++;
      written[LAST_TAKEN]++;
    end
    if (u_reference.port_load) written[PORT_GATE]++;

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("re_ready", reference_re_ready, re_ready);
    compare_port("drop_count", reference_drop_count, drop_count);
    compare_port("desc_slots_received", reference_desc_slots_received, desc_slots_received);
    compare_port("repetition_start", reference_repetition_start, repetition_start);
    compare_port("repetition_allocation", reference_repetition_allocation, repetition_allocation);
    compare_port("slot_enable", reference_slot_enable, slot_enable);
    compare_port("slot_write", reference_slot_write, slot_write);
    compare_port("slot_address", reference_slot_address, slot_address);
    compare_port("slot_write_data", reference_slot_write_data, slot_write_data);
    compare_port("dmrs_start", reference_dmrs_start, dmrs_start);
    compare_port("dmrs_allocation", reference_dmrs_allocation, dmrs_allocation);
    compare_port("dmrs_first", reference_dmrs_first, dmrs_first);
    compare_port("dmrs_cover_index", reference_dmrs_cover_index, dmrs_cover_index);
    compare_port("dmrs_restart", reference_dmrs_restart, dmrs_restart);
    compare_port("job_start", reference_job_start, job_start);
    compare_port("job_allocation", reference_job_allocation, job_allocation);
    compare_port("job_symbol", reference_job_symbol, job_symbol);
    compare_port("job_absent", reference_job_absent, job_absent);
    compare_port("ingress_busy", reference_ingress_busy, ingress_busy);

    for (int entry = 0; entry < 24; entry++) begin
      compare_store(SLOTS_RECEIVED, entry, -1, u_reference.slots_received[entry],
                    u_current.slots_received[entry]);
      compare_store(CODEWORD_SLOT, entry, -1, u_reference.codeword_slot[entry], u_current.codeword_slot[entry]);
      compare_store(SEEN, entry, -1, u_reference.seen[entry], u_current.seen[entry]);
      compare_store(QUEUED, entry, -1, u_reference.queued[entry], u_current.queued[entry]);
      compare_store(WRITTEN, entry, -1, u_reference.written[entry], u_current.written[entry]);
      compare_store(DMRS_STORED, entry, -1, u_reference.dmrs_stored[entry], u_current.dmrs_stored[entry]);
      compare_store(DMRS_IN_FLIGHT, entry, -1, u_reference.dmrs_in_flight[entry],
                    u_current.dmrs_in_flight[entry]);
      compare_store(SLOT_READY, entry, -1, u_reference.slot_ready[entry], u_current.slot_ready[entry]);
      compare_store(SLOT_LAST, entry, -1, u_reference.slot_last[entry], u_current.slot_last[entry]);
      compare_store(LAST_TAKEN, entry, -1, u_reference.last_taken[entry], u_current.last_taken[entry]);
    end
    compare_store(PORT_GATE, 0, -1,
                  {u_reference.port_data_i, u_reference.port_data_q, u_reference.port_carrier,
                   u_reference.port_tone, u_reference.port_symbol},
                  {u_current.port_data_i, u_current.port_data_q, u_current.port_carrier,
                   u_current.port_tone, u_current.port_symbol});

    close_cycle();
  end

endmodule
