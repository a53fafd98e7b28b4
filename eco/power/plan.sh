#!/bin/sh
# The power ECO's plan: eco/power/plan.tcl in the functional mode with the scan enable free, then
# the plan timed in both modes at ss and ff on the released wires. A resized cell that misses the
# plan's floors there is held, and the plan is made again without it, at most twice.
# usage: plan.sh RELEASED_DB EXTRACTED_DIR OUT_DIR   (env: SDC, SHIFT_SDC, SRAM_LIBS, OPENROAD)
set -e
db=$1
extracted=$2
out=$3
openroad=${OPENROAD:-openroad}
mkdir -p "$out"
rm -f "$out/exclude.txt"
touch "$out/exclude.txt"

# the released timing, beside the first plan
timing() {
  for run in func_ss func_ff shift_ss shift_ff; do
    mode=${run%_*}
    corner=${run#*_}
    if [ "$mode" = shift ]; then sdc=$SHIFT_SDC; else sdc=$SDC; fi
    env DB="$db" CORNER="$corner" SDC="$sdc" SPEF="$extracted/$corner.spef" SRAM_LIBS="$SRAM_LIBS" \
      REPORT="$out/${run}_$1.tsv" EDITS="$2" \
      "$openroad" -no_init -no_splash -threads 1 -exit eco/power/measure_timing.tcl > "$out/${run}_$1.log" 2>&1 &
    pids="$pids $!"
  done
}
pids=""
timing released ""

for attempt in 1 2 3; do
  env ROUTED_DB="$db" SPEF_SS="$extracted/ss.spef" SPEF_FF="$extracted/ff.spef" SDC="$SDC" SRAM_LIBS="$SRAM_LIBS" \
    PLAN="$out/plan.txt" EXCLUDE="$out/exclude.txt" \
    "$openroad" -no_init -no_splash -threads 1 -exit eco/power/plan.tcl > "$out/plan_$attempt.log" 2>&1 \
    || { tail -n 5 "$out/plan_$attempt.log" >&2; exit 1; }
  grep '^plan:' "$out/plan_$attempt.log"

  timing "$attempt" "$out/plan.txt"
  failed=0
  for pid in $pids; do
    wait "$pid" || failed=$((failed + 1))
  done
  [ "$failed" -eq 0 ] || { echo "plan: $failed timing sessions failed" >&2; exit 1; }
  pids=""

  status=0
  python3 eco/power/check_plan.py "$out/plan.txt" "$out" "$attempt" >> "$out/exclude.txt" || status=$?
  [ "$status" -eq 0 ] && exit 0
  [ "$status" -eq 1 ] || exit 1
  echo "plan: attempt $attempt, $(wc -l < "$out/exclude.txt") cells held for the next"
done
echo "plan: cells still miss the floors after three attempts" >&2
exit 1
