#!/usr/bin/env bash
# Four-state start-up simulation of conch_demod in Icarus: tests/fourstate/run.sh BUILD_DIR
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
# SOURCE_ROOT points at another checkout of design.json and rtl/, for a check of the bench itself
source_root=${SOURCE_ROOT:-$root}
pdk_root=${PDK_ROOT:-/opt/pdk}
top=conch_demod
bench=conch_demod_fourstate_tb
case_name=workload

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}
trap 'fail "runner stopped at line $LINENO"' ERR

[ $# -eq 1 ] || fail "usage: tests/fourstate/run.sh BUILD_DIR"
build=$1
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

sram_models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog
cell_models=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"
for file in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
  "$root/tests/cases/$case_name.hdr" "$root/tests/cases/${case_name}_in.mem" "$source_root/design.json"; do
  [ -f "$file" ] || fail "missing $file"
done
for sram in $srams; do
  [ -f "$sram_models/$sram.v" ] || fail "missing $sram_models/$sram.v"
done

rtl_files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of $source_root/design.json"
[ -n "$rtl_files" ] || fail "design.json lists no RTL files"

# Black boxes for elaboration. The wrappers set the SRAM model's VERBOSE parameter, so the
# stubs declare it and the netlist passes it on to the kit model.
cat > "$build/blackboxes.sv" <<'EOF'
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter VERBOSE = 1
) (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter VERBOSE = 1
) (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);
endmodule
EOF

# elaboration, because Icarus cannot read the coefficient package's unpacked array parameters
netlist=$build/${top}_elab.v
rm -f "$netlist"
(cd "$source_root" && timeout 300 yosys -q -l "$build/elaborate.log" -p \
  "read_slang --threads 1 --keep-hierarchy --top $top $build/blackboxes.sv $rtl_files; hierarchy -check -top $top; write_verilog -noattr $netlist" \
  >/dev/null 2>&1) || fail "elaboration failed, see $build/elaborate.log"
grep -q "^module $top(" "$netlist" || fail "elaborated netlist has no module $top"

# Run-time copies of the SRAM models. Icarus needs a timescale, and the memory declared
# ahead of its first use in the models' read messages.
for sram in $srams; do
  awk 'NR == FNR { if ($0 ~ /^reg .*mem *\[/) declaration = $0; next }
       /^reg .*mem *\[/ { next }
       /reg +csb0_reg;/ && !placed { print declaration; placed = 1 }
       { print }' "$sram_models/$sram.v" "$sram_models/$sram.v" > "$build/$sram.body"
  grep -q "^reg .*mem *\[" "$build/$sram.body" || fail "no memory declaration found in $sram_models/$sram.v"
  { echo '`timescale 1ns/1ps'; cat "$build/$sram.body"; } > "$build/$sram.v"
  rm -f "$build/$sram.body"
done

# compile
rm -f "$build/sim.vvp"
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s "$bench" -o "$build/sim.vvp" \
  "$here/$bench.sv" "$netlist" \
  "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
  > "$build/compile.log" 2>&1 || fail "iverilog failed, see $build/compile.log"

# simulate
log=$build/sim.log
status=0
timeout 300 vvp -n "$build/sim.vvp" \
  "+stimulus=$root/tests/cases/${case_name}_in.mem" "+settings=$root/tests/cases/$case_name.hdr" \
  > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "simulation timed out after 300 s, see $log"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $log"

grep -E "^summary:" "$log" || true
result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
[ -n "$result" ] || fail "simulation ended without a result line, see $log"
case $result in
  "BENCH PASS")
    # Icarus prints failed immediate assertions and the bench prints its checks as ERROR
    if grep -q "ERROR" "$log"; then
      fail "bench passed but the log holds ERROR lines, see $log"
    fi
    echo "FOURSTATE PASS"
    ;;
  *)
    fail "${result#BENCH FAIL }"
    ;;
esac
