#!/bin/bash
# ==============================================================================
# run.sh : SISO stores of release 1.2 and the working tree, side by side
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER]
set -euo pipefail

bench=stores_siso
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/$bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# STORES_RTL can point the working-tree side at another RTL folder
rtl=${STORES_RTL:-$root/rtl}
source "$here/stores.sh"

mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/*.log

release12 "$root" "$build/release12" siso extrinsic_scale clock_gate
pair_bench "$root/tests/unit/siso/tb_siso.sv" "$build/tb_siso.sv" siso 2 u_wide u_narrow

modules=(
  "$rtl/siso.sv" "$rtl/extrinsic_scale.sv" "$rtl/clock_gate.sv"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$build"/release12/*.sv +incdir+"$here" "$here/siso_pair.sv"
)

# The unit bench's stimulus, then random halves
build_bench existing tb_siso "${modules[@]}" "$build/tb_siso.sv"
build_bench random tb_stores_siso "${modules[@]}" "$here/tb_stores_siso.sv"
run_bench existing existing tb_siso
run_bench random random tb_stores_siso

verdict 4 "$build/existing.log" "$build/random.log"
