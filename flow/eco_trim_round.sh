#!/bin/sh
# Conch-DEMOD: the trim ECO, one round, as flow/eco_round.sh is one round of the ECO stage. The
# database IN/TOP.odb is extracted and measured, repaired by flow/eco_trim.tcl, extracted and
# measured again, and flow/eco_choose.sh leaves in OUT the better of the two (OUT/TOP.odb, .def,
# .v, .png, and OUT/choice.txt).
# usage: eco_trim_round.sh IN_DIR OUT_DIR
# env: TOP OPENROAD THREADS SDC SRAM_LIBS
set -e
in=$1
out=$2
for name in TOP OPENROAD THREADS SDC SRAM_LIBS; do
  eval "value=\${$name:-}"
  [ -n "$value" ] || { echo "eco_trim_round.sh: $name is not set" >&2; exit 2; }
done
[ -f "$in/$TOP.odb" ] || { echo "eco_trim_round.sh: no $in/$TOP.odb" >&2; exit 1; }
mkdir -p "$out"
run() {
  script=$1
  shift
  env "$@" $OPENROAD -no_init -no_splash -threads "$THREADS" -exit "$script"
}
echo "trim eco round: $in to $out"
run flow/extract.tcl STAGE_DIR="$out" ROUTED_DB="$in/$TOP.odb"
run flow/eco_measure.tcl DB="$in/$TOP.odb" SPEF_SS="$out/ss.spef" SPEF_FF="$out/ff.spef" REPORT="$out/routed.txt"
if run flow/eco_trim.tcl STAGE_DIR="$out" ROUTED_DB="$in/$TOP.odb" SPEF_SS="$out/ss.spef" SPEF_FF="$out/ff.spef" &&
  run flow/extract.tcl STAGE_DIR="$out/repaired" ROUTED_DB="$out/${TOP}_repaired.odb" &&
  run flow/eco_measure.tcl DB="$out/${TOP}_repaired.odb" SPEF_SS="$out/repaired/ss.spef" SPEF_FF="$out/repaired/ff.spef" \
    REPORT="$out/repaired.txt"; then
  :
else
  echo "stopped: the repair or its route failed, see trim.log" > "$out/repaired.txt"
fi
flow/eco_choose.sh "$out" "$in" "$TOP"
