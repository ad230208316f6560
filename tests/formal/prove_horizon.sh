#!/usr/bin/env bash
# Bounded check that the plane horizon loads the least of its four terms (usage: prove_horizon.sh [--selftest | --induction | --cover | --spoil NAME]).
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=bmc
spoil=
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --induction) mode=prove ;;
    --cover) mode=cover ;;
    --selftest) selftest=1; spoil=root_left_out ;;
    --spoil) spoil=${2:?--spoil needs a name}; shift ;;
    *) echo "usage: tests/formal/prove_horizon.sh [--selftest | --induction | --cover | --spoil corner_without_record|corner_present_time|root_left_out]" >&2
       exit 2 ;;
  esac
  shift
done
depth=${HORIZON_DEPTH:-25}
gap=${HORIZON_GAP:-8}
time_span=${HORIZON_TIME_SPAN:-61}
seconds_allowed=${HORIZON_TIMEOUT:-2400}
build=${FORMAL_BUILD:-build/formal}/horizon_${mode}${spoil:+_$spoil}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "horizon: $*" >&2
  echo "PROOF FAIL horizon"
  exit 1
}

# TOOLS AND FILES
for tool in yosys sby python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$build"
mkdir -p "$build"

# SPOILED COPY
engine=rtl/plane_engine.sv
if [ -n "$spoil" ]; then
  engine=$build/plane_engine.sv
  python3 - rtl/plane_engine.sv "$engine" "$spoil" <<'SPOIL' || fail "spoil $spoil not applied"
import sys
spoils = {
    'corner_without_record': ('    take_corner = cluster_valid && corner_least;\n', '    take_corner = corner_least;\n'),
    'corner_present_time': ('(cluster.corner_tick < plane_time_now)', '(cluster.corner_tick < plane_time)'),
    'root_left_out': ('    root_least = root_before_decision && root_before_plane;\n', "    root_least = 1'b0;\n"),
}
text = open(sys.argv[1]).read()
old, new = spoils[sys.argv[3]]
if text.count(old) != 1:
    sys.exit(1)
open(sys.argv[2], 'w').write(text.replace(old, new))
SPOIL
fi

# FLAT DESIGN
# The macros are their kit's functional models. The clock gate stays a black box until its flops
# have been moved onto the core clock with its enable. The record that the accumulator reads out
# is cut free. The horizon takes nothing from it but the tick span, and any span of 7 bits is one
# that the closer's bound must cover, so the cut drops both accumulator macros and their arithmetic
# and leaves every behaviour of the real record in reach.
cat > "$build/clock_gate_cell.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOF
cat > "$build/flat.ys" <<EOF
read_verilog -DFUNCTIONAL $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
read_verilog -DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
read_verilog -lib $build/clock_gate_cell.v
read_slang --top horizon_formal -G GAP=$gap -G TIME_SPAN=$time_span rtl/lect_pkg.sv rtl/label_table.sv \
  rtl/channel_table.sv rtl/accumulator.sv rtl/closer.sv $engine rtl/channel_bank.sv rtl/accumulator_bank.sv \
  rtl/clock_gate.sv tests/formal/horizon_formal.sv
hierarchy -top horizon_formal
proc
flatten
cutpoint w:u_engine.close_record
opt_expr
opt_clean
write_rtlil $build/flat.il
EOF
yosys -q -l "$build/flat.log" "$build/flat.ys" > /dev/null 2>&1 || fail "yosys could not read the design, see $build/flat.log"
# An input that the harness leaves open is a free signal with no rule, so the run stops on it
if grep -q 'Wunconnected-input-port' "$build/flat.log"; then
  fail "$(grep -o "input port '[a-z_]*' has no connection" "$build/flat.log" | head -1) in the harness"
fi
python3 tests/formal/gate_enables.py "$build/flat.il" "$build/gated.il" || fail "clock gate not resolved"

run_sby() {
  local name=$1
  local status=0
  timeout "$seconds_allowed" sby -f "$build/$name.sby" > "$build/$name.out" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    # Steps whose assertions were checked before the one in progress hold
    local last=$(grep -o 'Checking assertions in step [0-9]*' "$build/$name.out" | tail -1 | grep -o '[0-9]*$')
    fail "$name timed out after $seconds_allowed s with step ${last:-0} in progress, see $build/$name.out"
  fi
  grep -E 'summary|DONE' "$build/$name.out" | sed 's/^SBY [0-9:]* //' || true
  return $status
}

if [ $mode = prove ]; then
  # INDUCTION
  # The base case starts at reset, the step from any state that meets the check for depth cycles
  cat > "$build/induction.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil gated.il
hierarchy -top horizon_formal
chformal -cover -remove

[files]
$build/gated.il
EOF
  status=0
  run_sby induction || status=$?
  if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$build/induction.out"; then
    echo "PROOF PASS horizon (induction, depth $depth, gap $gap)"
    exit 0
  fi
  fail "induction at depth $depth did not close, see $build/induction.out"
fi

# START STATE
# The channel table clear takes 64 cycles after reset, so the bounded run starts from the state
# that a simulation of reset and the clear reaches with every input at 0. The simulation replays a
# witness of those inputs.
python3 - "$build/quiet.yw" <<'WITNESS'
import json
import sys
inputs = [('core_reset_n', 1), ('entry_valid', 1), ('entry', 88), ('stored_hit', 1), ('stream_time', 62),
          ('cluster_ready', 1)]
signals = [{'path': ['\\' + name], 'width': width, 'offset': 0, 'init_only': False} for name, width in inputs]
steps = []
for step in range(68):
    bits = '0' * (sum(width for _, width in inputs) - 1) + ('1' if step > 0 else '0')
    steps.append({'bits': bits})
json.dump({'format': 'Yosys Witness Trace', 'clocks': [{'path': ['\\core_clk'], 'edge': 'posedge', 'offset': 0}],
           'signals': signals, 'steps': steps}, open(sys.argv[1], 'w'))
WITNESS
yosys -q -l "$build/start.log" -p "read_rtlil $build/gated.il; hierarchy -top horizon_formal; chformal -lower; \
  sim -r $build/quiet.yw -w -q; write_rtlil $build/start.il" > /dev/null 2>&1 \
  || fail "the start state could not be simulated, see $build/start.log"
python3 - "$build/start.il" <<'CHECK' || fail "the start state has not cleared the channel table"
import re
import sys
text = open(sys.argv[1]).read()
def init(name):
    found = re.search(r"attribute \\init (\S+)\n\s*wire (?:width \d+ )?(?:offset \d+ )?\\" + re.escape(name) + "\n", text)
    return found and found.group(1)
if init('u_engine.tables_cleared') != "1'1" or init('u_engine.u_channel_table.clearing') != "1'0":
    sys.exit(1)
# A memory that was never written starts with any content
kept = re.sub(r"  cell \$meminit \S+\n(?:    .*\n)*?    connect \\DATA \d+'x\n  end\n", '', text)
if "'x" in ''.join(re.findall(r"connect \\DATA \S+", kept)):
    sys.exit(1)
open(sys.argv[1], 'w').write(kept)
CHECK

# REACH
# The first cycle at which a record reaches the head, and at which its corner is chosen
if [ $mode = cover ]; then
  cat > "$build/reach.sby" <<EOF
[options]
mode cover
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil start.il
hierarchy -top horizon_formal

[files]
$build/start.il
EOF
  run_sby reach || true
  grep -q 'reached cover statement' "$build/reach.out" || fail "no cover statement reached in $depth cycles"
  sed -n 's/.*reached cover statement horizon_formal\.\([a-z_]*\) .* step \([0-9]*\)$/horizon: \1 reached at step \2/p' \
    "$build/reach.out"
  exit 0
fi

# BOUNDED RUN
# The assumptions hold for an idle input at every step, so the run skips their own check
cat > "$build/bounded.sby" <<EOF
[options]
mode bmc
depth $depth

[engines]
smtbmc --nopresat yices

[script]
read_rtlil start.il
hierarchy -top horizon_formal
chformal -cover -remove

[files]
$build/start.il
EOF
status=0
run_sby bounded || status=$?
# The step is the one whose check was in progress when the engine reported the failure
failed_step=$(awk '/Checking assertions in step/ { step = $NF; sub(/\.+$/, "", step) }
  /Assert failed in horizon_formal: horizon_exact$/ { print step; exit }' "$build/bounded.out")
if [ $selftest -eq 1 ]; then
  if [ -n "$failed_step" ]; then
    echo "horizon: selftest PASS, the plane engine that never chooses the root term fails at step $failed_step"
    exit 0
  fi
  fail "selftest: the spoiled plane engine was not found failing within $depth cycles"
fi
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$build/bounded.out"; then
  echo "BOUNDED PASS horizon ($depth cycles after the channel table clear, gap $gap, times below 2^$time_span)"
  exit 0
fi
[ -z "$failed_step" ] || fail "horizon_exact fails at step $failed_step, trace in $build/bounded/engine_0"
fail "bounded run failed or was undecided, see $build/bounded.out"
