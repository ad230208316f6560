#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/equiv/run_rtl_equiv.sh MODULE REVISION [--selftest]" >&2
  exit 2
}

[ $# -ge 2 ] && [ $# -le 3 ] || usage
module=$1
revision=$2
selftest=0
if [ $# -eq 3 ]; then
  [ "$3" = --selftest ] || usage
  selftest=1
fi

build=${EQUIV_BUILD:-build/equiv}/$module
seconds_allowed=${EQUIV_TIMEOUT:-600}

fail() {
  echo "equiv: $*" >&2
  echo "EQUIV FAIL $module"
  exit 1
}

# TOOLS AND FILES
for tool in yosys git python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "design.json not found"
git rev-parse --verify --quiet "$revision^{commit}" > /dev/null || fail "revision $revision not found"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || fail "design.json has no macro list"
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL files"
grep -l -E "^module $module\b" "${rtl[@]}" > /dev/null || fail "no RTL file defines module $module"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for macro in "${macros[@]}"; do
  [ -f "$sram/$macro.v" ] || fail "$sram/$macro.v not found"
done

# SOURCES
# The old revision gives the gold design and the working tree the gate, each read whole
rm -rf "$build"
mkdir -p "$build/gold" "$build/gate"
gold=()
gate=()
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "$file not found"
  git show "$revision:$file" > "$build/gold/$(basename "$file")" 2> /dev/null \
    || fail "$file is not in revision $revision"
  cp "$file" "$build/gate/"
  gold+=("$build/gold/$(basename "$file")")
  gate+=("$build/gate/$(basename "$file")")
done

# EQUIV_GOLD_EDIT names a script that rewrites the old module in place, for a change that equals the
# old design with an input delayed
if [ -n "${EQUIV_GOLD_EDIT:-}" ]; then
  [ -f "$EQUIV_GOLD_EDIT" ] || fail "$EQUIV_GOLD_EDIT not found"
  edited=$(grep -l -E "^module $module\b" "${gold[@]}" | head -1)
  python3 "$EQUIV_GOLD_EDIT" "$edited" || fail "gold edit $EQUIV_GOLD_EDIT failed"
  echo "equiv: gold $module edited by $EQUIV_GOLD_EDIT"
fi

# A deliberately broken gate, a flipped reset value, must be found unequal
if [ $selftest -eq 1 ]; then
  target=$(grep -l -E "^module $module\b" "${gate[@]}" | head -1)
  before=$(md5sum < "$target")
  python3 - "$target" <<'EOF' || fail "selftest: no reset value of 1'b0 to flip"
import re
import sys
path = sys.argv[1]
text = open(path).read()
start = re.search(r'if \(!\w*reset_n\) begin\n', text)
match = start and re.compile(r"<= 1'b0;").search(text, start.end())
if match is None:
    sys.exit(1)
open(path, 'w').write(text[:match.start()] + "<= 1'b1;" + text[match.end():])
EOF
  [ "$(md5sum < "$target")" != "$before" ] || fail "selftest: the mutation did not change $target"
fi

# YOSYS
# The macros and the clock-gate cell stay black boxes, and their pins become ports of both designs so
# that equiv_make pairs them. Asynchronous resets are turned into synchronous ones on both sides,
# because the induction cannot model them.
cat > "$build/clock_gate_cell.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOF

prepare() {
  local name=$1
  shift
  for macro in "${macros[@]}"; do
    echo "read_verilog -lib -DFUNCTIONAL $sram/$macro.v"
  done
  echo "read_verilog -lib $build/clock_gate_cell.v"
  echo "read_slang --top $module $*"
  echo "hierarchy -top $module"
  echo "proc"
  echo "flatten"
  echo "memory -nomap"
  echo "memory_map"
  echo "opt_clean"
  echo "expose -evert t:RM_IHPSG13_*"
  echo "expose -evert t:sg13g2_slgcp_1"
  echo "async2sync"
  echo "opt_clean"
  echo "rename $module $name"
  echo "design -stash $name"
}

script=$build/equiv.ys
{
  prepare gold "${gold[@]}"
  prepare gate "${gate[@]}"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 5"
  echo "equiv_induct -seq 5"
  echo "equiv_status"
} > "$script"

log=$build/equiv.log
status=0
timeout "$seconds_allowed" yosys -q -l "$log" -s "$script" > /dev/null 2>&1 || status=$?
[ $status -ne 124 ] || fail "yosys timed out after $seconds_allowed s, see $log"
[ $status -eq 0 ] || fail "yosys exited with $status, see $log"

# VERDICT
found=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$log" | tail -1)
proven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven\.$/\1 \2/p' "$log" | tail -1)
[ -n "$found" ] || fail "no equiv_status count in $log"
[ "$found" -gt 0 ] || fail "equiv_make paired no signals, see $log"
[ -n "$proven" ] || fail "no proven count in $log"
unproven=${proven#* }
echo "equiv: $module against $revision, $found paired signals, ${proven% *} proven, $unproven unproven"

if [ $selftest -eq 1 ]; then
  if [ "$unproven" -eq 0 ]; then
    echo "equiv: selftest FAIL, the broken $module was proven equal" >&2
    exit 1
  fi
  echo "equiv: selftest PASS, the broken $module was not proven equal"
  exit 0
fi

if [ "$unproven" -ne 0 ]; then
  # An unproven signal is a difference or a proof that did not close within five cycles
  grep -E '^ *Unproven \$equiv' "$log" | head -20 >&2 || true
  fail "$unproven signals not proven equal (different, or undecided at depth 5), see $log"
fi
echo "EQUIV PASS $module"
