#!/bin/sh
# Usage: tests/reset_sim/run_reset_sim.sh [NETLIST]
# Runs the reset sequences on the RTL and, when a netlist is given, on that netlist.
# TOP names the block (dru or dru128), DESIGN_JSON the file that lists its RTL.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESET_SIM_OUT:-$root/build/reset_sim}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
plans="both core axil"
top=${TOP:-dru}
design_json=${DESIGN_JSON:-design.json}
mkdir -p "$out"
cd "$root"

# RTL
# Icarus does not parse every construct of the RTL, so Yosys elaborates it into plain
# Verilog first. The macros and the clock-gate cell stay as instances of their models.
cat > "$out/boxes.v" <<'BOXES'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
BOXES

[ -f "$design_json" ] || { echo "RESET SIM FAIL: $design_json not found"; exit 1; }
rtl_files=$(sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$/\1/p' "$design_json" | tr '\n' ' ')
[ -n "$rtl_files" ] || { echo "RESET SIM FAIL: no RTL files in $design_json"; exit 1; }
yosys -q -l "$out/rtl_yosys.log" -p "
  read_verilog -sv -lib $out/boxes.v models/*.sv;
  read_slang --top $top --single-unit --ignore-assertions $rtl_files;
  proc; opt_clean;
  write_verilog -noattr $out/${top}_rtl.v"

# Cell models use timing checks with delayed signals, which Icarus connects only with specify on.
iverilog -g2012 -gspecify -DDRU_TOP=$top -o "$out/rtl.vvp" -s dru_reset_tb tests/reset_sim/dru_reset_tb.v \
  "$out/${top}_rtl.v" models/*.sv "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/rtl_compile.log" 2>&1 \
  || { grep -v "warning" "$out/rtl_compile.log" | head -n 20; exit 1; }

status=0
for plan in $plans; do
  vvp -n "$out/rtl.vvp" +plan=$plan > "$out/rtl_$plan.log" 2>&1 || true
  grep "RESET SIM" "$out/rtl_$plan.log" | sed 's/^/rtl: /'
  grep -q "RESET SIM PASS" "$out/rtl_$plan.log" || status=1
done

# NETLIST
if [ $# -ge 1 ]; then
  netlist=$1
  [ -f "$netlist" ] || { echo "netlist $netlist not found"; exit 1; }

  # The kit models only the RVT cells. The LVT and SLVT cells have the same function, so
  # their models are derived from the RVT files under new names, without the shared primitives.
  for vt in L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/^module \([A-Za-z0-9_]*_ASAP7_75t_\)R /module \1$vt /" \
        "$file" > "$out/$(basename "$file" .v)_$vt.v"
    done
  done
  iverilog -g2012 -gspecify -DDRU_TOP=$top -o "$out/netlist.vvp" -s dru_reset_tb tests/reset_sim/dru_reset_tb.v \
    "$netlist" models/*.sv "$cells"/asap7sc7p5t_*.v "$out"/asap7sc7p5t_*_L.v "$out"/asap7sc7p5t_*_SL.v \
    "$cells/empty.v" > "$out/netlist_compile.log" 2>&1 \
    || { grep -v "warning" "$out/netlist_compile.log" | head -n 20; exit 1; }
  for plan in $plans; do
    vvp -n "$out/netlist.vvp" +plan=$plan > "$out/netlist_$plan.log" 2>&1 || true
    grep "RESET SIM" "$out/netlist_$plan.log" | sed 's/^/netlist: /'
    grep -q "RESET SIM PASS" "$out/netlist_$plan.log" || status=1
  done
fi

exit $status
