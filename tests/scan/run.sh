#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: tests/scan/run.sh NETLIST CHAINS BUILD_DIR
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
bench=conch_demod_scan_tb

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}
trap 'fail "runner stopped at line $LINENO"' ERR

[ $# -eq 3 ] || fail "usage: tests/scan/run.sh NETLIST CHAINS BUILD_DIR"
netlist=$1
chains=$2
build=$3
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$chains" ] || fail "missing chain list $chains"
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

cell_models=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# chain list against the netlist, and the bench's probes on every listed flop
rm -f "$build/scan_chains.svh"
if ! python3 "$here/chains.py" "$chains" "$netlist" "$build/scan_chains.svh" > "$build/chains.log" 2>&1; then
  reason=$(sed -n 's/^SCAN FAIL: //p' "$build/chains.log" | tail -n 1)
  fail "${reason:-chains.py failed, see $build/chains.log}"
fi
flops=$(sed -n 's/.* total \([0-9]*\)$/\1/p' "$build/chains.log")
[ -n "$flops" ] || fail "chains.py gave no flop count, see $build/chains.log"

# The SRAMs are idle in shift, so stubs with unknown read data stand in for them.
cat > "$build/sram_stubs.v" <<'EOF'
module sky130_sram_1kbyte_1rw1r_32x256_8 (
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
  assign dout0 = 'x;
  assign dout1 = 'x;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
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
  assign dout0 = 'x;
  assign dout1 = 'x;
endmodule
EOF

# compile
# Flops get one unit of clock-to-output delay and every other cell none. The clock then reaches
# every flop through its buffers and gates before any chain data moves, so zero-delay clock
# branches of unequal depth cannot race the shift.
rm -f "$build/sim.vvp"
status=0
timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$build" -s "$bench" -o "$build/sim.vvp" \
  "$here/$bench.sv" "$netlist" "$build/sram_stubs.v" \
  "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
  > "$build/compile.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "iverilog timed out after 900 s, see $build/compile.log"
[ "$status" -eq 0 ] || fail "iverilog failed, see $build/compile.log"
[ -s "$build/sim.vvp" ] || fail "iverilog wrote no simulation, see $build/compile.log"

# simulate
log=$build/sim.log
status=0
timeout 1200 vvp -n "$build/sim.vvp" > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "simulation timed out after 1200 s, see $log"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $log"

grep -E "^(chain|flop states)" "$log" || true
result=$(grep -E "^SCAN (PASS|FAIL)" "$log" | tail -n 1 || true)
[ -n "$result" ] || fail "simulation ended without a result line, see $log"
case $result in
  "SCAN PASS chains=8 flops=$flops")
    if grep -q "ERROR" "$log"; then
      fail "bench passed but the log holds ERROR lines, see $log"
    fi
    echo "$result"
    ;;
  "SCAN PASS"*)
    fail "bench reports '${result#SCAN PASS }', the chain list holds $flops flops"
    ;;
  *)
    grep -E "^ERROR" "$log" | head -n 20 || true
    echo "$result"
    exit 1
    ;;
esac
