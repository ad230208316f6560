#!/usr/bin/env bash
# Induction that the plane FIFO keeps the rules that the horizon run assumes (usage: prove_fifo_rules.sh [--selftest]).
set -euo pipefail
cd "$(dirname "$0")/../.."

selftest=0
case ${1:-} in
  '') ;;
  --selftest) selftest=1 ;;
  *) echo "usage: tests/formal/prove_fifo_rules.sh [--selftest]" >&2
     exit 2 ;;
esac
depth=${FIFO_DEPTH:-6}
seconds_allowed=${FIFO_TIMEOUT:-1200}
build=${FORMAL_BUILD:-build/formal}/fifo_rules
[ $selftest -eq 0 ] || build=${build}_selftest

fail() {
  echo "fifo rules: $*" >&2
  echo "PROOF FAIL fifo_rules"
  exit 1
}

for tool in yosys sby python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$build"
mkdir -p "$build"

# SPOILED COPY
# The self-test drops the pushed hit from the flag, so that a stored hit reaches the flag one edge
# after the stream time that it sets
fifo=rtl/plane_fifo.sv
if [ $selftest -eq 1 ]; then
  fifo=$build/plane_fifo.sv
  python3 - rtl/plane_fifo.sv "$fifo" <<'SPOIL' || fail "spoil not applied"
import sys
old = "  assign stored_hit = (stored_hits != 3'd0) | hit_pushed;\n"
text = open(sys.argv[1]).read()
if text.count(old) != 1:
    sys.exit(1)
open(sys.argv[2], 'w').write(text.replace(old, "  assign stored_hit = (stored_hits != 3'd0);\n"))
SPOIL
fi

# FLAT DESIGN
cat > "$build/flat.ys" <<EOF
read_slang --top fifo_rules rtl/lect_pkg.sv $fifo tests/formal/fifo_rules.sv
hierarchy -top fifo_rules
proc
flatten
opt_clean
write_rtlil $build/flat.il
EOF
yosys -q -l "$build/flat.log" "$build/flat.ys" > /dev/null 2>&1 || fail "yosys could not read the design, see $build/flat.log"
if grep -q 'Wunconnected-input-port' "$build/flat.log"; then
  fail "an input port has no connection in the harness, see $build/flat.log"
fi

# INDUCTION
cat > "$build/rules.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil flat.il
hierarchy -top fifo_rules

[files]
$build/flat.il
EOF
status=0
timeout "$seconds_allowed" sby -f "$build/rules.sby" > "$build/rules.out" 2>&1 || status=$?
[ $status -ne 124 ] || fail "timed out after $seconds_allowed s, see $build/rules.out"
grep -E 'summary|DONE' "$build/rules.out" | sed 's/^SBY [0-9:]* //' || true

# Only a failure of the base case is a real trace from reset
failed=$(sed -n 's/.*basecase: .*Assert failed in fifo_rules: \([A-Za-z_.]*\).*/\1/p' "$build/rules.out" | head -1)
if [ $selftest -eq 1 ]; then
  [ -n "$failed" ] || fail "selftest: the FIFO whose flag misses the pushed hit was not found failing"
  echo "fifo rules: selftest PASS, the FIFO whose flag misses the pushed hit fails $failed"
  exit 0
fi
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$build/rules.out"; then
  echo "PROOF PASS fifo_rules (induction, depth $depth)"
  exit 0
fi
[ -z "$failed" ] || fail "$failed fails from reset, see $build/rules.out"
fail "the rules were not proven at depth $depth, see $build/rules.out"
