#!/bin/bash
# Builds the burst counter's unit testbench, runs it, and runs it again with each testbench mutant, which must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

for required in "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$required" ]; then
    echo "FAIL: missing $required"
    exit 1
  fi
done

# BUILD
rm -rf "$build/burst_tb"
verilator --binary --timing --assert -j "${TB_JOBS:-4}" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module burst_tb -Mdir "$build/burst_tb" -o burst_tb \
  "$root/rtl/lect_pkg.sv" "$root/rtl/burst_counter.sv" "$root/rtl/ring_ram.sv" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/burst_tb.sv" > "$build/burst_tb.build.log" 2>&1 || {
    tail -20 "$build/burst_tb.build.log"
    echo "FAIL burst_tb: build failed"
    exit 1
  }

# RUNS
status=0
timeout 600 "$build/burst_tb/burst_tb" | tee "$build/burst_tb.log" || true
if ! grep -q "^PASS burst_tb" "$build/burst_tb.log" || grep -q "^FAIL" "$build/burst_tb.log"; then
  echo "FAIL burst_tb"
  status=1
fi

# A mutant passes only if the testbench fails on it
for mutant in drop_next skip_held; do
  log=$build/burst_tb.$mutant.log
  timeout 600 "$build/burst_tb/burst_tb" +mutant=$mutant > "$log" 2>&1 || true
  if grep -q "^FAIL burst_tb: [0-9]* mismatches" "$log" && ! grep -q "^PASS burst_tb" "$log"; then
    echo "selftest $mutant: the testbench fails, as it must ($(grep -c '^FAIL cycle' "$log") mismatches)"
  else
    echo "FAIL selftest $mutant: the testbench did not fail, see $log"
    status=1
  fi
done
exit $status
