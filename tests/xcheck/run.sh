#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/xcheck/run.sh [--selftest]" >&2
  exit 2
}

selftest=0
for argument in "$@"; do
  case $argument in
    --selftest) selftest=1 ;;
    *) usage ;;
  esac
done

build=${XCHECK_BUILD:-build/xcheck}
seconds_allowed=${XCHECK_TIMEOUT:-900}
start=$(date +%s.%N)

elapsed() {
  awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

fail() {
  echo "xcheck: $*" >&2
  echo "XCHECK FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f design.json ] || fail "design.json not found"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || fail "design.json has no macro list"
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL files"
[ ${#macros[@]} -gt 0 ] || fail "design.json lists no macros"

models=()
for macro in "${macros[@]}"; do
  models+=("$sram/$macro.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
libraries=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
bench=tests/xcheck/xcheck_tb.sv
for file in "${rtl[@]}" "${models[@]}" "${libraries[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"

# BUILD
# SYNTHESIS leaves out the RTL's concurrent assertions, which Icarus cannot parse. FUNCTIONAL selects
# the zero-delay body of the SRAM models.
compile() {
  local name=$1
  shift
  local log=$build/$name.compile.log
  if ! timeout "$seconds_allowed" iverilog -g2012 -DSYNTHESIS -DFUNCTIONAL -s xcheck_tb \
      -o "$build/$name.vvp" "${models[@]}" "$@" "$bench" -l "${libraries[0]}" -l "${libraries[1]}" \
      > "$log" 2>&1; then
    # The kit's cell file draws one "sorry" line per edge-sensitive specify path, which is noise here
    grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_\* processes' "$log" \
      | head -40 >&2
    echo "xcheck: Icarus did not compile $name, see $log" >&2
    return 1
  fi
}

# RUN
# A run passes only when the simulation ends by itself with a single verdict line, XCHECK PASS
simulate() {
  local name=$1
  local binary=$2
  shift 2
  local log=$build/$name.log
  local status=0
  timeout "$seconds_allowed" vvp -n "$build/$binary.vvp" "$@" > "$log" 2>&1 || status=$?
  grep -v -e '\$finish called' "$log" | sed -n '/^tp_ready /,$p'
  if [ $status -eq 124 ]; then
    echo "xcheck: $name timed out after $seconds_allowed s" >&2
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "xcheck: vvp exited with $status on $name, see $log" >&2
    return 1
  fi
  [ "$(grep -c '^XCHECK ' "$log")" -eq 1 ] && grep -q '^XCHECK PASS$' "$log"
}

sources=("${rtl[@]}")
if ! compile design "${sources[@]}"; then
  fail "the RTL does not compile in Icarus"
fi

if [ $selftest -eq 0 ]; then
  verdict=PASS
  simulate design design || verdict=FAIL
  echo "xcheck: $verdict in $(elapsed) s"
  [ $verdict = PASS ]
  exit
fi

# SELF-TEST
# Each bad input must fail on an unknown output, not on traffic or a time-out
rejected() {
  local log=$build/$1.log
  grep -q '^XCHECK FAIL' "$log" && grep -E -q '^(tp_ready|link_|scan_out).* [1-9][0-9]* unknown.*FAIL$' "$log"
}

broken=0

echo "selftest: link_rst_n left unknown by the bench"
if simulate bad_link_reset design +bad_link_reset +segment_cycles=300 > "$build/bad_link_reset.table"; then
  echo "selftest: the check passed with link_rst_n unknown" >&2
  broken=1
fi
grep FAIL "$build/bad_link_reset.table" || true
rejected bad_link_reset || { echo "selftest: link_rst_n unknown was not caught as an unknown output" >&2; broken=1; }

# The skid count of ingress loses its reset, so tp_ready turns unknown
echo "selftest: ingress skid_count without reset"
rm -rf "$build/mutant"
mkdir -p "$build/mutant"
mutant=()
for file in "${sources[@]}"; do
  cp "$file" "$build/mutant/"
  mutant+=("$build/mutant/$(basename "$file")")
done
before=$(wc -l < "$build/mutant/ingress.sv")
sed -i "/^      skid_count <= '0;$/d" "$build/mutant/ingress.sv"
after=$(wc -l < "$build/mutant/ingress.sv")
[ $((before - after)) -eq 1 ] || fail "selftest: the skid_count reset line was not found exactly once"
compile mutant "${mutant[@]}" || fail "selftest: the mutant does not compile"
if simulate mutant mutant +segment_cycles=300 > "$build/mutant.table"; then
  echo "selftest: the check passed with skid_count unreset" >&2
  broken=1
fi
grep FAIL "$build/mutant.table" || true
rejected mutant || { echo "selftest: the unreset skid_count was not caught as an unknown output" >&2; broken=1; }

if [ $broken -eq 0 ]; then
  echo "selftest: both bad inputs rejected in $(elapsed) s"
else
  echo "selftest: FAIL in $(elapsed) s"
fi
[ $broken -eq 0 ]
