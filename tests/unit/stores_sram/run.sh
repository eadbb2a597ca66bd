#!/bin/bash
# ==============================================================================
# run.sh : SRAM wrapper stores of release 1.1 and the working tree
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER]
set -euo pipefail

bench=stores_sram
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/$bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# STORES_RTL can point the working-tree side at another RTL folder
rtl=${STORES_RTL:-$root/rtl}
source "$here/../stores_siso/stores.sh"

mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/*.log

release11 "$root" "$build/release11" sram_512x64 sram_256x64 sram_2p_256x32 clock_gate

# The three wrappers under random accesses, with the kit's macro models
build_bench random tb_stores_sram \
  "$rtl/sram_512x64.sv" "$rtl/sram_256x64.sv" "$rtl/sram_2p_256x32.sv" "$rtl/clock_gate.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$build"/release11/*.sv +incdir+"$here/../stores_siso" "$here/sram_pairs.sv" "$here/tb_stores_sram.sv"
run_bench random random tb_stores_sram

verdict 3 "$build/random.log"
