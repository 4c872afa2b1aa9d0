#!/bin/sh
# Build the block harness and run it on every case set
# S=8 or S=16 overrides the package's samples per cycle, PLUSARGS adds
# stalls (+result_stall=PERCENT +fill_stall=PERCENT +result_hold=CYCLES),
# CASES picks sets.
set -e
cd "$(dirname "$0")/../.."
samples=${S:-$(sed -n 's/.*SAMPLES_PER_CYCLE = \([0-9]*\);.*/\1/p' rtl/bpr_pkg.sv)}
build=build/unit/top_s$samples
mkdir -p "$build"
sed "s/SAMPLES_PER_CYCLE = [0-9]*;/SAMPLES_PER_CYCLE = $samples;/" rtl/bpr_pkg.sv > "$build/bpr_pkg.sv"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/bpr_pkg.sv|$build/bpr_pkg.sv|")
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "building the harness at S = $samples in $build"
verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_tb -Mdir "$build" $rtl sim/fakeram7_64x256.sv "$cells" tests/unit/top_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
status=0
for set in ${CASES:-$(ls tests/cases/*.jobs.hex | sed 's|.*/||; s|\.jobs\.hex||')}; do
  echo "running $set"
  "$build/Vtop_tb" +case="$set" ${PLUSARGS:-} > "$build/$set.log" 2>&1 || true
  grep -E "^(FIGURE|PASS|FAIL)" "$build/$set.log" || { tail -5 "$build/$set.log"; status=1; }
  grep -q "^PASS" "$build/$set.log" || status=1
done
exit $status
