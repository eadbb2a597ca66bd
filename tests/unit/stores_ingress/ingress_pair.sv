// ============================================================================
// ingress_pair.sv : release 1.0 ingress beside the working tree's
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
  input  logic [23:0]        activate_pulse,
  input  logic               drop_clear_strobe,
  output logic [15:0]        drop_count,
  output logic [23:0][15:0]  desc_slots_received,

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

  ingress_release10 u_reference (
    .*,
    .re_ready            (reference_re_ready),
    .drop_count          (reference_drop_count),
    .desc_slots_received (reference_desc_slots_received),
    .slot_enable         (reference_slot_enable),
    .slot_write          (reference_slot_write),
    .slot_address        (reference_slot_address),
    .slot_write_data     (reference_slot_write_data),
    .dmrs_start          (reference_dmrs_start),
    .dmrs_allocation     (reference_dmrs_allocation),
    .dmrs_first          (reference_dmrs_first),
    .dmrs_cover_index    (reference_dmrs_cover_index),
    .dmrs_restart        (reference_dmrs_restart),
    .job_start           (reference_job_start),
    .job_allocation      (reference_job_allocation),
    .job_symbol          (reference_job_symbol),
    .job_absent          (reference_job_absent),
    .ingress_busy        (reference_ingress_busy)
  );

  ingress u_current (.*);

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int SLOTS_RECEIVED = 0;
  localparam int CODEWORD_SLOT  = 1;
  localparam int QUEUED         = 2;
  localparam int WRITTEN        = 3;
  localparam int STORES         = 4;

  string store_name [STORES] = '{"slots_received", "codeword_slot", "queued", "written"};

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. A write needs
  // the root gate of release 1.0 open as well. queued and written are loaded
  // on every gated edge in release 1.0, so a write there is an edge that
  // gives some entry a new value.
  logic gate_open;
  logic count_write;
  logic queued_write;
  logic written_write;

  assign gate_open   = u_reference.has_work;
  assign count_write = |activate_pulse || u_reference.dmrs_issue;

  always_comb begin
    queued_write  = 1'b0;
    written_write = 1'b0;
    for (int n = 0; n < 24; n++) begin
      logic [5:0] queued_next;
      logic [5:0] written_next;
      queued_next  = alloc_active[n] ? (u_reference.queued[n] | u_reference.queued_set[n])
                                       & ~u_reference.entry_clear[n] : 6'd0;
      written_next = alloc_active[n] ? (u_reference.written[n] | u_reference.written_set[n])
                                       & ~u_reference.entry_clear[n] : 6'd0;
      queued_write  = queued_write || queued_next != u_reference.queued[n];
      written_write = written_write || written_next != u_reference.written[n];
    end
  end

  always @(posedge clk) begin
    cycles++;

    if (gate_open && count_write) begin
      written[SLOTS_RECEIVED]++;
      written[CODEWORD_SLOT]++;
    end
    if (gate_open && queued_write) written[QUEUED]++;
    if (gate_open && written_write) written[WRITTEN]++;

    compare_port("re_ready", reference_re_ready, re_ready);
    compare_port("drop_count", reference_drop_count, drop_count);
    compare_port("desc_slots_received", reference_desc_slots_received, desc_slots_received);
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
      compare_store(QUEUED, entry, -1, u_reference.queued[entry], u_current.queued[entry]);
      compare_store(WRITTEN, entry, -1, u_reference.written[entry], u_current.written[entry]);
    end

    close_cycle();
  end

endmodule
