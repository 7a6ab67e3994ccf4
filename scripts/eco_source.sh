#!/bin/bash
# Patched copy of the sources
# Usage: scripts/eco_source.sh OUT_DIR PATCH...
# Copies rtl/, model/, tb/ and design.json, applies each patch to the copy, and points the copy's file list and
# design description at the copied files, so that synthesis, the bench and the sign-off read the patched design.
set -euo pipefail
out=$1
shift

echo "eco_source: copying the sources to $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb design.json "$out/"

for patch in "$@"; do
    echo "eco_source: applying $patch"
    patch -p1 --no-backup-if-mismatch --forward -s -d "$out" < "$patch"
done
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_source: a patch left rejects in $out"
    exit 1
fi

# Point the file list and the design description at the copy
sed -e "s|^rtl/|$out/rtl/|" -e "s|^+incdir+model|+incdir+$out/model|" rtl/files.f > "$out/rtl/files.f"
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))

def moved(name):
    return f"{out}/{name}" if name.split("/")[0] in ("rtl", "model", "tb") else name

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
echo "eco_source: $out holds the patched design"
