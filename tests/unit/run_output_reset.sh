#!/bin/bash
# Builds the output FIFO's core reset testbench and runs one check: framing or macro.
# RTL_DIR selects another RTL folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
rtl=${RTL_DIR:-$root/rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
top=output_reset_tb
check=${1:-}

case "$check" in
  framing|macro) ;;
  *) echo "usage: tests/unit/run_output_reset.sh framing|macro"; exit 2 ;;
esac

sources=("$rtl/lect_pkg.sv" "$rtl/synchronizer.sv" "$rtl/reset_synchronizer.sv" "$rtl/fifo_ram.sv"
         "$rtl/output_arbiter.sv" "$rtl/output_fifo.sv"
         "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$root/tests/unit/$top.sv")
for required in "${sources[@]}"; do
  if [ ! -f "$required" ]; then
    echo "FAIL $top: missing $required"
    exit 1
  fi
done
mkdir -p "$build"

# BUILD
rm -rf "$build/$top"
verilator --binary --timing --assert -j 2 --threads 1 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module "$top" -Mdir "$build/$top" -o "$top" "${sources[@]}" > "$build/$top.build.log" 2>&1 || {
    tail -30 "$build/$top.build.log"
    echo "FAIL $top: build failed"
    exit 1
  }

# RUN
log=$build/$top.$check.log
set +e
timeout 600 "$build/$top/$top" +check="$check" > "$log" 2>&1
status=$?
set -e
grep -v -e ' INFO trial ' -e ' ERROR ' "$log" || true
grep -m 5 ' ERROR ' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS $top $check" "$log" || grep -q "^FAIL" "$log"; then
  echo "FAIL $top $check: exit status $status, see $log"
  exit 1
fi
