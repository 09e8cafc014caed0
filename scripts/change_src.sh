#!/usr/bin/env bash
# Changed copy of the RTL, model and bench, and a design file that names it
# usage: scripts/change_src.sh OUT_DIR PATCH...
set -euo pipefail

out=$1
shift
rm -rf "$out/rtl" "$out/model" "$out/tb" "$out/designs/sonora.json"
mkdir -p "$out/designs"
cp -r rtl model tb "$out/"

for patch in "$@"; do
  patch --quiet --forward -p1 -d "$out" < "$patch"
done
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "change_src: a patch did not apply cleanly"
  exit 1
fi

# Paths in the design file count from the repository's root
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
with open("designs/sonora.json") as channel:
    design = json.load(channel)
design["files"] = [f"{out}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{out}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{out}/{design['model']}"
with open(f"{out}/designs/sonora.json", "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
PYTHON
echo "change_src: $out from $# patches"
