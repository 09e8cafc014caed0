# Release 1.2 routing: the changed nets on Metal1 to Metal3, every other wire held
#
# openroad -python -exit flow/change_route.py, with CHANGE_DIR, CHANGE_TOP_LAYER
# and THREADS. The router moves wires of routed neighbours and trunks unless
# they are special, so this scratch session reads the patched DEF, turns every
# net that the change leaves alone into a special net with its wires, vias and
# patches as special shapes, and routes the rest. Only the changed nets'
# routing leaves the session, for the splice into the patched DEF.

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import net_entries  # noqa: E402

change_dir = os.environ["CHANGE_DIR"]
top_layer = os.environ.get("CHANGE_TOP_LAYER", "Metal3")
threads = os.environ.get("THREADS", "8")
platform_dir = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
sram_masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x64_c2_bm_bist"]
patch_def = f"{change_dir}/9_1_patch.def"

tech = Tech()
tech.readLef(f"{platform_dir}/lef/sg13g2_tech.lef")
tech.readLef(f"{platform_dir}/lef/sg13g2_stdcell.lef")
for master in sram_masters:
    tech.readLef(f"{sram_dir}/lef/{master}.lef")
design = Design(tech)
design.readDef(patch_def)
block = design.getBlock()
db_tech = block.getTech()

with open(f"{change_dir}/changed_nets.txt") as channel:
    changed = set(channel.read().split())

# A changed net loses all its old wires, so none of them may lie on a held
# layer. The base DEF shows where they ran.
allowed = {f"Metal{index}" for index in range(1, int(top_layer[-1]) + 1)}
allowed |= {f"Via{index}" for index in range(1, int(top_layer[-1]))}
for net_name, lines in net_entries(os.environ["CHANGE_BASE_DEF"]):
    if net_name not in changed:
        continue
    for layer in re.findall(r"\b((?:Top)?(?:Metal|Via)\d)", "".join(lines)):
        if layer not in allowed:
            sys.exit(f"change_route: changed net {net_name} has wires on held layer {layer}")

# Patches (RECT) of the routed nets, read from the DEF, since the wire path
# iterator leaves them out
patches = {}
rect = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|MASK\s+\d+\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
for net_name, lines in net_entries(patch_def):
    for line in lines:
        if "RECT" not in line:
            continue
        found = rect.search(line)
        if not found:
            sys.exit(f"change_route: can't read patch: {line.strip()}")
        layer, x, y, x1, y1, x2, y2 = found.groups()
        x, y = int(x), int(y)
        patches.setdefault(net_name.replace("\\", ""), []).append(
            (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# Held nets
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if name in changed or net.isSpecial() or wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    while path_iterator.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, path_shape.point.getX(), path_shape.point.getY(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches.get(name.replace("\\", ""), []):
        odb.dbSBox.create(swire, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"change_route: held {held} nets with {shapes} shapes; routing {len(changed)} nets "
      f"on Metal1 to {top_layer}")

# Changed nets
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"change_route: nets not in the DEF: {missing}")


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::change_message")
    if status.strip() != "0":
        sys.exit(f"change_route: {command.split()[0]} failed: {design.evalTclString('set ::change_message')}")


tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal Metal1-{top_layer} -clock Metal1-{top_layer}")
tcl(f"global_route -congestion_report_file {change_dir}/route_congestion.rpt -verbose")
drc_report = f"{change_dir}/reports/route_drc.rpt"
os.makedirs(os.path.dirname(drc_report), exist_ok=True)
tcl(f"detailed_route -output_drc {drc_report} -verbose 1 {os.environ.get('CHANGE_ROUTE_ARGS', '')}")
with open(drc_report) as channel:
    markers = len(re.findall(r"^\s*violation type", channel.read(), re.M))
if markers:
    sys.exit(f"change_route: {markers} router markers left, see {drc_report}")

# Routing of the changed nets only
unrouted = [name for name in sorted(changed)
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1]
if unrouted:
    sys.exit(f"change_route: nets left unrouted: {unrouted}")
tcl(f"write_def {change_dir}/9_2_route.def")
