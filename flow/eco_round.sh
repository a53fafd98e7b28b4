#!/bin/sh
# Conch-DEMOD: one round of an ECO stage
# usage: eco_round.sh REPAIR_TCL IN_DIR OUT_DIR
# env: TOP OPENROAD THREADS SDC SRAM_LIBS
set -e
repair=$1
in=$2
out=$3
for name in TOP OPENROAD THREADS SDC SRAM_LIBS; do
  eval "value=\${$name:-}"
  [ -n "$value" ] || { echo "eco_round.sh: $name is not set" >&2; exit 2; }
done
[ -f "$repair" ] || { echo "eco_round.sh: no repair script $repair" >&2; exit 2; }
[ -f "$in/$TOP.odb" ] || { echo "eco_round.sh: no $in/$TOP.odb" >&2; exit 1; }
mkdir -p "$out"

# one OpenROAD session with the given variables in its environment
run() {
  script=$1
  shift
  env "$@" $OPENROAD -no_init -no_splash -threads "$THREADS" -exit "$script"
}

# The repaired database is measured on an extraction of its own, and flow/eco_choose.sh leaves in
# OUT the better of it and IN.
echo "eco round: $repair, $in to $out"
run flow/extract.tcl STAGE_DIR="$out" ROUTED_DB="$in/$TOP.odb"
run flow/eco_measure.tcl DB="$in/$TOP.odb" SPEF_SS="$out/ss.spef" SPEF_FF="$out/ff.spef" REPORT="$out/routed.txt"
if run "$repair" STAGE_DIR="$out" ROUTED_DB="$in/$TOP.odb" SPEF_SS="$out/ss.spef" SPEF_FF="$out/ff.spef" &&
  run flow/extract.tcl STAGE_DIR="$out/repaired" ROUTED_DB="$out/${TOP}_repaired.odb" &&
  run flow/eco_measure.tcl DB="$out/${TOP}_repaired.odb" SPEF_SS="$out/repaired/ss.spef" SPEF_FF="$out/repaired/ff.spef" \
    REPORT="$out/repaired.txt"; then
  :
else
  echo "stopped: the repair or its route failed, see the stage's log" > "$out/repaired.txt"
fi
flow/eco_choose.sh "$out" "$in" "$TOP"
