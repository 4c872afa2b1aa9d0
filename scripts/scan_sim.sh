#!/bin/sh
# Scan shift simulation on the layout's netlist
set -e
cd "$(dirname "$0")/.."
odb=${ODB:-build/rusizi_bpr/place/placed.odb}
build=build/scan_sim
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
limit=${TIMEOUT:-1200}
start=$(date +%s)

fail() {
  echo "scan_sim: FAIL, $*"
  exit 1
}

for tool in openroad python3 iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database at $odb"
mkdir -p "$build"

# Write the netlist and walk the chains
echo "scan_sim: writing the netlist and chain order of $odb"
rm -f "$build/netlist.v" "$build/chains.txt" "$build/chain_order.txt"
THREADS=4 BUILD=$build PLATFORM_DIR=$platform ASAP7_USE_VT="LVT RVT SLVT" SCAN_BUILD=$build ODB=$odb \
  timeout "$limit" openroad -no_init -exit scripts/scan_netlist.tcl > "$build/netlist.log" 2>&1 || {
  grep -E '^\[ERROR|^Error|^scan_netlist' "$build/netlist.log" || true
  fail "OpenROAD wrote no netlist or chain list, see $build/netlist.log"
}
grep '^scan_netlist' "$build/netlist.log" || true
[ -s "$build/chains.txt" ] || fail "no chain list was written"
netlist=${NETLIST:-$build/netlist.v}
[ -f "$netlist" ] || fail "no netlist at $netlist"

# Copy the RVT models under the LVT and SLVT names too. Flop and latch outputs get 100 ps, so
# that shifted data never overtakes a clock edge behind zero-delay buffers and clock gates. The
# gates that only feed timing-check conditions are dropped, which halves the run.
echo "scan_sim: writing the cell models for the R, L and SL flavours"
stdcell=$platform/verilog/stdcell
for vt in R L SL; do
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    cat "$stdcell/asap7sc7p5t_$file.v"
  done | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.1 (\2, \3);/' \
    -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}'
  sed "s/_ASAP7_75t_R;/_ASAP7_75t_$vt;/" "$stdcell/empty.v"
done > "$build/cells.v"
grep -q 'buf #0.1 (QN, int_fwire_IQN)' "$build/cells.v" || fail "the flop models no longer match the delay edit"

# Keep the cells that reach a scan input, scan enable, clock pin, clock gate or scan output.
# The rest only feeds D pins, which scan enable deselects. FULL=1 simulates every cell.
if [ "${FULL:-0}" = 1 ]; then
  simulated=$netlist
else
  simulated=$build/cone.v
  python3 scripts/scan_cone.py "$netlist" "$simulated" "$build/cells.v" sim/fakeram7_64x256.sv ||
    fail "the scan cone could not be taken from $netlist"
fi

# Compile the netlist with the cell and SRAM models
echo "scan_sim: compiling $simulated"
timeout "$limit" iverilog -g2012 -o "$build/scan_tb.vvp" -s scan_tb \
  "$build/cells.v" sim/fakeram7_64x256.sv "$simulated" tests/scan/scan_tb.sv > "$build/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$build/compile.log" | head -20
  fail "the netlist did not compile, see $build/compile.log"
}

# Shift through every chain
echo "scan_sim: simulating, time limit $limit s"
{
  status=0
  timeout "$limit" stdbuf -oL vvp -n "$build/scan_tb.vvp" +chains="$build/chains.txt" 2>&1 || status=$?
  echo $status > "$build/sim.status"
} | tee "$build/sim.log"
status=$(cat "$build/sim.status")
echo "scan_sim: $(($(date +%s) - start)) s in all"
[ $status -ne 124 ] || fail "the simulation ran past $limit s"
[ $status -eq 0 ] || fail "the simulation exited with $status"
grep -q '^scan_tb: PASS' "$build/sim.log" || fail "the simulation printed no PASS"
echo "scan_sim: PASS"
