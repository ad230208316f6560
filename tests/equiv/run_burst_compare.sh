#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/equiv/run_burst_compare.sh REVISION [--selftest]" >&2
  exit 2
}

[ $# -ge 1 ] && [ $# -le 2 ] || usage
revision=$1
selftest=0
if [ $# -eq 2 ]; then
  [ "$2" = --selftest ] || usage
  selftest=1
fi

build=${EQUIV_BUILD:-build/equiv}/burst_compare
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "burst compare: $*" >&2
  echo "COMPARE FAIL burst_counter"
  exit 1
}

# SOURCES
# The frozen unit is taken from the revision and renamed, so that both stand in one testbench
for tool in verilator git timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
git rev-parse --verify --quiet "$revision^{commit}" > /dev/null || fail "revision $revision not found"
rm -rf "$build"
mkdir -p "$build"
git show "$revision:rtl/burst_counter.sv" > "$build/burst_counter_frozen.sv" 2> /dev/null \
  || fail "rtl/burst_counter.sv is not in revision $revision"
sed -i 's/^module burst_counter$/module burst_counter_frozen/' "$build/burst_counter_frozen.sv"
grep -q '^module burst_counter_frozen$' "$build/burst_counter_frozen.sv" || fail "no module burst_counter in $revision"

# BUILD
verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module burst_compare_tb -Mdir "$build/obj" -o burst_compare_tb \
  rtl/lect_pkg.sv rtl/burst_counter.sv rtl/ring_ram.sv "$build/burst_counter_frozen.sv" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/equiv/burst_source.sv tests/equiv/burst_compare_tb.sv > "$build/build.log" 2>&1 \
  || fail "build failed, see $build/build.log"

# RUN
# The selftest loses one count on its way into the new unit, which must show as a difference
log=$build/compare.log
plusargs=()
if [ $selftest -eq 1 ]; then
  plusargs=(+selftest)
fi
status=0
timeout 600 "$build/obj/burst_compare_tb" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -E '^(INFO|FAIL|PASS)' "$log" | head -20
[ $status -ne 124 ] || fail "timed out, see $log"

if [ $selftest -eq 1 ]; then
  if grep -q '^FAIL burst_compare_tb: [0-9]* differences' "$log" && ! grep -q '^PASS burst_compare_tb' "$log"; then
    echo "burst compare: selftest PASS, the lost count was found"
    exit 0
  fi
  fail "selftest: the lost count was not found, see $log"
fi
[ $status -eq 0 ] || fail "exit status $status, see $log"
grep -q '^PASS burst_compare_tb' "$log" && ! grep -q '^FAIL' "$log" || fail "differences, see $log"
echo "COMPARE PASS burst_counter against $revision"
