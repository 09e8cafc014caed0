# Routing of a metal-only change: wire length and vias of each changed net
# before and after, and the spares used by kind and cluster
# usage: python3 scripts/change_report.py BASE.def CHANGED.def CHANGED_NETS GATE_LIST

import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from def_nets import net_entries  # noqa: E402

base_def, changed_def, changed_list, gate_list = sys.argv[1:5]
with open(changed_list) as channel:
    changed = channel.read().split()


def routes(path):
    """Wire length by layer (um) and via count of each changed net."""
    units = 1000
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    result = {}
    for name, lines in net_entries(path):
        if name not in changed:
            continue
        result[name] = [collections.Counter(), 0]
        for line in lines:
            found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?(.*)", line)
            if not found or "RECT" in found.group(2):
                continue
            layer, rest = found.groups()
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                result[name][0][layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
            elif len(points) == 1 and re.search(r"\)\s+\S*Via\S*", rest):
                result[name][1] += 1
    return result


before = routes(base_def)
after = routes(changed_def)
missing = [net for net in changed if net not in after or (net not in before and not net.startswith("eco_"))]
if missing:
    sys.exit(f"change_report: nets not found: {missing}")
for net in changed:
    before.setdefault(net, [collections.Counter(), 0])
layers = sorted({layer for net in changed for layer in after[net][0]} |
                {layer for net in changed for layer in before[net][0]})


def describe(entry, empty):
    lengths, vias = entry
    total = sum(lengths.values())
    if total == 0 and vias == 0:
        return empty
    return f"{total:.1f} um, {vias} vias"


print(f"{'net':34} {'release 1.1':>22} {'release 1.2':>22}  by layer (um)")
for net in sorted(changed):
    by_layer = " ".join(f"{layer} {after[net][0][layer]:.1f}" for layer in layers if after[net][0][layer])
    print(f"{net.replace(chr(92), ''):34} {describe(before[net], 'new net'):>22} {describe(after[net], 'no wire'):>22}  {by_layer}")
total_before = sum(sum(before[net][0].values()) for net in changed)
total_after = sum(sum(after[net][0].values()) for net in changed)
print(f"{'total':34} {total_before:>19.1f} um {total_after:>19.1f} um")

# Spares used, by kind and cluster
kinds = collections.Counter()
clusters = collections.Counter()
with open(gate_list) as channel:
    for line in channel:
        fields = line.split("#")[0].split()
        if fields and fields[0] == "cell":
            kinds[fields[2]] += 1
            clusters[re.match(r"spare_(\d+)_", fields[1]).group(1)] += 1
print("spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
print("clusters: " + ", ".join(f"cluster {name} ({count})" for name, count in sorted(clusters.items())))
