// ============================================================================
// npusch_rx.sv : NB-IoT uplink shared-channel receiver top level
// ============================================================================
module npusch_rx #(
  parameter int SISO_COUNT = 1
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic        re_valid,
  output logic        re_ready,
  input  logic [47:0] re_data_i,
  input  logic [47:0] re_data_q,
  input  logic [1:0]  re_carrier,
  input  logic [5:0]  re_tone,
  input  logic [7:0]  re_symbol,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets and phase
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic axil_reset_n;
  logic register_reset;
  logic core_reset;
  logic phase;

  reset_sync u_rst_sync_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_rst_sync_axil (
    .clk         (axil_clk),
    .reset_n_in  (axil_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (axil_reset_n)
  );

  // Register reset level seen by the core
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      register_reset <= 1'b0;
    end else begin
      register_reset <= ~axil_reset_n;
    end
  end

  // Core reset level seen by the register file
  // The synchronized core reset is sampled here as data on purpose.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      core_reset <= 1'b1;
    end else begin
      core_reset <= ~core_reset_n;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  phase_flag u_phase_flag (
    .clk          (clk),
    .axil_clk     (axil_clk),
    .reset_n      (core_reset_n),
    .axil_reset_n (axil_reset_n),
    .phase        (phase)
  );

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic [3:0]         iter_limit;
  logic               early_stop;
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;
  logic [3:0]         avg_shift;
  logic [15:0]        absent_min;

  logic [23:0]        desc_scs;
  logic [23:0][1:0]   desc_carrier;
  logic [23:0][5:0]   desc_tone;
  logic [23:0][3:0]   desc_input_shift;
  logic [23:0][1:0]   desc_rv;
  logic [23:0][8:0]   desc_k;
  logic [23:0][8:0]   desc_f1;
  logic [23:0][8:0]   desc_f2;
  logic [23:0][7:0]   desc_slots;
  logic [23:0][1:0]   desc_slot_repeat;
  logic [23:0][7:0]   desc_repetitions;
  logic [23:0][30:0]  desc_c_init;
  logic [23:0][15:0]  desc_cover;

  logic [23:0]        activate_strobe;
  logic [23:0]        cancel_strobe;
  logic               drop_clear_strobe;
  logic [23:0]        done_clear_strobe;

  logic [23:0]        alloc_active;
  logic [23:0]        alloc_waiting;
  logic [23:0]        alloc_region_free;
  logic [23:0][9:0]   desc_correlation;
  logic [23:0][15:0]  desc_frequency;
  logic [23:0][15:0]  desc_slots_received;
  logic [23:0][15:0]  desc_stale;
  logic [15:0]        drop_count;
  logic [15:0]        block_count;
  logic [23:0]        done;
  logic               decoder_busy;
  logic [4:0]         queued_count;

  register_file u_register_file (
    .axil_clk            (axil_clk),
    .axil_reset_n        (axil_reset_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .iter_limit          (iter_limit),
    .early_stop          (early_stop),
    .kp_shift            (kp_shift),
    .ki_shift            (ki_shift),
    .avg_shift           (avg_shift),
    .absent_min          (absent_min),
    .desc_scs            (desc_scs),
    .desc_carrier        (desc_carrier),
    .desc_tone           (desc_tone),
    .desc_input_shift    (desc_input_shift),
    .desc_rv             (desc_rv),
    .desc_k              (desc_k),
    .desc_f1             (desc_f1),
    .desc_f2             (desc_f2),
    .desc_slots          (desc_slots),
    .desc_slot_repeat    (desc_slot_repeat),
    .desc_repetitions    (desc_repetitions),
    .desc_c_init         (desc_c_init),
    .desc_cover          (desc_cover),
    .activate_strobe     (activate_strobe),
    .cancel_strobe       (cancel_strobe),
    .drop_clear_strobe   (drop_clear_strobe),
    .done_clear_strobe   (done_clear_strobe),
    .core_reset          (core_reset),
    .alloc_active        (alloc_active),
    .alloc_waiting       (alloc_waiting),
    .alloc_region_free   (alloc_region_free),
    .desc_correlation    (desc_correlation),
    .desc_frequency      (desc_frequency),
    .desc_slots_received (desc_slots_received),
    .desc_stale          (desc_stale),
    .drop_count          (drop_count),
    .block_count         (block_count),
    .done                (done),
    .decoder_busy        (decoder_busy),
    .queued_count        (queued_count)
  );

  // --------------------------------------------------------------------------
  // Allocation states
  // --------------------------------------------------------------------------
  logic [23:0] activate_pulse;
  logic [23:0] cancel_request;
  logic [23:0] ingress_busy;
  logic [23:0] combiner_busy;
  logic        block_push;
  logic [4:0]  block_allocation;
  logic        queue_push;
  logic [4:0]  queue_allocation;
  logic        region_freed;
  logic [4:0]  region_freed_allocation;
  logic        repetition_start;
  logic [4:0]  repetition_allocation;
  logic [23:0] final_repetition;

  allocation_control u_allocation_control (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .phase                   (phase),
    .register_reset          (register_reset),
    .activate_strobe         (activate_strobe),
    .cancel_strobe           (cancel_strobe),
    .desc_repetitions        (desc_repetitions),
    .block_push              (block_push),
    .block_allocation        (block_allocation),
    .region_freed            (region_freed),
    .region_freed_allocation (region_freed_allocation),
    .ingress_busy            (ingress_busy),
    .combiner_busy           (combiner_busy),
    .repetition_start        (repetition_start),
    .repetition_allocation   (repetition_allocation),
    .alloc_active            (alloc_active),
    .alloc_waiting           (alloc_waiting),
    .alloc_region_free       (alloc_region_free),
    .activate_pulse          (activate_pulse),
    .cancel_request          (cancel_request),
    .final_repetition        (final_repetition),
    .queue_push              (queue_push),
    .queue_allocation        (queue_allocation)
  );

  // --------------------------------------------------------------------------
  // Ingress and slot buffer
  // --------------------------------------------------------------------------
  logic        slot_enable;
  logic        slot_write;
  logic [8:0]  slot_address;
  logic [63:0] slot_write_data;
  logic [63:0] slot_read_data;

  logic        dmrs_ready;
  logic        dmrs_start;
  logic [4:0]  dmrs_allocation;
  logic        dmrs_first;
  logic [3:0]  dmrs_cover_index;
  logic        dmrs_restart;
  logic        dmrs_done;
  logic [4:0]  dmrs_done_allocation;

  logic [23:0] region_ready;
  logic        job_start;
  logic [4:0]  job_allocation;
  logic [2:0]  job_symbol;
  logic        job_absent;

  ingress u_ingress (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .phase                 (phase),
    .re_valid              (re_valid),
    .re_ready              (re_ready),
    .re_data_i             (re_data_i),
    .re_data_q             (re_data_q),
    .re_carrier            (re_carrier),
    .re_tone               (re_tone),
    .re_symbol             (re_symbol),
    .desc_scs              (desc_scs),
    .desc_carrier          (desc_carrier),
    .desc_tone             (desc_tone),
    .desc_slots            (desc_slots),
    .desc_slot_repeat      (desc_slot_repeat),
    .alloc_active          (alloc_active),
    .final_repetition      (final_repetition),
    .activate_pulse        (activate_pulse),
    .drop_clear_strobe     (drop_clear_strobe),
    .drop_count            (drop_count),
    .desc_slots_received   (desc_slots_received),
    .repetition_start      (repetition_start),
    .repetition_allocation (repetition_allocation),
    .slot_enable           (slot_enable),
    .slot_write            (slot_write),
    .slot_address          (slot_address),
    .slot_write_data       (slot_write_data),
    .dmrs_ready            (dmrs_ready),
    .dmrs_start            (dmrs_start),
    .dmrs_allocation       (dmrs_allocation),
    .dmrs_first            (dmrs_first),
    .dmrs_cover_index      (dmrs_cover_index),
    .dmrs_restart          (dmrs_restart),
    .dmrs_done             (dmrs_done),
    .dmrs_done_allocation  (dmrs_done_allocation),
    .region_ready          (region_ready),
    .job_start             (job_start),
    .job_allocation        (job_allocation),
    .job_symbol            (job_symbol),
    .job_absent            (job_absent),
    .ingress_busy          (ingress_busy)
  );

  sram_512x64 u_slot_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (slot_enable),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (slot_read_data)
  );

  // --------------------------------------------------------------------------
  // Channel estimator, frequency loop and context table
  // --------------------------------------------------------------------------
  logic                   context_enable;
  logic                   context_write;
  logic [7:0]             context_address;
  logic [63:0]            context_write_data;
  logic [63:0]            context_read_data;

  logic                   loop_start;
  logic [4:0]             loop_allocation;
  logic                   loop_first;
  logic [15:0]            loop_theta;
  logic [15:0]            loop_frequency;
  logic                   loop_antenna_valid;
  logic [15:0]            loop_estimate_re;
  logic [15:0]            loop_estimate_im;
  logic [15:0]            loop_previous_re;
  logic [15:0]            loop_previous_im;
  logic                   loop_update_valid;
  logic [4:0]             loop_update_allocation;
  logic [15:0]            loop_base_theta;
  logic [15:0]            loop_next_theta;
  logic [15:0]            loop_next_frequency;

  logic                   estimate_valid;
  logic [4:0]             estimate_allocation;
  logic [3:0][1:0][15:0]  estimate_average;
  logic [4:0]             estimate_slot;
  logic [5:0]             estimate_scrambling;

  channel_estimator u_channel_estimator (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .desc_cover             (desc_cover),
    .desc_c_init            (desc_c_init),
    .avg_shift              (avg_shift),
    .dmrs_start             (dmrs_start),
    .dmrs_allocation        (dmrs_allocation),
    .dmrs_first             (dmrs_first),
    .dmrs_cover_index       (dmrs_cover_index),
    .dmrs_restart           (dmrs_restart),
    .dmrs_ready             (dmrs_ready),
    .dmrs_done              (dmrs_done),
    .dmrs_done_allocation   (dmrs_done_allocation),
    .slot_read_data         (slot_read_data),
    .context_enable         (context_enable),
    .context_write          (context_write),
    .context_address        (context_address),
    .context_write_data     (context_write_data),
    .context_read_data      (context_read_data),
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
    .loop_next_theta        (loop_next_theta),
    .loop_next_frequency    (loop_next_frequency),
    .estimate_valid         (estimate_valid),
    .estimate_allocation    (estimate_allocation),
    .estimate_average       (estimate_average),
    .estimate_slot          (estimate_slot),
    .estimate_scrambling    (estimate_scrambling)
  );

  frequency_loop u_frequency_loop (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .kp_shift               (kp_shift),
    .ki_shift               (ki_shift),
    .activate_pulse         (activate_pulse),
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

  sram_256x64 u_context_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (context_read_data)
  );

  // --------------------------------------------------------------------------
  // Combiner and combine banks
  // --------------------------------------------------------------------------
  logic [6:0]         bank_enable;
  logic [6:0]         bank_write;
  logic [6:0][8:0]    bank_address;
  logic [63:0]        bank_write_data;
  logic [6:0][63:0]   bank_read_data;

  logic               load_request;
  logic [11:0]        load_address;
  logic               load_grant;
  logic               load_data_valid;
  logic [63:0]        load_data;

  combiner u_combiner (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .desc_scs               (desc_scs),
    .desc_input_shift       (desc_input_shift),
    .desc_rv                (desc_rv),
    .desc_k                 (desc_k),
    .desc_slots             (desc_slots),
    .desc_slot_repeat       (desc_slot_repeat),
    .desc_repetitions       (desc_repetitions),
    .alloc_active           (alloc_active),
    .activate_pulse         (activate_pulse),
    .cancel_request         (cancel_request),
    .job_start              (job_start),
    .job_allocation         (job_allocation),
    .job_symbol             (job_symbol),
    .job_absent             (job_absent),
    .slot_read_data         (slot_read_data),
    .estimate_valid         (estimate_valid),
    .estimate_allocation    (estimate_allocation),
    .estimate_average       (estimate_average),
    .estimate_slot          (estimate_slot),
    .estimate_scrambling    (estimate_scrambling),
    .loop_update_valid      (loop_update_valid),
    .loop_update_allocation (loop_update_allocation),
    .loop_base_theta        (loop_base_theta),
    .loop_next_frequency    (loop_next_frequency),
    .region_ready           (region_ready),
    .combiner_busy          (combiner_busy),
    .desc_stale             (desc_stale),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .bank_write_data        (bank_write_data),
    .bank_read_data         (bank_read_data),
    .block_push             (block_push),
    .block_allocation       (block_allocation),
    .load_request           (load_request),
    .load_address           (load_address),
    .load_grant             (load_grant),
    .load_data_valid        (load_data_valid),
    .load_data              (load_data)
  );

  sram_512x64 u_combine_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[0])
  );

  sram_512x64 u_combine_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[1])
  );

  sram_512x64 u_combine_bank_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[2])
  );

  sram_512x64 u_combine_bank_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[3])
  );

  sram_512x64 u_combine_bank_4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[4])
  );

  sram_512x64 u_combine_bank_5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[5])
  );

  sram_512x64 u_combine_bank_6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[6])
  );

  // --------------------------------------------------------------------------
  // Turbo decoder and turbo banks
  // --------------------------------------------------------------------------
  logic               result_valid;
  logic               result_ready;
  logic [4:0]         result_allocation;
  logic               result_crc_ok;
  logic               result_absent;
  logic [3:0]         result_iterations;
  logic [8:0]         result_k;
  logic [447:0]       result_bits;

  logic [3:0]         turbo_read_enable;
  logic [3:0][7:0]    turbo_read_address;
  logic [3:0][31:0]   turbo_read_data;
  logic [3:0]         turbo_write_enable;
  logic [3:0][7:0]    turbo_write_address;
  logic [3:0][31:0]   turbo_write_data;
  logic [3:0][31:0]   turbo_write_mask;

  turbo_decoder #(
    .SISO_COUNT (SISO_COUNT)
  ) u_turbo_decoder (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .register_reset          (register_reset),
    .iter_limit              (iter_limit),
    .early_stop              (early_stop),
    .absent_min              (absent_min),
    .desc_k                  (desc_k),
    .desc_f1                 (desc_f1),
    .desc_f2                 (desc_f2),
    .block_push              (queue_push),
    .block_allocation        (queue_allocation),
    .load_request            (load_request),
    .load_address            (load_address),
    .load_grant              (load_grant),
    .load_data_valid         (load_data_valid),
    .load_data               (load_data),
    .region_freed            (region_freed),
    .region_freed_allocation (region_freed_allocation),
    .result_valid            (result_valid),
    .result_ready            (result_ready),
    .result_allocation       (result_allocation),
    .result_crc_ok           (result_crc_ok),
    .result_absent           (result_absent),
    .result_iterations       (result_iterations),
    .result_k                (result_k),
    .result_bits             (result_bits),
    .busy                    (decoder_busy),
    .queued_count            (queued_count),
    .bank_read_enable        (turbo_read_enable),
    .bank_read_address       (turbo_read_address),
    .bank_read_data          (turbo_read_data),
    .bank_write_enable       (turbo_write_enable),
    .bank_write_address      (turbo_write_address),
    .bank_write_data         (turbo_write_data),
    .bank_write_mask         (turbo_write_mask)
  );

  sram_2p_256x32 u_turbo_bank_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (turbo_read_enable[0]),
    .read_address  (turbo_read_address[0]),
    .read_data     (turbo_read_data[0]),
    .write_enable  (turbo_write_enable[0]),
    .write_address (turbo_write_address[0]),
    .write_data    (turbo_write_data[0]),
    .write_mask    (turbo_write_mask[0])
  );

  sram_2p_256x32 u_turbo_bank_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (turbo_read_enable[1]),
    .read_address  (turbo_read_address[1]),
    .read_data     (turbo_read_data[1]),
    .write_enable  (turbo_write_enable[1]),
    .write_address (turbo_write_address[1]),
    .write_data    (turbo_write_data[1]),
    .write_mask    (turbo_write_mask[1])
  );

  sram_2p_256x32 u_turbo_bank_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (turbo_read_enable[2]),
    .read_address  (turbo_read_address[2]),
    .read_data     (turbo_read_data[2]),
    .write_enable  (turbo_write_enable[2]),
    .write_address (turbo_write_address[2]),
    .write_data    (turbo_write_data[2]),
    .write_mask    (turbo_write_mask[2])
  );

  sram_2p_256x32 u_turbo_bank_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (turbo_read_enable[3]),
    .read_address  (turbo_read_address[3]),
    .read_data     (turbo_read_data[3]),
    .write_enable  (turbo_write_enable[3]),
    .write_address (turbo_write_address[3]),
    .write_data    (turbo_write_data[3]),
    .write_mask    (turbo_write_mask[3])
  );

  // --------------------------------------------------------------------------
  // Stream output
  // --------------------------------------------------------------------------
  stream_output u_stream_output (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_allocation (result_allocation),
    .result_crc_ok     (result_crc_ok),
    .result_absent     (result_absent),
    .result_iterations (result_iterations),
    .result_k          (result_k),
    .result_bits       (result_bits),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .block_count       (block_count),
    .done              (done),
    .done_clear_strobe (done_clear_strobe)
  );

endmodule
