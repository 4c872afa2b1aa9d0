#!/bin/sh
# Rusizi-BPR ECO testbench runs
# Usage: sh eco/run_bench.sh. ECO_SRC (default build/rusizi_bpr_eco/src) holds the
# patched copy, ECO_BENCH_BUILD (default build/rusizi_bpr_eco/bench) the simulator
# build, ECO_PATCHES goes to eco/apply.sh, and RUNS picks runs by name (test=directed).
set -u
cd "$(dirname "$0")/.."
src=${ECO_SRC:-build/rusizi_bpr_eco/src}
build=${ECO_BENCH_BUILD:-build/rusizi_bpr_eco/bench}
threads=${THREADS:-4}
run_limit=${RUN_LIMIT:-120}
tie_set=eco_ties

fail() {
  echo "eco_bench: FAIL, $*"
  exit 1
}

now() {
  date +%s.%N
}

# Check the tools
for tool in verilator python3 timeout patch; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing kit cell models $cells"

# Copy the sources and apply the patches
sh eco/apply.sh "$src" || fail "the ECO sources could not be prepared"
src=$(cd "$src" && pwd)
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
rm -f "$build"/*.log

# Read the bench from the copy's design.json, as sign-off does
python3 - "$src/design.json" > "$build/bench.txt" << 'EOF' || fail "cannot read design.json's bench"
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
print("period", design["clocks"][0]["period_ns"])
print("files", " ".join(design["files"] + bench["files"]))
print("inc", " ".join("+incdir+" + folder for folder in design["inc"] + bench["inc"]))
for plusargs in bench["plusargs"]:
    print("run", plusargs)
EOF
field() {
  sed -n "s/^$1 //p" "$build/bench.txt"
}
top=$(field top)
files=$(field files)
[ -n "$top" ] && [ -n "$files" ] || fail "design.json names no bench top or files"
runs=$(grep -c '^run ' "$build/bench.txt")
[ "$runs" -gt 0 ] || fail "design.json lists no bench runs"

# Build the testbench with the SRAM model and the kit's clock gate
echo "eco_bench: building $top with Verilator in $build"
start=$(now)
(cd "$src" && verilator --binary --timing --assert -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale "$(field timescale)" --top-module "$top" -Mdir "$build/obj" $(field inc) \
  $files sim/fakeram7_64x256.sv "$cells") > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  fail "build error, log in $build/build.log"
}
echo "eco_bench: built in $(echo "$start $(now)" | awk '{printf "%.0f", $2 - $1}') s"

# Run each entry of the bench, judged by its last line
passed=0
failed=0
skipped=0
ties_run=0
total=0
period=$(field period)
while read -r kind plusargs; do
  [ "$kind" = run ] || continue
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ -n "${RUNS:-}" ] && ! echo " $RUNS " | grep -q " $name "; then
    skipped=$((skipped + 1))
    continue
  fi
  log=$build/$(echo "$name" | tr -c 'a-z0-9_\n' '_').log
  echo "eco_bench: run $name"
  start=$(now)
  (cd "$src" && timeout "$run_limit" "$build/obj/V$top" $plusargs +period_ns="$period" < /dev/null) > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(now)" | awk '{printf "%.1f", $2 - $1}')
  total=$(echo "$total $seconds" | awk '{printf "%.1f", $1 + $2}')
  last=$(grep -v '^- ' "$log" | tail -1)
  checked=$(sed -n 's/^[a-z_]*: \([0-9]* jobs checked\).*/\1/p' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    verdict="time-out after $run_limit s"
  elif grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict="failed"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="ended without BENCH PASS (exit $status)"
  else
    verdict=""
  fi
  if grep -q "^loaded case set $tie_set:" "$log"; then
    ties_run=1
    grep -q "case set $tie_set done" "$log" || verdict=${verdict:-"the tie cases did not finish"}
  fi
  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    echo "eco_bench:   PASS in $seconds s, ${checked:-no jobs checked}"
  else
    failed=$((failed + 1))
    grep -E "^ERROR|BENCH FAIL|%Error" "$log" | head -5 | sed 's/^/eco_bench:   /'
    echo "eco_bench:   FAIL, $verdict in $seconds s, log in $log"
  fi
done < "$build/bench.txt"

# Sum up
echo "eco_bench: $passed passed, $failed failed, $skipped left out by RUNS, $total s of simulation"
[ $((passed + failed)) -gt 0 ] || fail "RUNS matched no run of the bench"
if [ "$ties_run" -eq 0 ]; then
  if [ "$skipped" -eq 0 ]; then
    fail "no run loaded the $tie_set case set"
  fi
  echo "eco_bench: note, the $tie_set cases run in test=directed, which RUNS left out"
fi
[ "$failed" -eq 0 ] || fail "$failed of $((passed + failed)) runs failed"
echo "eco_bench: PASS"
