#!/bin/sh
# Rusizi-BPR ECO cost unit testbench
# Usage: sh eco/unit_run.sh. ECO_UNIT_BUILD (default build/rusizi_bpr_eco/unit) holds the
# patched copy and the build. ECO_UNIT_RTL=base runs the patched testbench on the base RTL.
set -u
cd "$(dirname "$0")/.."
build=${ECO_UNIT_BUILD:-build/rusizi_bpr_eco/unit}
revision=${ECO_UNIT_RTL:-eco}
threads=${THREADS:-4}
run_limit=${RUN_LIMIT:-120}

fail() {
  echo "eco_unit: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator patch timeout python3; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing kit cell models $cells"
for item in eco/apply.sh eco/unit.patch tests/unit/cost_tb.sv rtl/bpr_pkg.sv rtl/bpr_clock_gate.sv rtl/bpr_cost.sv; do
  [ -f "$item" ] || fail "missing $item"
done
case $revision in
  eco | base) ;;
  *) fail "ECO_UNIT_RTL is $revision, not eco or base" ;;
esac

# Copy the ECO sources and the unit testbench
src=$build/src
sh eco/apply.sh "$src" || fail "the ECO sources could not be prepared"
mkdir -p "$src/tests/unit" || fail "cannot create $src/tests/unit"
cp tests/unit/cost_tb.sv "$src/tests/unit/" || fail "cannot copy tests/unit/cost_tb.sv"

# Apply the testbench patch strictly: no fuzz, and nothing is written unless every hunk fits
echo "eco_unit: checking eco/unit.patch"
output=$(patch -p1 -d "$src" --dry-run --batch --forward --fuzz=0 < eco/unit.patch) || {
  echo "$output"
  fail "eco/unit.patch does not apply"
}
patch -p1 -d "$src" --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/unit.patch > /dev/null ||
  fail "eco/unit.patch failed while applying"
leftover=$(find "$src" -name '*.rej' -o -name '*.orig' | head -5)
[ -z "$leftover" ] || fail "patch left $leftover"
echo "eco_unit: applied eco/unit.patch"

# Pick the cost unit of the revision under test
if [ "$revision" = base ]; then
  rtl=rtl
else
  rtl=$src/rtl
  cmp -s rtl/bpr_cost.sv "$rtl/bpr_cost.sv" && fail "the ECO copy of bpr_cost.sv equals the base"
fi
echo "eco_unit: testing the $revision revision's cost unit, $rtl/bpr_cost.sv"

# Build the patched testbench as tests/unit/cost_run.sh does
obj=$build/obj_$revision
mkdir -p "$obj" || fail "cannot create $obj"
log=$build/$revision.log
rm -f "$log" "$build/build_$revision.log" "$build/status"
echo "eco_unit: building cost_tb with Verilator in $obj"
verilator --binary --timing --assert -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cost_tb -Mdir "$obj" "$rtl/bpr_pkg.sv" "$rtl/bpr_clock_gate.sv" "$rtl/bpr_cost.sv" "$cells" \
  "$src/tests/unit/cost_tb.sv" > "$build/build_$revision.log" 2>&1 || {
  tail -30 "$build/build_$revision.log"
  fail "build error, log in $build/build_$revision.log"
}

# Run it, showing its progress
echo "eco_unit: running cost_tb"
( timeout "$run_limit" "$obj/Vcost_tb" < /dev/null 2>&1; echo $? > "$build/status" ) | tee "$log" |
  grep -v '^- ' | sed 's/^/eco_unit:   /'
status=$(cat "$build/status" 2>/dev/null)
case $status in
  '' | *[!0-9]*) fail "the run left no exit status, log in $log" ;;
esac

# Judge the run by its PASS line and its tie counts
[ "$status" -ne 124 ] || fail "time-out after $run_limit s, log in $log"
grep -q -E '^FAIL|%Error|Assertion failed' "$log" && fail "the $revision revision failed the unit checks, log in $log"
grep -q '^tie ' "$log" || fail "the run reported no tie counts, log in $log"
grep -q '^PASS cost' "$log" || fail "no PASS line (exit $status), log in $log"
[ "$status" -eq 0 ] || fail "exit $status after the PASS line, log in $log"
echo "eco_unit: PASS, $(sed -n 's/^PASS cost: //p' "$log")"
