#!/bin/bash
# ==============================================================================
# run.sh : builds and runs the stream_output bench in Verilator
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER] [plusargs]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../../build/unit/stream_output}
shift || true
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
  --top-module tb_stream_output -f "$build/files.f" \
  +define+FUNCTIONAL \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  --Mdir "$build/obj" -o tb_stream_output > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/tb_stream_output" "$@" | tee "$build/run.log"
grep -q "^stream_output: [0-9]* passed, 0 failed$" "$build/run.log"
