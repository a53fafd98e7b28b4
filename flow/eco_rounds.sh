#!/bin/sh
# Conch-DEMOD: rounds of an ECO stage (flow/eco_round.sh), each on what the last one kept, up to
# ROUNDS. The rounds end at one that keeps the database it was given, since the flow is
# deterministic and the next round would repeat it, or at one that leaves no electrical miss.
# The last round's result is left in OUT_DIR/TOP.{odb,def,v,png}.
# usage: eco_rounds.sh REPAIR_TCL ROUTED_DIR OUT_DIR ROUNDS
# env: TOP, and what flow/eco_round.sh reads
set -e
script=$1
routed=$2
out=$3
rounds=$4
case $rounds in
  ''|*[!0-9]*|0) echo "eco_rounds.sh: ROUNDS must be a whole number above 0, not '$rounds'" >&2; exit 2 ;;
esac
[ -n "${TOP:-}" ] || { echo "eco_rounds.sh: TOP is not set" >&2; exit 2; }
[ -f "$script" ] || { echo "eco_rounds.sh: no repair script $script" >&2; exit 2; }
rm -rf "$out"/round[0-9]*
flow/eco_round.sh "$script" "$routed" "$out"
last=$out
round=1
while :; do
  [ -f "$last/choice.txt" ] || { echo "eco_rounds.sh: round $round left no choice.txt in $last" >&2; exit 1; }
  kept=$(sed -n 's/^kept: //p' "$last/choice.txt")
  case $kept in
    routed)
      echo "eco rounds: round $round kept the database it was given; no further round"
      break ;;
    repaired) ;;
    *) echo "eco_rounds.sh: $last/choice.txt names no choice" >&2; exit 1 ;;
  esac
  misses=$(awk '$1 == "electrical_misses" {print $2}' "$last/repaired.txt")
  case $misses in
    ''|*[!0-9]*) echo "eco_rounds.sh: no electrical_misses in $last/repaired.txt" >&2; exit 1 ;;
  esac
  if [ "$misses" -eq 0 ]; then
    echo "eco rounds: round $round left no electrical miss"
    break
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "eco rounds: $rounds rounds run, $misses electrical misses left"
    break
  fi
  round=$((round + 1))
  flow/eco_round.sh "$script" "$last" "$out/round$round"
  last=$out/round$round
done
if [ "$last" != "$out" ]; then
  for ext in odb def v png; do
    cp "$last/$TOP.$ext" "$out/$TOP.$ext"
  done
fi
