#!/bin/sh
# Build and run the unit testbenches of the SRAM, clock gate, synchronizer, fill and ring units.
# Usage: tests/unit/sram_fill_ring_run.sh [sram|fill|ring ...]
# RTL_DIR selects another copy of the RTL, BUILD_DIR the scratch folder.
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
HARNESSES=${*:-sram fill ring}
status=0

for harness in $HARNESSES; do
  case $harness in
    sram)
      top=sram_wrappers_tb
      sources="$RTL_DIR/bpr_sram.sv $RTL_DIR/bpr_clock_gate.sv $RTL_DIR/bpr_sync.sv $ROOT/sim/fakeram7_64x256.sv $STDCELL"
      ;;
    fill)
      top=fill_tb
      sources="$RTL_DIR/bpr_fill.sv $RTL_DIR/bpr_sram.sv $ROOT/sim/fakeram7_64x256.sv"
      ;;
    ring)
      top=ring_tb
      sources="$RTL_DIR/bpr_ring.sv $RTL_DIR/bpr_sync.sv"
      ;;
    *)
      echo "unknown harness $harness"
      exit 2
      ;;
  esac

  echo "== $top: building"
  rm -rf "$BUILD_DIR/$top"
  mkdir -p "$BUILD_DIR/$top"
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --assert --top-module $top -Mdir "$BUILD_DIR/$top" \
    "$ROOT/tests/unit/$top.sv" $sources > "$BUILD_DIR/$top/build.log" 2>&1 || {
    echo "== $top: BUILD FAILED (see $BUILD_DIR/$top/build.log)"
    status=1
    continue
  }

  echo "== $top: running"
  log="$BUILD_DIR/$top/run.log"
  timeout 120 "$BUILD_DIR/$top/V$top" | tee "$log" || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "Assertion failed" -e "%Error" "$log"; then
    echo "== $top: PASS"
  else
    echo "== $top: FAIL"
    status=1
  fi
done

exit $status
