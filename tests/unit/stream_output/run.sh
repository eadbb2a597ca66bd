#!/bin/bash
# ==============================================================================
# run.sh : builds and runs the stream_output bench in Verilator
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER] [plusargs]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../../build/unit/stream_output}
shift || true

mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$here"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_stream_output -f files.f \
  --Mdir "$build/obj" -o tb_stream_output > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/tb_stream_output" "$@" | tee "$build/run.log"
grep -q "^stream_output: [0-9]* passed, 0 failed$" "$build/run.log"
