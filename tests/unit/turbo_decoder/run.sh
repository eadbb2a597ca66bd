#!/bin/bash
# ==============================================================================
# run.sh : builds and runs the turbo decoder bench in Verilator
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER] [SISO_COUNT]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../../build/unit/turbo_decoder}
siso_count=${2:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# UNIT_RTL can point the bench at another RTL folder
rtl=${UNIT_RTL:-$here/../../../rtl}

mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd)
# files.f with its RTL lines taken from $rtl
sed "s#^\.\./\.\./\.\./rtl/#$rtl/#" "$here/files.f" > "$build/files.f"
cd "$here"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_turbo_decoder -GSISO_COUNT="$siso_count" -f "$build/files.f" \
  +define+FUNCTIONAL \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  --Mdir "$build/obj_p$siso_count" -o tb_turbo_decoder > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj_p$siso_count/tb_turbo_decoder" +record="$build/record_p$siso_count.txt" \
  | tee "$build/run.log"
grep -q "^turbo_decoder: [0-9]* passed, 0 failed$" "$build/run.log"

# Every delivered block against the reference model
python3 "$here/compare_model.py" "$build/record_p$siso_count.txt" "$siso_count" \
  | tee -a "$build/run.log"
grep -q "^model: [0-9]* passed, 0 failed$" "$build/run.log"
