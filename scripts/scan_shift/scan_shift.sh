#!/bin/sh
# ============================================================================
# scan_shift.sh: scan shift simulation of one level's netlist
# ============================================================================

# Usage: scan_shift.sh BUILD TOP CHAINS NETLIST... (top's netlist first)
set -eu

if [ $# -lt 4 ]; then
  echo "usage: $0 BUILD TOP CHAINS NETLIST..." >&2
  exit 2
fi
build=$1
top=$2
chains=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog

for netlist in "$@"; do
  test -f "$netlist" || { echo "scan_shift: $netlist does not exist" >&2; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"

# Cell models
# read_liberty leaves out the clock gate, whose function is a statetable.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1
cat > "$build/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# Chains traced from the netlist
python3 "$here/scan_chains.py" --liberty "$liberty" --top "$top" --chains "$chains" \
  --json "$build/chains.json" --svh "$build/scan_shift_dut.svh" "$@" > "$build/chains.txt" 2>&1 || {
  cat "$build/chains.txt"
  echo "scan_shift: $top chains do not trace"
  exit 1
}
cat "$build/chains.txt"

# Simulation
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -I"$build" -Mdir "$build/obj" -j 3 --build-jobs 3 \
  "$build/cells.v" "$build/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/views/rxphy_x4/rxphy_lanes_pkg.sv" "$root/views/rxphy_x4/rxphy_x4_model.sv" \
  "$@" "$here/scan_shift_tb.sv" > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log"
  echo "scan_shift: $top does not build"
  exit 1
}
"$build/obj/Vscan_shift_tb" > "$build/sim.log" 2>&1 || {
  grep -v '^- ' "$build/sim.log"
  echo "scan_shift: $top fails"
  exit 1
}
grep -v '^- ' "$build/sim.log"
grep -q '^SCAN SHIFT PASS' "$build/sim.log"
