#!/bin/bash
# Builds and runs the ces_reset_sync unit test with Verilator; exits non-zero on failure.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/reset_sync}
command -v verilator >/dev/null || { echo "FAIL reset_sync: verilator not found"; exit 1; }
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_reset_sync --Mdir "$build" -o tb_reset_sync \
  "$rtl/ces_reset_sync.sv" "$(dirname "$0")/tb_reset_sync.sv" > "$build/build.log" 2>&1 \
  || { echo "FAIL reset_sync: build failed, see $build/build.log"; exit 1; }
"$build/tb_reset_sync" | tee "$build/run.log"
grep -q "^PASS reset_sync" "$build/run.log"
