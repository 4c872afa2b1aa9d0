#!/usr/bin/env bash
# Datapath unit tests at SAMPLES_PER_CYCLE 16 and 8
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/unit
mkdir -p "$build"
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0
units=${*:-bpr_interp bpr_satd}

# Build and run one testbench against one package
run_unit() {
  local unit=$1
  local package=$2
  local samples=$3
  shift 3
  local dir="$build/${unit}_s${samples}"
  echo "== $unit at S = $samples: building"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 \
    --top-module "${unit}_tb" +incdir+tests/unit --Mdir "$dir" -o "${unit}_tb" \
    "$package" "$stdcell" rtl/bpr_clock_gate.sv rtl/bpr_replica.sv "rtl/$unit.sv" "tests/unit/${unit}_tb.sv" \
    > "$dir.build.log" 2>&1 || { echo "FAIL $unit build, see $dir.build.log"; status=1; return; }
  for args in "$@"; do
    echo "== $unit at S = $samples: run $args"
    local log="$dir.$(echo "$args" | tr -c 'a-z0-9' '_').log"
    "$dir/${unit}_tb" $args | tee "$log"
    grep -q "^PASS" "$log" || status=1
  done
}

# Copy the package with 16 and with 8 samples per cycle
wide_package="$build/s16/bpr_pkg.sv"
narrow_package="$build/s8/bpr_pkg.sv"
mkdir -p "$build/s16" "$build/s8"
sed -E 's/localparam int SAMPLES_PER_CYCLE = [0-9]+;/localparam int SAMPLES_PER_CYCLE = 16;/' rtl/bpr_pkg.sv > "$wide_package"
sed -E 's/localparam int SAMPLES_PER_CYCLE = [0-9]+;/localparam int SAMPLES_PER_CYCLE = 8;/' rtl/bpr_pkg.sv > "$narrow_package"
grep -q "SAMPLES_PER_CYCLE = 16;" "$wide_package"
grep -q "SAMPLES_PER_CYCLE = 8;" "$narrow_package"

# Lint both units at both sizes
for package in "$wide_package" "$narrow_package"; do
  for unit in $units; do
    echo "== lint $unit with $package"
    verilator --lint-only -Wall tests/unit/datapath_lint.vlt "$package" "$stdcell" rtl/bpr_clock_gate.sv rtl/bpr_replica.sv "rtl/$unit.sv" \
      --top-module "$unit" || status=1
  done
done

echo "== generating vectors"
python3 tests/unit/gen_interp_vectors.py
python3 tests/unit/gen_satd_vectors.py

for unit in $units; do
  run_unit "$unit" "$wide_package" 16 "+gap_percent=0" "+gap_percent=30"
  run_unit "$unit" "$narrow_package" 8 "+gap_percent=0" "+gap_percent=30"
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit "$status"
