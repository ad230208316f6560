#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

tests=(workload merges labels core_reset link_reset backpressure config burst jump channels coincidence gap_change bin_hold queued_hit one_bank double_step
       horizon_lag read_order_jump sweep_coverage top_of_time reset_drain bin_close_point carry_pair_early rate_one_tick)
# Runs that fail on this RTL and stay in, each with its row in the design review or the run records
misses=(partner_kept ring_admission forced_pacing rate_label_pressure partner_forced forced_backpressure forced_backpressure_n3)
period_ns=${PERIOD_NS:-7.518}
build=${TB_BUILD:-build/tb}
cases=${TB_CASES:-}
labels=${TB_LABELS:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ $# -lt 1 ]; then
  echo "usage: tb/run.sh NAME [plusargs] | all | tests | selftest" >&2
  exit 2
fi

# SOURCES
if [ -n "${TB_RTL:-}" ]; then
  rtl=($TB_RTL)
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/lect_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/lect_pkg.sv$'))
fi
models=()
for macro in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "${rtl[@]}" | sort -u); do
  models+=("$sram/$macro.v")
done
if grep -q 'RM_IHPSG13_1P' "${rtl[@]}"; then
  models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi
if grep -q 'RM_IHPSG13_2P' "${rtl[@]}"; then
  models+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# Verilator ignores specify blocks, which leaves the kit models' delayed_ nets undriven. The cells
# that the RTL names are therefore copied into the build folder with those nets tied to their pins.
mkdir -p "$build"
kit_cells=$(grep -oh 'sg13g2_[a-z0-9_]*' "${rtl[@]}" | sort -u || true)
libraries=()
if [ -n "$kit_cells" ]; then
  : > "$build/kit_cells.v"
  for cell in $kit_cells; do
    awk -v name="$cell" '$1 == "module" && $2 == name {keep = 1} keep {print} $1 == "endmodule" {keep = 0}' \
      "$cells/sg13g2_stdcell.v" | sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' >> "$build/kit_cells.v"
  done
  libraries=("$cells/sg13g2_udp.v" "$build/kit_cells.v")
fi
bench=(tb/link_monitor.sv tb/lect_tb.sv)

# LABEL COUNT
# TB_LABELS builds the design with that label count and writes the model's cases for it into the
# build folder, since the committed cases are made for the design's own count.
defines=()
if [ -n "$labels" ]; then
  defines=(-DTB_LABELS="$labels")
  if [ -z "$cases" ]; then
    cases=$build/cases
  fi
  stamp=$cases/labels
  if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$labels" ] \
     || [ model/make_cases.py -nt "$stamp" ] || [ model/lect_model.py -nt "$stamp" ]; then
    mkdir -p "$build"
    python3 model/make_cases.py --labels "$labels" --cases "$cases" > "$build/make_cases.log"
    echo "$labels" > "$stamp"
  fi
fi

# BUILD
binary=$build/obj/Vlect_tb
stale=0
if [ ! -x "$binary" ] || [ "$(cat "$build/labels" 2>/dev/null)" != "$labels" ]; then
  stale=1
else
  for file in "${rtl[@]}" "${bench[@]}" tb/run.sh; do
    if [ "$file" -nt "$binary" ]; then
      stale=1
    fi
  done
fi
if [ $stale -eq 1 ]; then
  echo "building $binary"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRTL_PROBES "${defines[@]}" \
    --timescale 1ns/1ps --top-module lect_tb --threads 1 -j "${TB_JOBS:-4}" \
    -Mdir "$build/obj" "${libraries[@]}" "${models[@]}" "${rtl[@]}" \
    "${bench[@]}" > "$build/verilator.log" 2>&1 || {
      tail -30 "$build/verilator.log"
      echo "build failed, see $build/verilator.log" >&2
      exit 1
    }
  echo "$labels" > "$build/labels"
fi

# RUN
run_one() {
  local name=$1
  shift
  local log=$build/${LOG_NAME:-$name}.log
  local extra=()
  if [ -n "$cases" ]; then
    extra=(+cases="$cases")
  fi
  local start=$(date +%s.%N)
  set +e
  timeout 300 "$binary" +test="$name" "$@" "${extra[@]}" +period_ns="$period_ns" > "$log" 2>&1
  local status=$?
  set -e
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict=FAIL
  # Verilator's own closing report starts with "- " and follows the bench's last line.
  local last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  fi
  local figures=$(grep -h '^FIGURE [a-z_]*throughput_pct' "$log" | awk '{printf "%s %s%%  ", $2, $3}')
  printf '%-14s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
  [ $verdict = PASS ]
}

case $1 in
  all)
    failed=0
    total_start=$(date +%s.%N)
    for name in "${tests[@]}" "${misses[@]}"; do
      run_one "$name" || failed=$((failed + 1))
    done
    printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" $failed $((${#tests[@]} + ${#misses[@]}))
    [ $failed -eq 0 ]
    ;;
  tests)
    # The runs that must pass, without the listed misses
    failed=0
    for name in "${tests[@]}"; do
      run_one "$name" || failed=$((failed + 1))
    done
    echo "$failed of ${#tests[@]} runs failed"
    [ $failed -eq 0 ]
    ;;
  selftest)
    # Each planted fault must fail its run with the error that its check prints.
    planted=(
      "channels|+selftest_bad|BENCH FAIL"
      "labels|+selftest_case=isolated_u|^ERROR: isolated_u: "
      "labels|+selftest_case=isolated_all|^ERROR: isolated_all: "
      "labels|+selftest_throughput|^ERROR: throughput of isolated_u_throughput_pct: .* below 99.0%"
      "labels|+selftest_throughput|^ERROR: throughput of isolated_all_throughput_pct: .* below 99.0%"
      "labels|+selftest_throughput|^ERROR: throughput of isolated_v_throughput_pct: .* below 99.0%"
      "labels|+selftest_throughput|^ERROR: throughput of isolated_x_throughput_pct: .* below 99.0%"
      "labels|+selftest_case=isolated_v|^ERROR: isolated_v: "
      "labels|+selftest_case=isolated_x|^ERROR: isolated_x: "
      "labels|+selftest_case=labels_full|^ERROR: labels_full: "
      "labels|+selftest_throughput|^ERROR: throughput of labels_full_throughput_pct: .* below 99.0%"
      "labels|+selftest_throughput|^ERROR: throughput of rate_one_tick_throughput_pct: .* below 99.0%"
      "channels|+selftest_case=forced_sweep|^ERROR: forced_sweep: "
      "channels|+selftest_case=time_steps|^ERROR: time_steps: "
      "channels|+selftest_throughput|^ERROR: throughput of time_steps_throughput_pct: .* below 99.0%"
      "one_bank|+selftest_throughput|^ERROR: throughput of one_bank_throughput_pct: .* below 99.0%"
      "one_bank|+selftest_bad|^ERROR: one_bank: "
      "double_step|+selftest_throughput|^ERROR: throughput of double_step_throughput_pct: .* below 99.0%"
      "double_step|+selftest_bad|^ERROR: double_step: "
      "burst|+selftest_case=open_bin|^ERROR: open_bin: "
      "burst|+selftest_stall|^ERROR: tp_ready low for"
      "burst|+selftest_case=carry_pair|^ERROR: carry_pair: "
      "coincidence|+selftest_case=full_buffer|^ERROR: full_buffer: "
      "coincidence|+selftest_case=late_partner|^ERROR: late_partner: "
      "jump|+selftest_case=far_survivor|^ERROR: far_survivor: "
      "jump|+selftest_case=far_bin_end|^ERROR: far_bin_end: "
      "jump|+selftest_watchdog|^ERROR: watchdog after"
      "top_of_time|+selftest_reply|^ERROR: top_of_time: .* readback replies, none more in"
      "reset_drain|+selftest_bad|^ERROR: reset_drain_post: "
      "rate_one_tick|+selftest_throughput|^ERROR: throughput of rate_one_tick_throughput_pct: .* below 99.0%"
      "partner_forced|+selftest_calm_link|^ERROR: partner_forced_train with stalls of up to 6000 link cycles: ingress held by the link for 0 cycles"
      "forced_pacing|+selftest_calm_link|^ERROR: forced_pacing_train with stalls of up to 6000 link cycles: ingress held by the link for 0 cycles"
    )
    missed=0
    declare -A outcome
    for entry in "${planted[@]}"; do
      IFS='|' read -r name plusarg pattern <<< "$entry"
      label=selftest_${name}_${plusarg#+selftest_}
      label=${label//=/_}
      # one simulation for each run and plusarg, however many patterns it must show
      if [ -z "${outcome[$label]:-}" ]; then
        if LOG_NAME=$label run_one "$name" "$plusarg"; then
          outcome[$label]=passed
        else
          outcome[$label]=failed
        fi
      fi
      if [ "${outcome[$label]}" = passed ]; then
        echo "selftest: $name passed with $plusarg" >&2
        missed=$((missed + 1))
      elif ! grep -q 'BENCH FAIL' "$build/$label.log" || ! grep -q -e "$pattern" "$build/$label.log"; then
        echo "selftest: $name with $plusarg failed without '$pattern'" >&2
        missed=$((missed + 1))
      else
        echo "selftest: $name with $plusarg fails: $(grep -m1 -e "$pattern" "$build/$label.log")"
      fi
    done
    [ $missed -eq 0 ]
    ;;
  *)
    run_one "$@"
    ;;
esac
