#!/bin/bash
# ==============================================================================
# run.sh : turbo decoder stores of release 1.1 and the working tree
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER] [SISO_COUNT...], the chip's 1 and the unit bench's 4 by default
set -euo pipefail

bench=stores_turbo_decoder
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/$bench}
shift || true
[ $# != 0 ] || set -- 1 4
siso_counts=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# STORES_RTL can point the working-tree side at another RTL folder
rtl=${STORES_RTL:-$root/rtl}
source "$here/../stores_siso/stores.sh"

mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/*.log

names=(turbo_decoder turbo_load turbo_crossbar siso qpp_address crc24a_check extrinsic_scale clock_gate)
release11 "$root" "$build/release11" "${names[@]}"
pair_bench "$root/tests/unit/turbo_decoder/tb_turbo_decoder.sv" "$build/tb_turbo_decoder.sv" \
  turbo_decoder 1 u_turbo_decoder

current=()
for name in "${names[@]}" sram_2p_256x32; do
  current+=("$rtl/$name.sv")
done

# The unit bench's stimulus, once for each SISO count
logs=()
for count in "${siso_counts[@]}"; do
  build_bench "p$count" tb_turbo_decoder -GSISO_COUNT="$count" "${current[@]}" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$build"/release11/*.sv +incdir+"$here/../stores_siso" "$here/turbo_decoder_pair.sv" \
    "$build/tb_turbo_decoder.sv"
  run_bench "p$count" "p$count" tb_turbo_decoder
  logs+=("$build/p$count.log")
done

verdict "${#siso_counts[@]}" "${logs[@]}"
