#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
labels=${1:-64}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/plane_unit/labels_$labels
for file in "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
# With "spoil NAME" as second argument the plane engine is built from a copy with a known fault in
# its horizon choice, and this script passes only if a horizon check of the unit test fails on it.
engine=rtl/plane_engine.sv
if [ "${2:-}" = spoil ]; then
  spoil=${3:?usage: run_plane.sh LABELS spoil corner_without_record|corner_present_time}
  out=$out/spoil_$spoil
  mkdir -p "$out"
  engine=$out/plane_engine.sv
  python3 - rtl/plane_engine.sv "$engine" "$spoil" <<'SPOIL' || exit 1
import sys
spoils = {
    # The corner is chosen in the cycle after its record has left the head
    'corner_without_record': ('    take_corner = cluster_valid && corner_least;\n',
                              '    take_corner = corner_least;\n'),
    # The corner is compared with the plane time of the edge before instead of its next value
    'corner_present_time': ('(cluster.corner_tick < plane_time_now)', '(cluster.corner_tick < plane_time)'),
}
text = open(sys.argv[1]).read()
if sys.argv[3] not in spoils:
    sys.exit(f'FAIL: no spoil named {sys.argv[3]}')
old, new = spoils[sys.argv[3]]
if text.count(old) != 1:
    sys.exit(f'FAIL: spoil point of {sys.argv[3]} not found')
open(sys.argv[2], 'w').write(text.replace(old, new))
SPOIL
fi
mkdir -p "$out"
verilator --binary --timing --assert -j 4 --threads 1 ${TRACE:+--trace-fst} -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module plane_tb -GLABELS="$labels" --Mdir "$out" -o plane_tb \
  rtl/lect_pkg.sv rtl/label_table.sv rtl/channel_table.sv rtl/accumulator.sv rtl/closer.sv \
  "$engine" rtl/cluster_cuts.sv rtl/channel_bank.sv rtl/accumulator_bank.sv rtl/clock_gate.sv \
  tests/unit/sg13g2_slgcp_1.sv tests/unit/plane_tb.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "FAIL: build"
  exit 1
}
# With "bad" as second argument the testbench expects one wrong value, and
# this script passes only if the testbench reports the mismatch.
if [ "${2:-}" = bad ]; then
  "$out/plane_tb" +bad_expectation > "$out/bad.log" 2>&1 || true
  if grep -q '^PASS' "$out/bad.log"; then
    echo "FAIL: the testbench missed a wrong expected value"
    exit 1
  fi
  grep '^FAIL' "$out/bad.log" | head -3
  echo "bad-input run failed as it must"
  exit 0
fi
# With "badgate" as second argument the clock gate is held closed for three
# cycles of work, and this script passes only if the gate assertion reports it.
if [ "${2:-}" = badgate ]; then
  "$out/plane_tb" +bad_gate > "$out/badgate.log" 2>&1 || true
  if ! grep -q 'gate_covers_work' "$out/badgate.log"; then
    echo "FAIL: the gate assertion missed a closed gate with work in the engine"
    exit 1
  fi
  grep 'gate_covers_work' "$out/badgate.log" | head -1
  echo "bad-gate run failed as it must"
  exit 0
fi
if [ "${2:-}" = spoil ]; then
  "$out/plane_tb" > "$out/run.log" 2>&1 || true
  if grep -v '^-' "$out/run.log" | tail -1 | grep -q '^PASS'; then
    echo "FAIL: the unit test passed the plane engine spoiled by $spoil"
    exit 1
  fi
  if ! grep -q -E 'horizon_exact|FAIL (plane horizon|record with corner|corner alone)' "$out/run.log"; then
    echo "FAIL: the spoiled run ($spoil) failed without a horizon check"
    exit 1
  fi
  grep -E 'horizon_exact|FAIL (plane horizon|record with corner|corner alone)' "$out/run.log" | head -2
  echo "spoiled run ($spoil) failed as it must"
  exit 0
fi
"$out/plane_tb" | tee "$out/run.log"
grep -v '^-' "$out/run.log" | tail -1 | grep -q '^PASS' || exit 1
