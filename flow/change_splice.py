# Release 1.2: the changed nets' new routing spliced into the patched DEF
# usage: python3 flow/change_splice.py PATCH_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import net_entries  # noqa: E402

patch_def, routed_def, changed_list, output_def = sys.argv[1:5]
with open(changed_list) as channel:
    changed = set(channel.read().split())


def pins(lines):
    connections = " ".join(lines).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))


routed = {name: lines for name, lines in net_entries(routed_def) if name in changed}
missing = changed - set(routed)
if missing:
    sys.exit(f"change_splice: not routed: {sorted(missing)}")

# The routed session must hold the same connections as the patch
spliced = 0
output = []
entries = iter(net_entries(patch_def))
with open(patch_def) as channel:
    lines = channel.readlines()
index = 0
while index < len(lines):
    line = lines[index]
    output.append(line)
    index += 1
    if not line.startswith("NETS "):
        continue
    for name, entry in entries:
        if name in changed:
            if pins(entry) != pins(routed[name]):
                sys.exit(f"change_splice: {name} connects other pins after routing")
            if any("ROUTED" in text for text in entry):
                sys.exit(f"change_splice: {name} still has wires in the patched DEF")
            output.extend(routed[name])
            spliced += 1
        else:
            output.extend(entry)
        index += len(entry)
    if not lines[index].startswith("END NETS"):
        sys.exit("change_splice: can't read the NETS section")

if spliced != len(changed):
    sys.exit(f"change_splice: spliced {spliced} of {len(changed)} nets")
with open(output_def, "w") as channel:
    channel.writelines(output)
print(f"change_splice: {spliced} nets spliced into {output_def}")
