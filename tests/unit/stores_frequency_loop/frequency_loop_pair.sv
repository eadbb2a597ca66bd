// ============================================================================
// frequency_loop_pair.sv : frequency loop of release 1.1 and the working tree
// ============================================================================
module frequency_loop_pair (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [23:0]        activate_pulse,

  input  logic               loop_start,
  input  logic [4:0]         loop_allocation,
  input  logic               loop_first,
  input  logic [15:0]        loop_theta,
  input  logic [15:0]        loop_frequency,
  input  logic               loop_antenna_valid,
  input  logic [15:0]        loop_estimate_re,
  input  logic [15:0]        loop_estimate_im,
  input  logic [15:0]        loop_previous_re,
  input  logic [15:0]        loop_previous_im,

  output logic               loop_update_valid,
  output logic [4:0]         loop_update_allocation,
  output logic [15:0]        loop_base_theta,
  output logic [15:0]        loop_next_theta,
  output logic [15:0]        loop_next_frequency,

  output logic [23:0][9:0]   desc_correlation,
  output logic [23:0][15:0]  desc_frequency
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic              reference_loop_update_valid;
  logic [4:0]        reference_loop_update_allocation;
  logic [15:0]       reference_loop_base_theta;
  logic [15:0]       reference_loop_next_theta;
  logic [15:0]       reference_loop_next_frequency;
  logic [23:0][9:0]  reference_desc_correlation;
  logic [23:0][15:0] reference_desc_frequency;

  // Both get the same scan_en
  frequency_loop_release11 u_reference (
    .*,
    .scan_en                (scan_en),
    .loop_update_valid      (reference_loop_update_valid),
    .loop_update_allocation (reference_loop_update_allocation),
    .loop_base_theta        (reference_loop_base_theta),
    .loop_next_theta        (reference_loop_next_theta),
    .loop_next_frequency    (reference_loop_next_frequency),
    .desc_correlation       (reference_desc_correlation),
    .desc_frequency         (reference_desc_frequency)
  );

  frequency_loop u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int DESC_FREQUENCY   = 0;
  localparam int DESC_CORRELATION = 1;
  localparam int STORES           = 2;

  string store_name [STORES] = '{"desc_frequency", "desc_correlation"};

  `include "store_compare.svh"

  // Values and enables are taken just before the edge. A store counts as
  // written at each edge that its release 1.1 gate passes, which needs the
  // root gate open as well.
  logic gate_open;

  assign gate_open = u_reference.has_work;

  always @(posedge clk) begin
    cycles++;

    if (gate_open && |u_reference.status_update) begin
      written[DESC_FREQUENCY]++;
      written[DESC_CORRELATION]++;
    end

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("loop_update_valid", reference_loop_update_valid, loop_update_valid);
    compare_port("loop_update_allocation", reference_loop_update_allocation, loop_update_allocation);
    compare_port("loop_base_theta", reference_loop_base_theta, loop_base_theta);
    compare_port("loop_next_theta", reference_loop_next_theta, loop_next_theta);
    compare_port("loop_next_frequency", reference_loop_next_frequency, loop_next_frequency);
    compare_port("desc_correlation", reference_desc_correlation, desc_correlation);
    compare_port("desc_frequency", reference_desc_frequency, desc_frequency);

    for (int entry = 0; entry < 24; entry++) begin
      compare_store(DESC_FREQUENCY, entry, -1, u_reference.desc_frequency[entry],
                    u_current.desc_frequency[entry]);
      compare_store(DESC_CORRELATION, entry, -1, u_reference.desc_correlation[entry],
                    u_current.desc_correlation[entry]);
    end

    close_cycle();
  end

endmodule
