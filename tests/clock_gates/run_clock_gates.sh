#!/bin/sh
# Usage: tests/clock_gates/run_clock_gates.sh [BUILD_DIR]
# DESIGN_JSON names the block's design description (default design.json), whose RTL files, top
# and bench defines are built. RTL_DIR names a folder to take the RTL files from in place of rtl/,
# such as a changed copy.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
design_json=${DESIGN_JSON:-design.json}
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
[ -f "$design_json" ] || fail "$design_json not found"

# DESIGN DESCRIPTION
# Bench defines may be given as NAME=VALUE strings or as an object.
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
defines = bench.get("defines") or []
if isinstance(defines, str):
    defines = [defines]
if isinstance(defines, dict):
    defines = [name if value is None else "%s=%s" % (name, value) for name, value in defines.items()]
fields = {
    "top": [design["top"]],
    "rtl": [sys.argv[3] + name[3:] if name.startswith("rtl/") else name for name in design["files"]],
    "inc": ["-I" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])],
    "bench_top": [bench["top"]],
    "bench_files": bench["files"],
    "defines": ["-D" + define for define in defines],
}
print(" ".join(fields[sys.argv[2]]))
' "$design_json" "$1" "$rtl_dir"
}

top=$(read_design top) || fail "top not read from $design_json"
rtl_files=$(read_design rtl) || fail "RTL list not read from $design_json"
inc_dirs=$(read_design inc) || fail "include folders not read from $design_json"
bench_top=$(read_design bench_top) || fail "bench top not read from $design_json"
bench_files=$(read_design bench_files) || fail "bench files not read from $design_json"
defines=$(read_design defines) || fail "bench defines not read from $design_json"
echo "block $top from $design_json, bench $bench_top $defines"

out=${1:-$root/build/clock_gates/$top}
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
for file in $rtl_files $bench_files tests/clock_gates/dru_gate_check.sv; do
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
  --Mdir "$out/obj" -o bench --top-module "$bench_top" $defines -I"$rtl_dir" -Itb $inc_dirs \
  "$out/icg_model.sv" models/*.sv $rtl_files $bench_files \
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
