#!/bin/sh
# Build the block harness and run it on every case set
set -e
cd "$(dirname "$0")/../.."
build=build/unit/top
mkdir -p "$build"
rtl="rtl/bpr_pkg.sv rtl/bpr_sync.sv rtl/bpr_clock_gate.sv rtl/bpr_sram.sv rtl/bpr_fill.sv rtl/bpr_ring.sv
     rtl/bpr_interp.sv rtl/bpr_residual.sv ${SATD:-rtl/bpr_satd.sv} rtl/bpr_cost.sv rtl/bpr_seq.sv rtl/rusizi_bpr.sv"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "building the harness in $build"
verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module top_tb -Mdir "$build" $rtl sim/fakeram7_64x256.sv "$cells" tests/unit/top_tb.sv \
  ${TOP_EXTRA:-} > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
status=0
for set in ${CASES:-$(ls tests/cases/*.jobs.hex | sed 's|.*/||; s|\.jobs\.hex||')}; do
  echo "running $set"
  "$build/Vtop_tb" +case="$set" $PLUSARGS > "$build/$set.log" 2>&1 || true
  grep -E "FIGURE|PASS|FAIL" "$build/$set.log" || { tail -5 "$build/$set.log"; status=1; }
  grep -q "^PASS" "$build/$set.log" || status=1
done
exit $status
