#!/usr/bin/env bash
# Equivalence proofs of surviving mutants: tests/mutants/run.sh BUILD_DIR [6|12|99|c6|c12 ...]
#
# c6 and c12 are controls that change the outputs, so they must come out NOT EQUIVALENT.
# Prints one verdict line per mutant and exits 1 unless every one asked for is PROVED.
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
threads=${THREADS:-3}
seconds=${PROOF_SECONDS:-300}

error() {
  echo "MUTANTS ERROR: $*"
  exit 1
}

[ $# -ge 1 ] || error "usage: tests/mutants/run.sh BUILD_DIR [6|12|99|c6|c12 ...]"
build=$1
shift
mutants=("$@")
[ ${#mutants[@]} -gt 0 ] || mutants=(6 12 99)

for tool in yosys yosys-abc sby python3 timeout; do
  command -v "$tool" >/dev/null || error "missing tool $tool"
done

mkdir -p "$build" || error "cannot create $build"
build=$(cd "$build" && pwd)
python3 "$here/mutate.py" "$root" "$build/rtl" || error "cannot write the mutated copies"

# the synthesis bank's tap count as the top instantiates it
taps=$(sed -n 's/^ *parameter int BRANCH_TAPS = \([0-9][0-9]*\).*/\1/p' "$rtl/conch_demod.sv")
[ -n "$taps" ] || error "no BRANCH_TAPS default in rtl/conch_demod.sv"

# Sequential equivalence of two copies of one module in ABC, from a start of zeros. Writes
# EQUIVALENT, NOT_EQUIVALENT, UNDECIDED or ERROR and a detail line into DIR/result.
abc_proof() {
  local dir=$1 top=$2 parameters=$3 original=$4 mutated=$5
  mkdir -p "$dir"
  cat > "$dir/miter.ys" <<EOF
read_slang --top $top $parameters $original
hierarchy -top $top
proc
flatten
rename $top original
design -stash original
read_slang --top $top $parameters $mutated
hierarchy -top $top
proc
flatten
rename $top mutated
design -stash mutated
design -copy-from original -as original original
design -copy-from mutated -as mutated mutated
miter -equiv -flatten original mutated miter
hierarchy -top miter
async2sync
setundef -zero -init -params
memory_map
opt -fast -nodffe -nosdff
dffunmap
techmap
opt -fast -nodffe -nosdff
delete t:\$scopeinfo
aigmap
opt_clean
select -assert-none t:* t:\$_AND_ t:\$_NOT_ t:\$_DFF_P_ %u %u %d
write_aiger -zinit $dir/miter.aig
EOF
  if ! timeout "$seconds" yosys -q -l "$dir/miter.log" "$dir/miter.ys" >/dev/null 2>&1; then
    echo "ERROR miter not built, see $dir/miter.log" > "$dir/result"
    return
  fi
  timeout "$seconds" yosys-abc -c "read_aiger $dir/miter.aig; dprove" > "$dir/abc.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "UNDECIDED time-out after $seconds s" > "$dir/result"
  elif grep -q "^Networks are equivalent" "$dir/abc.log"; then
    echo "EQUIVALENT dprove, from a start of zeros" > "$dir/result"
  elif grep -qi "^Networks are not equivalent" "$dir/abc.log"; then
    echo "NOT_EQUIVALENT outputs differ in cycle $(grep -o 'asserted in frame [0-9]*' "$dir/abc.log" | head -1 | grep -o '[0-9]*$')" \
      > "$dir/result"
  elif grep -qi "undecided" "$dir/abc.log"; then
    echo "UNDECIDED dprove gave no answer, see $dir/abc.log" > "$dir/result"
  else
    echo "ERROR no verdict from dprove (exit $status), see $dir/abc.log" > "$dir/result"
  fi
}

failed=0

verdict() {
  local name=$1 word=$2 detail=$3
  printf '%-4s %-15s %s\n' "$name" "$word" "$detail"
  [ "$word" = PROVED ] || failed=1
}

from_result() {
  local name=$1 result=$2 word
  word=${result%% *}
  case $word in
    EQUIVALENT) verdict "$name" PROVED "${result#* }" ;;
    NOT_EQUIVALENT) verdict "$name" "NOT EQUIVALENT" "${result#* }" ;;
    *) verdict "$name" "$word" "${result#* }" ;;
  esac
}

# sum_row[1] of u_synth.g_branch[1].u_branch stuck at 1
branch_proof() {
  local name=$1 file=$2 dir=$build/$1
  abc_proof "$dir" branch_pair "-G BRANCH_TAPS=$taps -G PHASE=1" \
    "$rtl/conch_coeffs_pkg.sv $rtl/branch_pair.sv $rtl/clock_gate.sv $here/models.sv" \
    "$rtl/conch_coeffs_pkg.sv $build/rtl/$file $rtl/clock_gate.sv $here/models.sv"
  from_result "$name" "$(cat "$dir/result")"
}

# A radix-4 digit of the midpoint in u_timing.u_detector, each of the 12 places one at a time
detector_proof() {
  local name=$1 dir=$build/$1 running=0 place result proved=0 total=0 bad=""
  shift
  for place in "$@"; do
    abc_proof "$dir/$place" gardner_detector "" "$rtl/gardner_detector.sv" "$build/rtl/$place.sv" &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
  for place in "$@"; do
    total=$((total + 1))
    result=$(cat "$dir/$place/result" 2>/dev/null || echo "ERROR no result")
    if [ "${result%% *}" = EQUIVALENT ]; then
      proved=$((proved + 1))
    elif [ -z "$bad" ]; then
      bad="$place: $result"
    fi
  done
  if [ "$proved" -eq "$total" ]; then
    verdict "$name" PROVED "all $total digit places equivalent"
  else
    from_result "$name" "${bad#*: }"
    [ "$total" -eq 1 ] || echo "     $proved of $total places proved, ${bad%%: *} not"
  fi
}

# u_deskew.frame without its reset, searched for a difference in valid frames
deskew_search() {
  local name=99 dir=$build/99 depth=24 status
  mkdir -p "$dir"
  cat > "$dir/search.sby" <<EOF
[options]
mode bmc
depth $depth

[engines]
abc bmc3

[script]
read_slang --top deskew_miter conch_coeffs_pkg.sv clock_gate.sv models.sv sram_256x32.sv deskew_buffer.sv m99.sv deskew_miter.sv
prep -top deskew_miter
setundef -zero -init -params

[files]
$rtl/conch_coeffs_pkg.sv
$rtl/clock_gate.sv
$here/models.sv
$rtl/sram_256x32.sv
$rtl/deskew_buffer.sv
$build/rtl/m99.sv
$here/deskew_miter.sv
EOF
  rm -rf "$dir/search"
  timeout "$seconds" sby -f -d "$dir/search" "$dir/search.sby" > "$dir/search.log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    verdict "$name" UNDECIDED "time-out after $seconds s"
  elif grep -q "DONE (FAIL" "$dir/search.log"; then
    verdict "$name" "NOT EQUIVALENT" "$(grep -o 'failed assertion .*' "$dir/search.log" | head -1), trace $dir/search/engine_0/trace.vcd"
  elif grep -q "DONE (PASS" "$dir/search.log"; then
    verdict "$name" UNDECIDED "no difference within $depth cycles, which proves nothing"
  else
    verdict "$name" ERROR "no verdict from sby (exit $status), see $dir/search.log"
  fi
}

for mutant in "${mutants[@]}"; do
  case $mutant in
    6) branch_proof 6 m6.sv ;;
    c6) branch_proof c6 c6.sv ;;
    12) detector_proof 12 m12_00 m12_01 m12_02 m12_03 m12_04 m12_05 m12_10 m12_11 m12_12 m12_13 m12_14 m12_15 ;;
    c12) detector_proof c12 c12 ;;
    99) deskew_search ;;
    *) verdict "$mutant" ERROR "unknown mutant" ;;
  esac
done

exit "$failed"
