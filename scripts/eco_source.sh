#!/usr/bin/env bash
# Patched copy of the released sources
set -euo pipefail
usage="usage: scripts/eco_source.sh OUT PATCH..."
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Copy the released RTL, testbench and file list
echo "eco_source: copying rtl/, tb/ and design.json into $out/src"
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl tb design.json "$out/src/"

# Apply each patch
for patch in "$@"; do
  echo "eco_source: applying $patch"
  if ! patch -p1 --no-backup-if-mismatch -s -d "$out/src" < "$patch"; then
    echo "eco_source: $patch does not apply"
    exit 1
  fi
  if find "$out/src" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_source: $patch left rejected hunks"
    exit 1
  fi
done

# Point the file list at the copy
# Sign-off and the bench read paths from the project's root, so each RTL and bench file gets the
# copy's folder in front. The specification, model and flow settings stay the released ones.
python3 - "$out" <<'PYTHON'
import json
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
design = json.loads((out / "src" / "design.json").read_text())
prefix = str(out / "src")
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
for name in design["files"] + design["bench"]["files"]:
    if not pathlib.Path(name).is_file():
        sys.exit(f"eco_source: {name} missing from the copy")
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_source: {out}/design.json lists {len(design['files'])} RTL and {len(design['bench']['files'])} bench files")
PYTHON
