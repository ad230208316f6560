#!/usr/bin/env bash
# Induction proof that every copy of the closer's due tick equals the due tick (--selftest: on a spoiled copy, must fail).
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${EQUIV_BUILD:-build/equiv}/due_copies
mkdir -p "$build"
command -v yosys > /dev/null || { echo "due copies: yosys not found"; echo "PROOF FAIL due_copies"; exit 1; }
source_file=rtl/closer.sv
if [ "${1:-}" = --selftest ]; then
  # Copy 3 keeps its own value
  source_file=$build/closer_spoiled.sv
  python3 - rtl/closer.sv "$source_file" <<'SPOIL'
import sys
text = open(sys.argv[1]).read()
old = "      due_copy <= {DUE_COPIES{due_next}};\n"
new = "      due_copy <= {due_copy[3], due_next, due_next, due_next};\n"
if text.count(old) != 1:
    sys.exit("spoil point not found")
open(sys.argv[2], "w").write(text.replace(old, new))
SPOIL
fi

copies=$(grep -oP 'localparam int DUE_COPIES = \K[0-9]+' rtl/closer.sv) || { echo "PROOF FAIL due_copies"; exit 1; }
proves=""
for ((copy = 0; copy < copies; copy++)); do
  proves="$proves -prove due_copy[$((15 * copy + 14)):$((15 * copy))] due_tick"
done
cat > "$build/prove.ys" <<SCRIPT
read_slang rtl/lect_pkg.sv $source_file --top closer -G LABELS=48
hierarchy -top closer
proc
flatten
async2sync
opt_clean
sat -tempinduct $proves -set-init-zero -maxsteps 4 -verify
SCRIPT
if timeout 900 yosys -q -l "$build/prove.log" "$build/prove.ys" > /dev/null 2>&1 \
   && grep -q 'Induction step proven: SUCCESS' "$build/prove.log"; then
  echo "PROOF PASS due_copies ($copies copies, $(grep -m1 -o 'Trying induction with length [0-9]*' "$build/prove.log"))"
  [ "${1:-}" = --selftest ] && { echo "due copies: the spoiled copy was proven"; exit 1; }
  exit 0
fi
echo "PROOF FAIL due_copies, see $build/prove.log"
[ "${1:-}" = --selftest ] && { echo "due copies: the spoiled copy fails as it must"; exit 0; }
exit 1
