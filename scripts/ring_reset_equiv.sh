#!/bin/sh
# Ring slave against its revision before the ring reset hold-off
# usage: sh scripts/ring_reset_equiv.sh [WORK_DIR]
set -eu
base=ecabc15
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/ring_reset_equiv}
rm -rf "$work"
mkdir -p "$work/old"
cd "$work"

# Take the ring slave as it was before the change
git -C "$root" archive "$base" rtl/bpr_sync.sv rtl/bpr_ring.sv | tar -x -C old --strip-components=1
echo "ring_reset_equiv: gold is bpr_ring at $base, gate is bpr_ring in $root/rtl"

# Read one side flat, with the core's view of the ring reset tied if asked
read_side() {
  tie=""
  [ -n "${3:-}" ] && tie="cd bpr_ring; delete -input w:ring_rst_core; connect -set ring_rst_core 1'b$3; cd ..;"
  yosys -q -l "$2.read.log" -p "read_slang $1/bpr_sync.sv $1/bpr_ring.sv --top bpr_ring; hierarchy -top bpr_ring; proc; flatten; $tie opt_clean; rename bpr_ring $2; write_rtlil $2.il"
}

# Prove every register's next state and every output equal, register by register
prove() {
  yosys -q -l "$1.equiv.log" -p "read_rtlil gold.il; read_rtlil $1.il; equiv_make gold $1 equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert" > /dev/null 2>&1
}

read_side old gold
read_side "$root/rtl" released 0
read_side "$root/rtl" held 1

# With the ring reset released the slave must be unchanged
if prove released; then
  echo "ring_reset_equiv: ring reset released: PROVED, $(grep -o '[0-9]* are proven' released.equiv.log | head -1 | cut -d' ' -f1) equivalence points"
else
  echo "ring_reset_equiv: FAIL, not equivalent with the ring reset released (see $work/released.equiv.log)"
  exit 1
fi

# With it held the proof must fail, or the check above proves nothing
if prove held; then
  echo "ring_reset_equiv: FAIL, the held reset also proved equal, so the tie has no effect"
  exit 1
fi
echo "ring_reset_equiv: ring reset held: not equivalent, as expected, $(grep -o 'total of [0-9]* unproven' held.equiv.log | head -1 | cut -d' ' -f3) points unproven"
echo "ring_reset_equiv: PASS"
