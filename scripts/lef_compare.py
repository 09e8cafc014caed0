# Two abstracts of the same block compared in content: header, every pin and
# the obstructions, in any order. With --new-layout the obstructions of a new
# layout may differ, and the difference is printed as a note.
# usage: python3 scripts/lef_compare.py [--new-layout] REFERENCE.lef BUILT.lef

import re
import sys


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


def shapes(block):
    """A pin's or the obstructions' statements, each shape with its layer,
    sorted, since the writer's order follows the database's."""
    layer = ""
    items = []
    for line in block.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line
        elif line.startswith(("RECT", "POLYGON")):
            items.append(f"{layer} {line}")
        else:
            items.append(line)
    return sorted(items)


def read_abstract(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "  PIN " not in text or "\nEND LIBRARY" not in text:
        fail(f"{path} holds no pins or no library end")
    header = "".join(line for line in text[:text.index("  PIN ")].splitlines(True) if not line.startswith("#"))
    pins = {match.group(1): shapes(match.group(2))
            for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S)}
    obstructions = [shapes(block) for block in re.findall(r"\n  OBS\n(.*?)\n  END(?=\n)", text, re.S)]
    if len(pins) != text.count("\n  PIN ") or len(obstructions) != text.count("\n  OBS\n"):
        fail(f"cannot read every pin and obstruction of {path}")
    return header, pins, obstructions


arguments = [argument for argument in sys.argv[1:] if argument != "--new-layout"]
new_layout = len(arguments) < len(sys.argv) - 1
if len(arguments) != 2:
    fail("usage: lef_compare.py [--new-layout] REFERENCE.lef BUILT.lef")
reference = read_abstract(arguments[0])
built = read_abstract(arguments[1])
differences = []
if reference[0] != built[0]:
    differences.append("macro header")
for name in sorted(set(reference[1]) | set(built[1])):
    if reference[1].get(name) != built[1].get(name):
        differences.append(f"pin {name}")
if reference[2] != built[2] and not new_layout:
    differences.append("obstructions")
if differences:
    fail(f"{len(differences)} items differ from {arguments[0]}: {', '.join(differences[:10])}")
if reference[2] != built[2]:
    counts = [sum(len(block) for block in side[2]) for side in (reference, built)]
    print(f"note: obstructions differ, as the layout is new ({counts[0]} statements in the reference, {counts[1]} built)")
    print(f"LEF SAME: {len(built[1])} pins and header equal to {arguments[0]}")
else:
    print(f"LEF SAME: {len(built[1])} pins, header and obstructions equal to {arguments[0]}")
