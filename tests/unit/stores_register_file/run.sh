#!/bin/bash
# ==============================================================================
# run.sh : register-file stores of release 1.1 and the working tree
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER]
set -euo pipefail

bench=stores_register_file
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

release11 "$root" "$build/release11" register_file clock_gate
pair_bench "$root/tests/unit/register_file/tb_register_file.sv" "$build/tb_register_file.sv" \
  register_file 1 u_register_file

# Only functional mode compares, so the unit bench's scan-shift step is left
# out of the copy
sed -i '/^ *\/\/ Scan shift opens the gate$/,/"gated clock runs in scan shift");$/d' "$build/tb_register_file.sv"
! grep -q "scan_en *= *1'b1" "$build/tb_register_file.sv" \
  || stop "the scan-shift step of tb_register_file.sv was not left out"

modules=(
  "$rtl/register_file.sv" "$rtl/phase_flag.sv" "$rtl/clock_gate.sv"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$build"/release11/*.sv +incdir+"$here/../stores_siso" "$here/register_file_pair.sv"
)

# The unit bench's transfers, then random traffic with back-pressure,
# withdrawn writes, core resets and register resets
build_bench existing tb_register_file "${modules[@]}" "$build/tb_register_file.sv"
build_bench random tb_stores_register_file "${modules[@]}" "$here/tb_stores_register_file.sv"
run_bench existing existing tb_register_file
run_bench random random tb_stores_register_file

verdict 2 "$build/existing.log" "$build/random.log"
