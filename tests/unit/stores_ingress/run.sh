#!/bin/bash
# ==============================================================================
# run.sh : ingress stores of release 1.1 and the working tree, side by side
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER]
set -euo pipefail

bench=stores_ingress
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

release11 "$root" "$build/release11" ingress clock_gate
pair_bench "$root/tests/unit/combiner/tb_front_end.sv" "$build/tb_front_end.sv" ingress 1 u_ingress

current=()
for name in npusch_constants sincos_table allocation_control ingress channel_estimator \
            frequency_loop combiner clock_gate sram_512x64 sram_256x64; do
  current+=("$rtl/$name.sv")
done

modules=(
  "${current[@]}"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$build"/release11/*.sv +incdir+"$here/../stores_siso" "$here/ingress_pair.sv"
)

build_bench front_end tb_front_end "${modules[@]}" "$build/tb_front_end.sv"

# The front-end bench's vectors: its default set, all 24 allocations, and
# equal allocations at the full port rate
vector_sets=("--seed 1" "--allocations 24 --seed 3" "--allocations 12 --seed 5 --aligned")
logs=()
for index in "${!vector_sets[@]}"; do
  python3 "$root/tests/unit/combiner/vectors.py" "$build/vectors_$index" ${vector_sets[$index]} \
    || stop "the front-end vectors were not written"
  run_bench "front_end_$index" front_end tb_front_end +vectors="$build/vectors_$index"
  logs+=("$build/front_end_$index.log")
done

verdict "${#logs[@]}" "${logs[@]}"
