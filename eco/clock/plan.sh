#!/bin/sh
# Conch-DEMOD clock ECO plan: the released clock network measured at ss, tt and ff, then with
# smaller leaves and roots tried in place, then eco/clock/plan.py
# usage: plan.sh DB SPEF_DIR OUT
set -e
db=$1
spefs=$2
out=$3
here=$(dirname "$0")
mkdir -p "$out"
: "${OPENROAD:=openroad}"

# all leaves small at tt, which says which may shrink
grep -E "^\s*sky130_fd_sc_hd__clkbuf_16 \S+_leaf_[0-9]+ " "${db%.odb}.v" | awk '{print "resize", $2, "sky130_fd_sc_hd__clkbuf_8"}' > "$out/small_leaves.txt"
test -s "$out/small_leaves.txt" || { echo "plan.sh: no clkbuf_16 leaves in ${db%.odb}.v" >&2; exit 1; }

measure() {
  label=$1
  corner=$2
  edits=$3
  env DB="$db" CORNER="$corner" SPEF="$spefs/$corner.spef" EDITS="$edits" REPORT="$out/${label}_$corner.tsv" \
    $OPENROAD -no_init -no_splash -exit "$here/measure_clock.tcl" > "$out/${label}_$corner.log" 2>&1 \
    || { tail -3 "$out/${label}_$corner.log"; echo "plan.sh: $label at $corner failed" >&2; return 1; }
}

pids=""
for corner in ss tt ff; do
  measure released $corner "" & pids="$pids $!"
done
measure small_leaves tt "$out/small_leaves.txt" & pids="$pids $!"
failed=0
for pid in $pids; do wait $pid || failed=1; done
test $failed -eq 0

python3 "$here/plan.py" eligible --small-leaves-tt "$out/small_leaves_tt.tsv" \
  --leaves-edits "$out/leaves.txt" --both-edits "$out/both.txt" --roots-edits "$out/roots.txt"

pids=""
for label in leaves both roots; do
  for corner in ss tt ff; do
    measure $label $corner "$out/$label.txt" & pids="$pids $!"
  done
done
for pid in $pids; do wait $pid || failed=1; done
test $failed -eq 0

args=""
for label in both leaves roots released; do
  for corner in ss tt ff; do
    args="$args --$label-$corner $out/${label}_$corner.tsv"
  done
done
python3 "$here/plan.py" plan --small-leaves-tt "$out/small_leaves_tt.tsv" $args --plan "$out/plan.txt" --predicted "$out/predicted.tsv"
