#!/bin/bash
# Runs the bench's bin_close_point run on random streams around a bin end, two streams a run, against the model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
runs=${1:-40}
build=${BUILD_DIR:-$root/build/unit}/bin_close
rm -rf "$build"
mkdir -p "$build"

# The first seed builds the bench if it is stale, and every seed after it reuses the binary
failed=0
for seed in $(seq 1 "$runs"); do
  python3 tests/unit/bin_close_streams.py --seed "$seed" --out "$build/$seed"
  if ! TB_CASES="$build/$seed" LOG_NAME="bin_close_$seed" tb/run.sh bin_close_point > "$build/$seed.txt" 2>&1; then
    failed=$((failed + 1))
    echo "seed $seed: $(cat "${TB_BUILD:-build/tb}/bin_close_$seed.log" "$build/$seed.txt" 2> /dev/null | grep -m1 -e '^ERROR' -e '%Error' -e FAIL)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL bin_close: $failed of $runs runs failed"
  exit 1
fi
echo "PASS bin_close: $runs runs, $((2 * runs)) streams"
