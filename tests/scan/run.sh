#!/bin/bash
# Usage: tests/scan/run.sh [--selftest] NETLIST
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/scan

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
[ $# -eq 1 ] || fail "usage: tests/scan/run.sh [--selftest] NETLIST"
NETLIST=$(realpath -e "$1" 2>/dev/null) || fail "missing netlist $1"
BUILD=${SCAN_BUILD:-$ROOT/build/scan}
BUILD_TIMEOUT=${SCAN_BUILD_TIMEOUT:-3600}
RUN_TIMEOUT=${SCAN_RUN_TIMEOUT:-3600}
SIMULATOR=${SCAN_SIMULATOR:-verilator}
JOBS=4

# TOOLS AND KIT
case $SIMULATOR in
  verilator) tools="verilator" ;;
  icarus) tools="iverilog vvp" ;;
  *) fail "SCAN_SIMULATOR must be verilator or icarus, not $SIMULATOR" ;;
esac
for tool in python3 yosys timeout $tools; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$LIBERTY" ] || fail "missing Liberty $LIBERTY"
SRAM_LIBERTY=$(ls "$KIT"/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib 2>/dev/null)
[ -n "$SRAM_LIBERTY" ] || fail "missing SRAM Liberty in $KIT/sg13g2_sram/lib"
mkdir -p "$BUILD"

# Keep an unchanged file's time stamp, so that the simulation is only rebuilt when an input changes.
replace_if_changed() {
  if cmp -s "$1.new" "$1"; then
    rm -f "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

# CELL MODELS
# Functions come from the Liberty. It has no function for the clock gates' latch, so those two cells are left out here and the scan gate is modelled in tests/scan.
yosys -q -l "$BUILD/models.log" -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $BUILD/cells.v.new" \
  > /dev/null 2>&1 || fail "cell models from $LIBERTY, see $BUILD/models.log"
replace_if_changed "$BUILD/cells.v"
ignored=$(grep -o 'Ignoring cell [a-z0-9_]*' "$BUILD/models.log" | awk '{print $3}' | sort | tr '\n' ' ')
[ "$ignored" = "sg13g2_lgcp_1 sg13g2_slgcp_1 " ] || fail "read_liberty left out other cells: $ignored"
# SRAM macros are empty boxes, so their outputs read as 0 and never reach a scan input.
blackbox_script=$(for lib in $SRAM_LIBERTY; do printf 'read_liberty -lib %s; ' "$lib"; done)
yosys -q -l "$BUILD/sram.log" -p "${blackbox_script}write_verilog -noattr -blackboxes $BUILD/sram.v.new" \
  > /dev/null 2>&1 || fail "SRAM boxes, see $BUILD/sram.log"
replace_if_changed "$BUILD/sram.v"

# Trace the chains of a netlist and write its wrapper. Returns 0 for sound chains and 3 for faulty ones.
trace() {
  local netlist=$1 work=$2
  shift 2
  mkdir -p "$work"
  timeout 600 python3 "$HERE/scan_chains.py" "$netlist" --liberty "$LIBERTY" \
    --json "$work/chains.json" --harness "$work/scan_harness.sv.new" "$@"
  local status=$?
  [ $status -eq 124 ] && fail "scan trace of $netlist timed out"
  [ $status -eq 0 ] || [ $status -eq 3 ] || fail "scan trace of $netlist could not run"
  replace_if_changed "$work/scan_harness.sv"
  return $status
}

# Build and run the shift simulation of one netlist with the chain lengths in a report.
simulate() {
  local netlist=$1 work=$2 lengths=$3
  local plusargs status start built
  plusargs=$(python3 -c '
import json, sys
for chain in json.load(open(sys.argv[1]))["chains"]:
    print("+length%d=%d +inverted%d=%d" % (chain["chain"], chain["length"], chain["chain"], chain["inverted"]), end=" ")
' "$lengths") || fail "no chain lengths in $lengths"

  local sources=("$BUILD/cells.v" "$BUILD/sram.v" "$HERE/sg13g2_slgcp_1.v" "$netlist" "$work/scan_harness.sv" "$HERE/scan_tb.sv")
  local model=$work/$SIMULATOR/scan_tb
  local stale=0
  for source in "${sources[@]}" "$0"; do
    [ "$source" -nt "$model" ] && stale=1
  done
  start=$SECONDS
  if [ $stale -eq 1 ]; then
    rm -rf "$work/$SIMULATOR"
    mkdir -p "$work/$SIMULATOR"
    if [ "$SIMULATOR" = verilator ]; then
      # The model is compiled without C++ optimization. At 180,000 cells that cuts the build from about 11 to 5 minutes, and the shift still runs in seconds.
      timeout "$BUILD_TIMEOUT" verilator --binary --timing -j $JOBS --threads 1 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        --top-module scan_tb --Mdir "$work/verilator" -o scan_tb "${sources[@]}" > "$work/build.log" 2>&1
    else
      timeout "$BUILD_TIMEOUT" iverilog -g2012 -s scan_tb -o "$model" "${sources[@]}" > "$work/build.log" 2>&1
    fi
    status=$?
    [ $status -eq 124 ] && fail "$SIMULATOR build timed out after $BUILD_TIMEOUT s, see $work/build.log"
    [ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "$SIMULATOR build, see $work/build.log"; }
    echo "built $(basename "$netlist") for $SIMULATOR in $((SECONDS - start)) s"
  else
    echo "$SIMULATOR model of $(basename "$netlist") is up to date"
  fi

  # Verilator starts every flop from a random value and Icarus from X, so nothing ahead of the pattern can stand in for it.
  built=$SECONDS
  if [ "$SIMULATOR" = verilator ]; then
    timeout "$RUN_TIMEOUT" "$model" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $plusargs > "$work/run.log" 2>&1
  else
    timeout "$RUN_TIMEOUT" vvp -n "$model" $plusargs > "$work/run.log" 2>&1
  fi
  status=$?
  cat "$work/run.log"
  echo "simulated in $((SECONDS - built)) s"
  [ $status -eq 124 ] && fail "simulation timed out after $RUN_TIMEOUT s"
  if [ $status -eq 0 ] && grep -q '^PASS scan shift' "$work/run.log"; then
    return 0
  fi
  grep -q '^\(PASS\|FAIL\) chain' "$work/run.log" || fail "simulation ended without a result, status $status"
  return 1
}

if [ $selftest -eq 0 ]; then
  trace "$NETLIST" "$BUILD/check" || fail "scan trace of $NETLIST"
  simulate "$NETLIST" "$BUILD/check" "$BUILD/check/chains.json" || fail "simulation of $NETLIST"
  echo "PASS scan shift: $NETLIST"
  exit 0
fi

# SELF-TEST
# A copy with chain 0, 3 and 5 broken must fail in exactly those chains when simulated with the intact netlist's lengths, and its trace must fail too.
trace "$NETLIST" "$BUILD/selftest" --broken "$BUILD/selftest/broken.v.new" --faults "$BUILD/selftest/faults.json" \
  || fail "self-test: the intact netlist $NETLIST does not trace"
replace_if_changed "$BUILD/selftest/broken.v"
cp "$BUILD/selftest/chains.json" "$BUILD/selftest/intact.json"
if trace "$BUILD/selftest/broken.v" "$BUILD/selftest"; then
  fail "self-test: the trace passes the broken copy"
fi
echo "self-test: the trace rejects the broken copy"
if simulate "$BUILD/selftest/broken.v" "$BUILD/selftest" "$BUILD/selftest/intact.json"; then
  fail "self-test: the simulation passes the broken copy"
fi
expected=$(python3 -c 'import json, sys; print(" ".join(str(f["chain"]) for f in sorted(json.load(open(sys.argv[1])), key=lambda f: f["chain"])))' "$BUILD/selftest/faults.json")
found=$(grep -o '^FAIL chain [0-9]*' "$BUILD/selftest/run.log" | awk '{print $3}' | sort -n | tr '\n' ' ' | sed 's/ $//')
[ "$found" = "$expected" ] || fail "self-test: simulation failed chains '$found', the copy breaks chains '$expected'"
echo "PASS scan shift self-test: the simulation fails chains $found of the broken copy and passes the rest"
