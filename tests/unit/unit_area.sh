#!/bin/sh
# Mapped cell and flop count of one module, with the flow's synthesis steps (usage: unit_area.sh MODULE [LABELS]).
set -eu
cd "$(dirname "$0")/../.."
module=$1
labels=${2:-64}
param=""
if grep -q "parameter int LABELS" rtl/$module.sv 2>/dev/null; then param="-G LABELS=$labels"; fi
out=build/unit_area/$module
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
script=$(grep -v "^$" flow/abc_speed.script | tr " " , | paste -sd ";")
present=""
for file in $files; do
  if [ -f "$file" ]; then present="$present $file"; fi
done
cat > "$out/area.ys" <<SCRIPT
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang -DSYNTHESIS $present --top $module $param --keep-hierarchy
hierarchy -top $module
synth -top $module -run :coarse
setattr -set keep 1 c:\$driver\$due_tick* c:\$driver\$due_copy*
synth -top $module -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge
dfflegalize -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
techmap -map flow/scan_map.v
abc -script +$script -liberty $lib -D 4510
opt_clean -purge
flatten
opt_clean -purge
tee -o $out/stat.txt stat -liberty $lib
SCRIPT
TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/area.ys" >/dev/null
cells=$(awk '$NF == "cells" {print $1; exit}' "$out/stat.txt")
flops=$(awk '$3 ~ /^sg13g2_s?df/ {s += $1} END {print s + 0}' "$out/stat.txt")
area=$(awk '$NF == "cells" {print $2; exit}' "$out/stat.txt")
echo "$module LABELS=$labels cells $cells flops $flops area_um2 $area"
