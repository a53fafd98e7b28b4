#!/bin/sh
# Power and timing of every cell of a routed database, on the parasitics, port loads, activity and
# SRAM views of its sign-off run, then the tables.
# usage: measure.sh DB SIGNOFF_OUT OUT_DIR   (env: SDC, SHIFT_SDC, SRAM_LIBS, OPENROAD, and EDITS, a
# plan whose sizes every session puts in first)
set -e
db=$1
signoff_out=$2
out=$3
openroad=${OPENROAD:-openroad}
mkdir -p "$out"

for file in "$db" "$signoff_out/power/ports.sdc" "$signoff_out/activity/activity.tcl" \
    "$signoff_out/power/macro0.lib" "$signoff_out/power/macro1.lib"; do
  [ -f "$file" ] || { echo "measure: missing $file" >&2; exit 1; }
done
spef() {
  file=$(ls "$signoff_out"/parasitics/"$1"_*.spef 2>/dev/null | head -1)
  [ -n "$file" ] || { echo "measure: no $1 SPEF in $signoff_out/parasitics" >&2; exit 1; }
  echo "$file"
}
spef_ss=$(spef ss)
spef_tt=$(spef tt)
spef_ff=$(spef ff)

# one session a corner and mode, side by side
pids=""
env DB="$db" SPEF="$spef_tt" PORTS="$signoff_out/power/ports.sdc" ACTIVITY="$signoff_out/activity/activity.tcl" \
  SRAM_LIBS="$signoff_out/power/macro0.lib $signoff_out/power/macro1.lib" \
  OUT="$out" EDITS="$EDITS" \
  "$openroad" -no_init -no_splash -threads 1 -exit eco/power/measure_power.tcl > "$out/power.log" 2>&1 &
pids="$pids $!"
for run in func_ss shift_ss func_ff shift_ff; do
  mode=${run%_*}
  corner=${run#*_}
  if [ "$mode" = shift ]; then sdc=$SHIFT_SDC; else sdc=$SDC; fi
  eval spef_corner=\$spef_$corner
  env DB="$db" CORNER="$corner" SDC="$sdc" SPEF="$spef_corner" SRAM_LIBS="$SRAM_LIBS" REPORT="$out/$run.tsv" EDITS="$EDITS" \
    "$openroad" -no_init -no_splash -threads 1 -exit eco/power/measure_timing.tcl > "$out/$run.log" 2>&1 &
  pids="$pids $!"
done
failed=0
for pid in $pids; do
  wait "$pid" || failed=$((failed + 1))
done
if [ "$failed" -ne 0 ]; then
  tail -n 3 "$out"/*.log >&2
  echo "measure: $failed sessions failed" >&2
  exit 1
fi
grep -h '^worst' "$out"/*.log
