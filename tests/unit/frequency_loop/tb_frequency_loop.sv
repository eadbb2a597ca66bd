// ============================================================================
// tb_frequency_loop.sv : frequency loop against reference-model vectors
// ============================================================================
`timescale 1ns/1ps

module tb_frequency_loop;

  localparam int VECTOR_LIMIT = 4096;
  localparam int SPACING      = 16;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  typedef struct packed {
    logic [9:0]             correlation;
    logic [15:0]            frequency_next;
    logic [15:0]            theta_next;
    logic [15:0]            base_theta;
    logic [4:0]             allocation;
    logic                   first;
    logic [3:0]             ki_shift;
    logic [3:0]             kp_shift;
    logic [15:0]            frequency;
    logic [15:0]            theta;
    logic [3:0][3:0][15:0]  antenna;
  } vector_t;

  vector_t vectors [VECTOR_LIMIT];
  int      vector_count = 0;
  int      count_file;
  string   vector_folder;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic              clk = 1'b0;
  logic              reset_n = 1'b0;
  logic [3:0]        kp_shift;
  logic [3:0]        ki_shift;
  logic              loop_start = 1'b0;
  logic [4:0]        loop_allocation;
  logic              loop_first;
  logic [15:0]       loop_theta;
  logic [15:0]       loop_frequency;
  logic              loop_antenna_valid = 1'b0;
  logic [15:0]       loop_estimate_re;
  logic [15:0]       loop_estimate_im;
  logic [15:0]       loop_previous_re;
  logic [15:0]       loop_previous_im;
  logic              loop_update_valid;
  logic [4:0]        loop_update_allocation;
  logic [15:0]       loop_base_theta;
  logic [15:0]       loop_next_theta;
  logic [15:0]       loop_next_frequency;
  logic [23:0][9:0]  desc_correlation;
  logic [23:0][15:0] desc_frequency;

  always #4 clk = ~clk;

  // The bench drives and reads at the falling edge, away from the rising
  // edge at which the loop samples.

  frequency_loop u_dut (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (1'b0),
    .kp_shift               (kp_shift),
    .ki_shift               (ki_shift),
    .activate_pulse         (24'd0),
    .loop_start             (loop_start),
    .loop_allocation        (loop_allocation),
    .loop_first             (loop_first),
    .loop_theta             (loop_theta),
    .loop_frequency         (loop_frequency),
    .loop_antenna_valid     (loop_antenna_valid),
    .loop_estimate_re       (loop_estimate_re),
    .loop_estimate_im       (loop_estimate_im),
    .loop_previous_re       (loop_previous_re),
    .loop_previous_im       (loop_previous_im),
    .loop_update_valid      (loop_update_valid),
    .loop_update_allocation (loop_update_allocation),
    .loop_base_theta        (loop_base_theta),
    .loop_next_theta        (loop_next_theta),
    .loop_next_frequency    (loop_next_frequency),
    .desc_correlation       (desc_correlation),
    .desc_frequency         (desc_frequency)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // The shifts are held from the start of a vector to its update, so two
  // vectors overlap only when their shifts agree. Every fourth vector starts
  // SPACING cycles after the previous one, the others wait for its update.
  int sent = 0;
  int checked = 0;
  int errors = 0;

  initial begin : drive
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "no +vectors= folder given");
    end
    count_file = $fopen({vector_folder, "/count.txt"}, "r");
    if (count_file == 0 || $fscanf(count_file, "%d", vector_count) != 1
        || vector_count == 0 || vector_count > VECTOR_LIMIT) begin
      $fatal(1, "no vector count in %s", vector_folder);
    end
    $fclose(count_file);
    $readmemh({vector_folder, "/vectors.hex"}, vectors);

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int v = 0; v < vector_count; v++) begin
      if (v % 4 != 0 || vectors[v].kp_shift != kp_shift || vectors[v].ki_shift != ki_shift) begin
        wait (checked == v);
        @(negedge clk);
      end
      kp_shift = vectors[v].kp_shift;
      ki_shift = vectors[v].ki_shift;
      for (int a = 0; a < 4; a++) begin
        loop_start         = (a == 0);
        loop_antenna_valid = 1'b1;
        loop_allocation    = vectors[v].allocation;
        loop_first         = vectors[v].first;
        loop_theta         = vectors[v].theta;
        loop_frequency     = vectors[v].frequency;
        loop_estimate_re   = vectors[v].antenna[a][0];
        loop_estimate_im   = vectors[v].antenna[a][1];
        loop_previous_re   = vectors[v].antenna[a][2];
        loop_previous_im   = vectors[v].antenna[a][3];
        @(negedge clk);
      end
      loop_start         = 1'b0;
      loop_antenna_valid = 1'b0;
      sent++;
      repeat (SPACING - 4) @(negedge clk);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(negedge clk) begin
    if (loop_update_valid) begin
      if (loop_update_allocation !== vectors[checked].allocation
          || loop_base_theta !== vectors[checked].base_theta
          || loop_next_theta !== vectors[checked].theta_next
          || loop_next_frequency !== vectors[checked].frequency_next) begin
        errors++;
        $display("vector %0d: got allocation %0d theta %h next %h frequency %h, expected %0d %h %h %h",
                 checked, loop_update_allocation, loop_base_theta, loop_next_theta, loop_next_frequency,
                 vectors[checked].allocation, vectors[checked].base_theta,
                 vectors[checked].theta_next, vectors[checked].frequency_next);
      end
      checked <= checked + 1;
    end
  end

  // Status fields follow one cycle after the update
  logic update_seen = 1'b0;

  always @(negedge clk) begin
    update_seen <= loop_update_valid;
    if (update_seen) begin
      if (desc_correlation[vectors[checked - 1].allocation] !== vectors[checked - 1].correlation
          || desc_frequency[vectors[checked - 1].allocation] !== vectors[checked - 1].frequency_next) begin
        errors++;
        $display("vector %0d: status correlation %0d frequency %h, expected %0d %h", checked - 1,
                 desc_correlation[vectors[checked - 1].allocation],
                 desc_frequency[vectors[checked - 1].allocation],
                 vectors[checked - 1].correlation, vectors[checked - 1].frequency_next);
      end
    end
  end

  initial begin : finish
    wait (vector_count > 0);
    fork
      wait (checked == vector_count);
      begin
        #(vector_count * 400 * 8);
        $display("timeout after %0d of %0d vectors", checked, vector_count);
        errors++;
      end
    join_any
    repeat (4) @(negedge clk);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0) begin
      $fatal(1, "frequency loop mismatches");
    end
    $finish;
  end

endmodule
