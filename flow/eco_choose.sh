#!/bin/sh
# Conch-DEMOD: the ECO stage's result is the repaired database only where its extraction shows
# no more electrical misses and no worse negative slack than the routed one had, and some gain.
# usage: eco_choose.sh ECO_DIR ROUTED_DIR TOP
set -e
eco=$1
routed=$2
top=$3

figure() {
  value=$(awk -v key="$2" '$1 == key {print $2}' "$1")
  if [ -z "$value" ]; then
    echo "eco_choose: no $2 in $1" >&2
    exit 1
  fi
  echo "$value"
}

# A repair whose route could not finish leaves the routed database as the result.
for key in setup_wns_ss setup_tns_ss hold_wns_ff electrical_misses; do
  figure "$eco/routed.txt" $key > /dev/null
done
if grep -q '^stopped:' "$eco/repaired.txt"; then
  for ext in odb def v png; do
    cp "$routed/$top.$ext" "$eco/$top.$ext"
  done
  {
    echo "kept: routed"
    echo "routed: $(tr '\n' ' ' < "$eco/routed.txt")"
    echo "repaired: $(cat "$eco/repaired.txt")"
  } > "$eco/choice.txt"
  cat "$eco/choice.txt"
  exit 0
fi
for key in setup_wns_ss setup_tns_ss hold_wns_ff electrical_misses; do
  figure "$eco/repaired.txt" $key > /dev/null
done

choice=$(awk -v bw="$(figure "$eco/routed.txt" setup_wns_ss)" -v rw="$(figure "$eco/repaired.txt" setup_wns_ss)" \
  -v bt="$(figure "$eco/routed.txt" setup_tns_ss)" -v rt="$(figure "$eco/repaired.txt" setup_tns_ss)" \
  -v bh="$(figure "$eco/routed.txt" hold_wns_ff)" -v rh="$(figure "$eco/repaired.txt" hold_wns_ff)" \
  -v bm="$(figure "$eco/routed.txt" electrical_misses)" -v rm="$(figure "$eco/repaired.txt" electrical_misses)" \
  'function neg(x) { return x < 0 ? x : 0 }
   BEGIN {
     no_worse = rm <= bm && neg(rw) >= neg(bw) && neg(rh) >= neg(bh) && rt >= bt
     better = rm < bm || neg(rw) > neg(bw) || neg(rh) > neg(bh) || rt > bt
     print (no_worse && better) ? "repaired" : "routed"
   }')

if [ "$choice" = repaired ]; then
  for ext in odb def v png; do
    cp "$eco/${top}_repaired.$ext" "$eco/$top.$ext"
  done
else
  for ext in odb def v png; do
    cp "$routed/$top.$ext" "$eco/$top.$ext"
  done
fi
{
  echo "kept: $choice"
  echo "routed: $(tr '\n' ' ' < "$eco/routed.txt")"
  echo "repaired: $(tr '\n' ' ' < "$eco/repaired.txt")"
} > "$eco/choice.txt"
cat "$eco/choice.txt"
