#!/bin/sh
# Unit equivalence between two revisions
# usage: sh scripts/unit_equiv.sh OLD_DIR NEW_DIR UNIT [PARAM=VALUE], in a scratch folder
set -e
old=$1; new=$2; unit=$3; param=${4:+-G $4}
here=$(cd "$(dirname "$0")" && pwd)
read_side() {
  files=""
  for f in rtl/bpr_pkg.sv rtl/bpr_replica.sv rtl/bpr_clock_gate.sv rtl/$unit.sv; do
    [ -f "$1/$f" ] && files="$files $1/$f"
  done
  echo "read_slang $files $here/icg_model.v --top $unit $param"
  echo "hierarchy -top $unit"
  echo "proc"
  echo "chformal -remove"
  echo "setattr -mod -unset keep_hierarchy *"
  echo "flatten"
  echo "hierarchy -top $unit"
  echo "memory"
  echo "opt_clean"
  echo "dffunmap"
  echo "write_json $unit.$2.json"
  echo "rename $unit $2"
  echo "stat"
  echo "design -stash $2"
}
{
  read_side "$old" gold
  read_side "$new" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make ${BLACKLIST:+-blacklist $BLACKLIST} gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} > "$unit.ys"
echo "unit_equiv: $unit, gold $old, gate $new"
yosys -q -l "$unit.log" -s "$unit.ys" && echo "unit_equiv: $unit PROVED" || { echo "unit_equiv: $unit NOT PROVED, see $unit.log"; exit 1; }
python3 "$here/register_bits.py" "$unit.gold.json" "$unit.gate.json" "$unit" && echo "unit_equiv: $unit registers kept" || { echo "unit_equiv: $unit registers differ"; exit 1; }
