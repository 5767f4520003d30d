#!/bin/sh
# Usage: tests/clock_gates/run_clock_gates.sh [BUILD_DIR]
# RTL_DIR names a folder to take the RTL files from in place of rtl/, such as a changed copy.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/clock_gates}
rtl_dir=${RTL_DIR:-rtl}
seconds=120
cd "$root"

fail() {
  echo "CLOCK GATES FAIL: $*"
  exit 1
}

command -v verilator > /dev/null 2>&1 || fail "verilator not found"
command -v python3 > /dev/null 2>&1 || fail "python3 not found"
command -v timeout > /dev/null 2>&1 || fail "timeout not found"
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)

# CELL MODEL
cat > "$out/icg_model.sv" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA || SE;
  assign GCLK = CLK && enable_latch;
endmodule
MODEL

# SOURCES
rtl_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)
' "$rtl_dir") || fail "RTL list not read from design.json"
for file in $rtl_files tb/dru_model_pkg.sv tb/dru_tb.sv tests/clock_gates/dru_gate_check.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# BUILD
# The C++ is compiled without optimization. The bench file compiles in seconds that way
# against minutes at -O1, and the runs stay short.
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/obj" -o bench --top-module dru_tb -I"$rtl_dir" -Itb \
  "$out/icg_model.sv" models/*.sv $rtl_files tb/dru_model_pkg.sv tb/dru_tb.sv \
  tests/clock_gates/dru_gate_check.sv > "$out/build.log" 2>&1 \
  || { grep "%Error" "$out/build.log" | head -n 20; fail "build, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "no bench binary"

# RUNS
failed=""
runs="workload stripes,seed=4 reset_core stalls,seed=1 narrow reset_random,seed=3"
for run in $runs; do
  log="$out/run_$run.log"
  args=$(echo "+test=$run" | sed 's/,/ +/g')
  status=0
  timeout "$seconds" "$out/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1 || status=$?

  problem=""
  if [ "$status" -eq 124 ]; then
    problem="time-out after $seconds s"
  elif [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif ! grep -q "^BENCH PASS" "$log"; then
    problem="no BENCH PASS"
  elif grep -q "^CLOCK GATE ERROR" "$log"; then
    problem="gate errors"
  elif [ "$(grep -c "^CLOCK GATE .* errors 0$" "$log")" -ne 4 ]; then
    problem="gate counts missing"
  fi

  grep "^CLOCK GATE ERROR\|^BENCH FAIL" "$log" | head -n 20 | sed "s/^/$run: /"
  if [ -n "$problem" ]; then
    echo "$run: $problem"
    failed="$failed $run"
  else
    echo "$run: BENCH PASS, no gate error"
  fi
done

# COUNTS
# A gate that was never checked closed or never checked open has not been tested.
cat "$out"/run_*.log | awk '
  /^CLOCK GATE [a-z0-9_]+ closed/ {
    if (!($3 in closed)) order[++gates] = $3
    closed[$3] += $5; open[$3] += $7; phase_only[$3] += $9; errors[$3] += $11
  }
  END {
    printf "%-11s %10s %10s %11s %7s\n", "gate", "closed", "open", "phase only", "errors"
    for (i = 1; i <= gates; i++) {
      gate = order[i]
      printf "%-11s %10d %10d %11d %7d\n", gate, closed[gate], open[gate], phase_only[gate], errors[gate]
      if (closed[gate] == 0 || open[gate] == 0) untested = 1
    }
    exit (gates != 4 || untested)
  }' || failed="$failed counts"

[ -z "$failed" ] || fail "$failed"
echo "CLOCK GATES PASS"
