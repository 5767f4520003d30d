#!/bin/sh
# Usage: tests/scan_shift/run_scan_shift.sh [NETLIST [CHAINS]]
# Defaults are the final netlist and the chain order file of the flow's base run. TOP names the block (dru or dru128).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${TOP:-dru}
results=$root/build/results/asap7/$top/base
netlist=${1:-$results/6_final.v}
chains=${2:-$results/scan_chains.txt}
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
cd "$root"

[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: netlist $netlist not found"; exit 1; }
[ -f "$chains" ] || { echo "SCAN SHIFT FAIL: chain order file $chains not found"; exit 1; }

# CHAIN TABLE
python3 tests/scan_shift/scan_chains.py "$chains" "$netlist" "$out/scan_chains.vh" \
  || { echo "SCAN SHIFT FAIL: chain order file rejected"; exit 1; }

# CELL MODELS
# The kit models only the RVT cells, so LVT and SLVT models are derived under new names. The models have no delays, so a flop whose clock passes more cells of the tree than the flop before it in the chain would take the new bit in the same time step. In every copy the clock-to-output paths get 10 ps, more than any number of zero-delay steps.
for vt in R L SL; do
  strip='/^primitive/,/^endprimitive/d'
  [ "$vt" = R ] && strip=''
  for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    sed -e "$strip" -e "s/^module \([A-Za-z0-9_]*_ASAP7_75t_\)R /module \1$vt /" -e '/CLK => (Q/s/) = 0;/) = 0.01;/' \
      "$file" > "$out/$(basename "$file" .v)_$vt.v"
  done
done

# SIMULATION
iverilog -g2012 -gspecify -DDRU_TOP=$top -I "$out" -o "$out/scan.vvp" -s dru_scan_tb tests/scan_shift/dru_scan_tb.v \
  "$netlist" models/*.sv "$out"/asap7sc7p5t_*_R.v "$out"/asap7sc7p5t_*_L.v "$out"/asap7sc7p5t_*_SL.v \
  "$cells/empty.v" > "$out/compile.log" 2>&1 \
  || { grep -v "warning" "$out/compile.log" | head -n 20; echo "SCAN SHIFT FAIL: compile"; exit 1; }
vvp -n "$out/scan.vvp" > "$out/shift.log" 2>&1 || true
grep "^chain\|ERROR\|SCAN SHIFT" "$out/shift.log"
grep -q "SCAN SHIFT PASS" "$out/shift.log"
