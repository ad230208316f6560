#!/bin/sh
# Replays a case stream through one plane engine and its cuts (usage: run_plane_case.sh CASE PLANE [LABELS] [bad]).
set -e
cd "$(dirname "$0")/../.."
name=${1:?usage: run_plane_case.sh CASE PLANE [LABELS]}
plane=${2:?usage: run_plane_case.sh CASE PLANE [LABELS]}
labels=${3:-48}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${PLANE_BUILD:-build/plane_unit}/case_$labels
for file in "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "tests/cases/$name.in" "tests/cases/$name.exp"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$out"
binary=$out/plane_case_tb
stale=0
[ -x "$binary" ] || stale=1
for file in rtl/*.sv tests/unit/plane_case_tb.sv; do
  [ "$file" -nt "$binary" ] && stale=1
done
if [ $stale -eq 1 ]; then
  verilator --binary --timing --assert -j 4 --threads 1 ${TRACE:+--trace-fst} -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module plane_case_tb -GLABELS="$labels" --Mdir "$out" -o plane_case_tb \
    rtl/lect_pkg.sv rtl/label_table.sv rtl/channel_table.sv rtl/accumulator.sv rtl/closer.sv \
    rtl/plane_engine.sv rtl/cluster_cuts.sv rtl/channel_bank.sv rtl/accumulator_bank.sv rtl/clock_gate.sv \
    tests/unit/sg13g2_slgcp_1.sv tests/unit/plane_case_tb.sv \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "FAIL: build"
    exit 1
  }
fi
log=$out/${name}_$plane.log
# With "bad" as fourth argument one expected record is corrupted, and this
# script passes only if the testbench reports the mismatch.
if [ "${4:-}" = bad ]; then
  "$binary" +case="$name" +plane="$plane" +bad_expectation > "$log" 2>&1 || true
  if grep -v '^-' "$log" | tail -1 | grep -q '^PASS'; then
    echo "FAIL: the testbench missed a corrupted expected record"
    exit 1
  fi
  grep '^FAIL' "$log" | head -3
  echo "bad-input run failed as it must"
  exit 0
fi
"$binary" +case="$name" +plane="$plane" ${TRACE:++trace} > "$log" 2>&1 || true
grep -v '^-' "$log" | tail -25
grep -v '^-' "$log" | tail -1 | grep -q '^PASS'
