--- a/rtl/extrinsic_scale.sv
+++ b/rtl/extrinsic_scale.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// extrinsic_scale.sv : extrinsic scaling by 3/4 with saturation
+// extrinsic_scale.sv : extrinsic scaling by 11/16, rounded and saturated
 // ============================================================================
 module extrinsic_scale #(
   parameter int INPUT_WIDTH = 14
@@ -9,21 +9,27 @@
 );
 
   logic signed [INPUT_WIDTH+1:0] three_e;
-  logic signed [INPUT_WIDTH-1:0] quarter;
+  logic signed [INPUT_WIDTH+3:0] rounded;
+  logic signed [INPUT_WIDTH-1:0] sixteenth;
 
   assign three_e = {extrinsic[INPUT_WIDTH-1], extrinsic, 1'b0}
                  + {{2{extrinsic[INPUT_WIDTH-1]}}, extrinsic};
 
-  assign quarter = INPUT_WIDTH'(three_e >>> 2);
+  // 11 e + 8 as 4 three_e - e + 8
+  assign rounded = {three_e, 2'b00}
+                 - {{4{extrinsic[INPUT_WIDTH-1]}}, extrinsic}
+                 + (INPUT_WIDTH+4)'(8);
+
+  assign sixteenth = INPUT_WIDTH'(rounded >>> 4);
 
   // Saturation to +-127
   always_comb begin
-    if (quarter > INPUT_WIDTH'(127)) begin
+    if (sixteenth > INPUT_WIDTH'(127)) begin
       scaled = 8'sd127;
-    end else if (quarter < -INPUT_WIDTH'(127)) begin
+    end else if (sixteenth < -INPUT_WIDTH'(127)) begin
       scaled = -8'sd127;
     end else begin
-      scaled = quarter[7:0];
+      scaled = sixteenth[7:0];
     end
   end
 
