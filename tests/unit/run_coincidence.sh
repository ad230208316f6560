#!/bin/bash
# Builds and runs the coincidence testbench with a full ring. RTL_DIR selects another RTL folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
rtl=${RTL_DIR:-$root/rtl}
top=coincidence_full_tb
mkdir -p "$build"

for required in "$rtl/lect_pkg.sv" "$rtl/coincidence.sv"; do
  if [ ! -f "$required" ]; then
    echo "FAIL $top: missing $required"
    exit 1
  fi
done

rm -rf "$build/$top"
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -Mdir "$build/$top" -o "$top" \
  "$rtl/lect_pkg.sv" "$rtl/coincidence.sv" "$root/tests/unit/$top.sv" > "$build/$top.build.log" 2>&1 || {
    tail -20 "$build/$top.build.log"
    echo "FAIL $top: build failed"
    exit 1
  }

set +e
timeout 600 "$build/$top/$top" | tee "$build/$top.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q "^PASS $top" "$build/$top.log" || grep -q "^FAIL" "$build/$top.log"; then
  echo "FAIL $top: exit status $status"
  exit 1
fi
