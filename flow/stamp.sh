#!/bin/sh
# Runs a stage unless its inputs' content and command line match the hash stored beside its output.
# usage: stamp.sh STAGE_DIR OUTPUT LOG INPUT... -- COMMAND...
set -e
dir=$1
output=$2
log=$3
shift 3
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ "$1" = "--" ] || { echo "stamp.sh: no command after --" >&2; exit 2; }
shift

for file in $inputs; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
hash=$( { printf '%s\n' "$*"; for file in $inputs; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
stage=$(basename "$dir")
if [ -f "$output" ] && [ -f "$dir/inputs.sha256" ] && [ "$(cat "$dir/inputs.sha256")" = "$hash" ]; then
  echo "$stage: inputs unchanged"
  exit 0
fi

mkdir -p "$dir"
rm -f "$dir/inputs.sha256"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$stage: failed, see $log" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$dir/seconds.txt"
echo "$hash" > "$dir/inputs.sha256"
echo "$stage: done in $seconds s"
