#!/bin/bash
# Runs the bench's bin_close_point run on random streams around a bin end, two streams a run, against the model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
runs=${1:-40}
build=${BUILD_DIR:-$root/build/unit}/bin_close
rm -rf "$build"
mkdir -p "$build"

# run_streams NAME ARGUMENTS runs the bench on the two streams that the generator writes for ARGUMENTS
failed=0
run_streams() {
  local name=$1
  shift
  python3 tests/unit/bin_close_streams.py "$@" --out "$build/$name"
  if ! TB_CASES="$build/$name" LOG_NAME="bin_close_$name" tb/run.sh bin_close_point > "$build/$name.txt" 2>&1; then
    failed=$((failed + 1))
    echo "$name: $(cat "${TB_BUILD:-build/tb}/bin_close_$name.log" "$build/$name.txt" 2> /dev/null | grep -m1 -e '^ERROR' -e '%Error' -e FAIL)"
  fi
}

# The first run builds the bench if it is stale, and every run after it reuses the binary
for timestamps in 1 2 3 4; do
  run_streams "queued_$timestamps" --timestamps "$timestamps"
done
for seed in $(seq 1 "$runs"); do
  run_streams "seed_$seed" --seed "$seed"
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL bin_close: $failed of $((runs + 4)) runs failed"
  exit 1
fi
echo "PASS bin_close: $((runs + 4)) runs, $((2 * runs + 8)) streams"
