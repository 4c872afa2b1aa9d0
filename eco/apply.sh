#!/bin/sh
# Rusizi-BPR ECO revision sources
# Usage: sh eco/apply.sh [DEST], default build/rusizi_bpr_eco/src. ECO_PATCHES
# picks the patches, in order (default eco/rtl.patch eco/tb.patch).
set -u
cd "$(dirname "$0")/.."
dest=${1:-build/rusizi_bpr_eco/src}
patches=${ECO_PATCHES:-eco/rtl.patch eco/tb.patch}
marker=.eco_sources

fail() {
  echo "eco_apply: FAIL, $*"
  exit 1
}

# Check the tools and inputs
command -v patch > /dev/null 2>&1 || fail "patch is not installed"
for item in rtl tb sim model tests/cases design.json $patches; do
  [ -e "$item" ] || fail "missing $item"
done

# Clear an earlier copy, but never a folder that this script did not fill
if [ -e "$dest" ]; then
  [ -f "$dest/$marker" ] || fail "$dest exists and holds no $marker, so it is left alone"
  rm -rf "$dest" || fail "cannot remove $dest"
fi
mkdir -p "$dest/tests" || fail "cannot create $dest"

# Copy the frozen sources
echo "eco_apply: copying rtl, tb, sim, model, tests/cases and design.json to $dest"
cp -R rtl tb sim model design.json "$dest/" || fail "copy failed"
cp -R tests/cases "$dest/tests/" || fail "copy failed"
echo "$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" > "$dest/$marker"

# Apply each patch strictly: no fuzz, and nothing is written unless every hunk fits
for file in $patches; do
  echo "eco_apply: checking $file"
  output=$(patch -p1 -d "$dest" --dry-run --batch --forward --fuzz=0 < "$file") || {
    echo "$output"
    fail "$file does not apply"
  }
  patch -p1 -d "$dest" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$file" > /dev/null ||
    fail "$file failed while applying"
  echo "eco_apply: applied $file"
done

# Leave no reject or original behind
leftover=$(find "$dest" -name '*.rej' -o -name '*.orig' | head -5)
[ -z "$leftover" ] || fail "patch left $leftover"
# Write the design description that sign-off reads from the project's root, naming the
# patched copy's RTL, bench and cases
python3 - "$dest" << 'EOF' || fail "cannot write $dest/signoff_design.json"
import json
import sys
dest = sys.argv[1].rstrip("/")
with open(f"{dest}/design.json") as file:
    design = json.load(file)
design["files"] = [f"{dest}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{dest}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{dest}/{name}" for name in design["bench"]["data"]]
with open(f"{dest}/signoff_design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
EOF
echo "eco_apply: PASS, ECO sources in $dest"
