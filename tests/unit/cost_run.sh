#!/bin/sh
# Build and run the cost unit testbench
set -e
cd "$(dirname "$0")/../.."
build=build/unit/cost
mkdir -p "$build"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "building the cost testbench in $build"
verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cost_tb -Mdir "$build" rtl/bpr_pkg.sv rtl/bpr_clock_gate.sv rtl/bpr_cost.sv "$cells" \
  tests/unit/cost_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vcost_tb" | tee "$build/run.log" | grep -v "^-"
grep -q "^PASS" "$build/run.log"
