diff -ruN -x cases -x __pycache__ base/model/npusch_model.py eco1/model/npusch_model.py
--- base/model/npusch_model.py	2026-12-24 02:55:35.240972373 +0000
+++ eco1/model/npusch_model.py	2026-12-24 03:08:52.510475192 +0000
@@ -353,9 +353,10 @@
     return llr, new_alpha, new_beta
 
 
+# 11/16 rounded to nearest, ties towards plus infinity
 def scale_extrinsic(value):
     three_e = 3 * value
-    return sat(sra(three_e, 2), EXTRINSIC_LIMIT)
+    return sat(sra(4 * three_e - value + 8, 4), EXTRINSIC_LIMIT)
 
 
 def turbo_decode(systematic, parity1, parity2, f1, f2, iteration_limit, early_stop,
diff -ruN -x cases -x __pycache__ base/tests/model/test_model.py eco1/tests/model/test_model.py
--- base/tests/model/test_model.py	2026-12-24 02:55:35.260114253 +0000
+++ eco1/tests/model/test_model.py	2026-12-24 03:10:55.166315046 +0000
@@ -1,8 +1,10 @@
 # ============================================================================
 # test_model.py : checks of the npusch_rx reference model
 # ============================================================================
+import math
 import os
 import sys
+from fractions import Fraction
 
 import numpy as np
 import pytest
@@ -69,6 +71,43 @@
 
 
 # ----------------------------------------------------------------------------
+# Extrinsic scaling by 11/16
+# ----------------------------------------------------------------------------
+HAND_CHECKED_SCALING = [
+    (0, 8, 0),
+    (1, 19, 1),
+    (8, 96, 6),
+    (-8, -80, -5),
+    (-9, -91, -6),
+    (184, 2032, 127),
+    (185, 2043, 127),
+    (186, 2054, 127),
+    (-185, -2027, -127),
+    (-186, -2038, -127),
+    (8191, 90109, 127),
+    (-8192, -90104, -127),
+]
+
+
+@pytest.mark.parametrize("extrinsic, biased, scaled", HAND_CHECKED_SCALING)
+def test_extrinsic_scaling_hand_checked(extrinsic, biased, scaled):
+    assert 11 * extrinsic + 8 == biased
+    assert model.scale_extrinsic(extrinsic) == scaled
+
+
+def test_extrinsic_scaling_rounds_to_nearest():
+    # Every 14-bit value against exact rational rounding, ties upwards
+    for extrinsic in range(-8192, 8192):
+        exact = Fraction(11 * extrinsic, 16)
+        nearest = math.floor(exact + Fraction(1, 2))
+        assert model.scale_extrinsic(extrinsic) == max(-127, min(127, nearest)), extrinsic
+        if abs(nearest) <= 127:
+            assert abs(model.scale_extrinsic(extrinsic) - exact) <= Fraction(1, 2)
+        if extrinsic % 16 == 8:
+            assert model.scale_extrinsic(extrinsic) == max(-127, min(127, math.ceil(exact)))
+
+
+# ----------------------------------------------------------------------------
 # Metric bound on a saturated all-zero block
 # ----------------------------------------------------------------------------
 def test_metric_bound_on_saturated_zero_block():
@@ -83,9 +122,13 @@
     eleven = model.turbo_decode(*soft, f1, f2, 8, 0, 4, metric_bits=11)
     assert eleven["bits"] == exact["bits"] and eleven["crc_ok"]
 
-    # Survivors 512 or more apart wrap in a 10-bit compare
-    ten = model.turbo_decode(*soft, f1, f2, 8, 0, 4, metric_bits=10)
-    assert not ten["crc_ok"]
+    # Survivors 512 or more apart wrap in a 10-bit compare. With the 11/16
+    # scaling the wrapped block still passes its CRC after eight iterations,
+    # so the wrong decisions show as a later early stop instead.
+    first = model.turbo_decode(*soft, f1, f2, 8, 1, 4)
+    ten = model.turbo_decode(*soft, f1, f2, 8, 1, 4, metric_bits=10)
+    assert first["crc_ok"] and first["iterations"] == 1
+    assert ten["iterations"] > first["iterations"]
 
 
 # ----------------------------------------------------------------------------
diff -ruN -x cases -x __pycache__ base/tests/unit/extrinsic_scale/files.f eco1/tests/unit/extrinsic_scale/files.f
--- base/tests/unit/extrinsic_scale/files.f	1970-01-01 00:00:00.000000000 +0000
+++ eco1/tests/unit/extrinsic_scale/files.f	2026-12-24 03:09:29.991227853 +0000
@@ -0,0 +1,3 @@
+--timescale 1ns/1ps
+../../../rtl/extrinsic_scale.sv
+tb_extrinsic_scale.sv
diff -ruN -x cases -x __pycache__ base/tests/unit/extrinsic_scale/run.sh eco1/tests/unit/extrinsic_scale/run.sh
--- base/tests/unit/extrinsic_scale/run.sh	1970-01-01 00:00:00.000000000 +0000
+++ eco1/tests/unit/extrinsic_scale/run.sh	2026-12-24 03:09:29.994956552 +0000
@@ -0,0 +1,21 @@
+#!/bin/bash
+# ==============================================================================
+# run.sh : builds and runs the extrinsic_scale bench in Verilator
+# ==============================================================================
+# Usage: run.sh [BUILD_FOLDER]
+set -euo pipefail
+
+here=$(cd "$(dirname "$0")" && pwd)
+build=${1:-$here/../../../build/unit/extrinsic_scale}
+
+mkdir -p "$build"
+build=$(cd "$build" && pwd)
+cd "$here"
+verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
+  --top-module tb_extrinsic_scale -f files.f \
+  --Mdir "$build/obj" -o tb_extrinsic_scale > "$build/build.log" 2>&1 \
+  || { tail -30 "$build/build.log"; exit 1; }
+
+"$build/obj/tb_extrinsic_scale" | tee "$build/run.log"
+grep -q "^extrinsic_scale: 16384 passed, 0 failed$" "$build/run.log"
+grep -q "^extrinsic_scale: PASS$" "$build/run.log"
diff -ruN -x cases -x __pycache__ base/tests/unit/extrinsic_scale/tb_extrinsic_scale.sv eco1/tests/unit/extrinsic_scale/tb_extrinsic_scale.sv
--- base/tests/unit/extrinsic_scale/tb_extrinsic_scale.sv	1970-01-01 00:00:00.000000000 +0000
+++ eco1/tests/unit/extrinsic_scale/tb_extrinsic_scale.sv	2026-12-24 03:09:29.998224809 +0000
@@ -0,0 +1,61 @@
+// ============================================================================
+// tb_extrinsic_scale.sv : extrinsic scaling over every input value
+// ============================================================================
+`timescale 1ns/1ps
+
+module tb_extrinsic_scale;
+
+  localparam int INPUT_WIDTH = 14;
+  localparam int LIMIT       = 127;
+  localparam int ERROR_LIMIT = 20;
+
+  logic signed [INPUT_WIDTH-1:0] extrinsic;
+  logic signed [7:0]             scaled;
+
+  extrinsic_scale #(
+    .INPUT_WIDTH (INPUT_WIDTH)
+  ) u_dut (
+    .extrinsic (extrinsic),
+    .scaled    (scaled)
+  );
+
+  // 11 e / 16 rounded to nearest with ties upwards, limited to +-127
+  function automatic int expected_of(int value);
+    int rounded;
+    rounded = (11 * value + 8) >>> 4;
+    if (rounded > LIMIT) begin
+      return LIMIT;
+    end
+    if (rounded < -LIMIT) begin
+      return -LIMIT;
+    end
+    return rounded;
+  endfunction
+
+  int passed = 0;
+  int failed = 0;
+
+  initial begin
+    for (int value = -(1 << (INPUT_WIDTH - 1)); value < (1 << (INPUT_WIDTH - 1)); value++) begin
+      extrinsic = INPUT_WIDTH'(value);
+      #1;
+      if ($isunknown(scaled) || int'(scaled) != expected_of(value)) begin
+        failed++;
+        if (failed <= ERROR_LIMIT) begin
+          $display("extrinsic %0d: scaled %0d, expected %0d", value, scaled, expected_of(value));
+        end
+      end else begin
+        passed++;
+      end
+    end
+
+    $display("extrinsic_scale: %0d passed, %0d failed", passed, failed);
+    if (failed != 0 || passed != 1 << INPUT_WIDTH) begin
+      $display("extrinsic_scale: FAIL");
+      $fatal(1, "extrinsic_scale unit bench failed");
+    end
+    $display("extrinsic_scale: PASS");
+    $finish;
+  end
+
+endmodule
diff -ruN -x cases -x __pycache__ base/tests/unit/siso/tb_siso.sv eco1/tests/unit/siso/tb_siso.sv
--- base/tests/unit/siso/tb_siso.sv	2026-12-24 02:55:35.266783105 +0000
+++ eco1/tests/unit/siso/tb_siso.sv	2026-12-24 03:09:50.940741711 +0000
@@ -176,15 +176,15 @@
   endtask
 
   function automatic int scale_of(int value);
-    int quarter;
-    quarter = (3 * value) >>> 2;
-    if (quarter > 127) begin
+    int rounded;
+    rounded = (11 * value + 8) >>> 4;
+    if (rounded > 127) begin
       return 127;
     end
-    if (quarter < -127) begin
+    if (rounded < -127) begin
       return -127;
     end
-    return quarter;
+    return rounded;
   endfunction
 
   // ---------------------------------------------------------------------------
