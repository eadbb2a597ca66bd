--- a/rtl/register_file.sv	2026-12-24 16:17:44.000000000 +0000
+++ b/rtl/register_file.sv	2026-12-24 16:17:56.563471270 +0000
@@ -37,6 +37,7 @@
   output logic [3:0]        kp_shift,
   output logic [3:0]        ki_shift,
   output logic [3:0]        avg_shift,
+  output logic [9:0]        hold_threshold,
   output logic [15:0]       absent_min,
 
   // Descriptor fields
@@ -99,7 +100,7 @@
 
   localparam logic [31:0] ID_VALUE          = 32'h4E50_5232;
   localparam logic [4:0]  CONTROL_RESET     = 5'h18;
-  localparam logic [11:0] LOOP_RESET        = 12'h253;
+  localparam logic [21:0] LOOP_RESET        = 22'h000253;
   localparam logic [15:0] ABSENT_MIN_RESET  = 16'h0100;
 
   localparam logic [1:0]  OKAY              = 2'b00;
@@ -273,25 +274,25 @@
   // Global registers
   // --------------------------------------------------------------------------
   logic [4:0]  control_value;
-  logic [11:0] loop_value;
+  logic [21:0] loop_value;
 
   assign control_value = {early_stop, iter_limit};
-  assign loop_value    = {avg_shift, ki_shift, kp_shift};
+  assign loop_value    = {hold_threshold, avg_shift, ki_shift, kp_shift};
 
   always_ff @(posedge gated_clk or negedge axil_reset_n) begin
     if (!axil_reset_n) begin
-      {early_stop, iter_limit}        <= CONTROL_RESET;
-      {avg_shift, ki_shift, kp_shift} <= LOOP_RESET;
-      absent_min                      <= ABSENT_MIN_RESET;
+      {early_stop, iter_limit}                        <= CONTROL_RESET;
+      {hold_threshold, avg_shift, ki_shift, kp_shift} <= LOOP_RESET;
+      absent_min                                      <= ABSENT_MIN_RESET;
     end else begin
       if (global_write && global_word == CONTROL_WORD) begin
-        {early_stop, iter_limit}        <= (write_data[4:0] & byte_mask[4:0]) | (control_value & ~byte_mask[4:0]);
+        {early_stop, iter_limit}                        <= (write_data[4:0] & byte_mask[4:0]) | (control_value & ~byte_mask[4:0]);
       end
       if (global_write && global_word == LOOP_CONTROL_WORD) begin
-        {avg_shift, ki_shift, kp_shift} <= (write_data[11:0] & byte_mask[11:0]) | (loop_value & ~byte_mask[11:0]);
+        {hold_threshold, avg_shift, ki_shift, kp_shift} <= (write_data[21:0] & byte_mask[21:0]) | (loop_value & ~byte_mask[21:0]);
       end
       if (global_write && global_word == ABSENT_MIN_WORD) begin
-        absent_min                      <= (write_data[15:0] & byte_mask[15:0]) | (absent_min & ~byte_mask[15:0]);
+        absent_min                                      <= (write_data[15:0] & byte_mask[15:0]) | (absent_min & ~byte_mask[15:0]);
       end
     end
   end
@@ -442,7 +443,7 @@
       case (read_word)
         ID_WORD:           read_value = ID_VALUE;
         CONTROL_WORD:      read_value = {27'd0, control_value};
-        LOOP_CONTROL_WORD: read_value = {20'd0, loop_value};
+        LOOP_CONTROL_WORD: read_value = {10'd0, loop_value};
         ABSENT_MIN_WORD:   read_value = {16'd0, absent_min};
         STATUS_WORD:       read_value = {25'd0, queued_count, decoder_busy, core_reset};
         DROP_COUNT_WORD:   read_value = {16'd0, drop_count};
--- a/rtl/frequency_loop.sv	2026-12-24 16:17:44.000000000 +0000
+++ b/rtl/frequency_loop.sv	2026-12-24 16:17:54.076605560 +0000
@@ -10,6 +10,7 @@
 
   input  logic [3:0]         kp_shift,
   input  logic [3:0]         ki_shift,
+  input  logic [9:0]         hold_threshold,
   input  logic [23:0]        activate_pulse,
 
   input  logic               loop_start,
@@ -199,6 +200,7 @@
   logic signed [15:0]         error;
   logic signed [16:0]         frequency_sum;
   logic signed [15:0]         frequency_next;
+  logic                       frequency_hold;
   logic [9:0]                 correlation;
   logic [9:0]                 correlation_next;
   logic signed [XY_WIDTH-1:0] magnitude;
@@ -229,11 +231,14 @@
     end
   end
 
+  // The first slot forms no correlation and never holds
+  assign frequency_hold = ~cordic_info.first & (correlation_next < hold_threshold);
+
   always_ff @(posedge gated_clk) begin
     if (finish_error) begin
       finish_allocation <= cordic_info.allocation;
       finish_theta      <= cordic_info.theta;
-      finish_frequency  <= frequency_next;
+      finish_frequency  <= frequency_hold ? cordic_info.frequency : frequency_next;
       error             <= phase_error;
       correlation       <= correlation_next;
     end
--- a/rtl/npusch_rx.sv	2026-12-24 16:17:44.000000000 +0000
+++ b/rtl/npusch_rx.sv	2026-12-24 16:17:54.076930077 +0000
@@ -112,6 +112,7 @@
   logic [3:0]         kp_shift;
   logic [3:0]         ki_shift;
   logic [3:0]         avg_shift;
+  logic [9:0]         hold_threshold;
   logic [15:0]        absent_min;
 
   logic [23:0]        desc_scs;
@@ -172,6 +173,7 @@
     .kp_shift            (kp_shift),
     .ki_shift            (ki_shift),
     .avg_shift           (avg_shift),
+    .hold_threshold      (hold_threshold),
     .absent_min          (absent_min),
     .desc_scs            (desc_scs),
     .desc_carrier        (desc_carrier),
@@ -394,6 +396,7 @@
     .scan_en                (scan_en),
     .kp_shift               (kp_shift),
     .ki_shift               (ki_shift),
+    .hold_threshold         (hold_threshold),
     .activate_pulse         (activate_pulse),
     .loop_start             (loop_start),
     .loop_allocation        (loop_allocation),
