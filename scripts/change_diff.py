# What a change's synthesis adds to the base netlist: registers and cells per unit
# usage: python3 scripts/change_diff.py BASE.v CHANGED.v GATE_LIST

import collections
import re
import sys

base_file, changed_file, gate_file = sys.argv[1:4]
cell = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def read_cells(path):
    with open(path) as channel:
        text = channel.read()
    cells = {name.lstrip("\\"): master for master, name in cell.findall(text)}
    if not cells:
        sys.exit(f"change_diff: no cells in {path}")
    return cells


def unit(name):
    return name.split(".")[0] if "." in name else "(top)"


base = read_cells(base_file)
changed = read_cells(changed_file)
registers = {name for name, master in changed.items() if name.endswith("_reg")}
base_registers = {name for name, master in base.items() if name.endswith("_reg")}
added = sorted(registers - base_registers)
removed = sorted(base_registers - registers)

mapped = {}
with open(gate_file) as channel:
    for line in channel:
        fields = line.split("#")[0].split()
        if fields and fields[0] == "register":
            mapped[fields[1]] = fields[2]

base_units = collections.Counter(unit(name) for name in base)
changed_units = collections.Counter(unit(name) for name in changed)
print(f"{'unit':12} {'base':>7} {'changed':>8}")
for name in sorted(set(base_units) | set(changed_units)):
    if base_units[name] != changed_units[name]:
        print(f"{name:12} {base_units[name]:7} {changed_units[name]:8}")
for name in added:
    print(f"register added: {name} -> {mapped.get(name, 'not in the gate list')}")
for name in removed:
    print(f"register removed: {name}")

unmapped = [name for name in added if name not in mapped]
stale = [name for name in mapped if name not in added]
if removed or unmapped or stale:
    print(f"CHANGE FAIL: {len(removed)} registers removed, {len(unmapped)} added without a spare, "
          f"{len(stale)} gate list registers not added")
    sys.exit(1)
print(f"CHANGE PASS: {len(added)} registers added, each on a spare of the gate list")
