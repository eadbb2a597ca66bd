#!/bin/bash
# ==============================================================================
# run.sh : builds and runs the register_file bench in Verilator
# ==============================================================================
# Usage: run.sh [BUILD_FOLDER] [plusargs]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../../build/unit/register_file}
shift || true

mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$here"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_register_file -f files.f \
  --Mdir "$build/obj" -o tb_register_file > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/tb_register_file" "$@" | tee "$build/run.log"
grep -q "^register_file: [0-9]* passed, 0 failed$" "$build/run.log"
