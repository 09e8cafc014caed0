"""LEF abstract of a block against its GDS and its database."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from decimal import Decimal, InvalidOperation

import klayout.db as db

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PLANT_SHIFT_UM = Decimal(2)
DUMP_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lef_check_dump.tcl")
DUMP_TIMEOUT_S = 300
DEFAULT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.map")


class ReadError(Exception):
    pass


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


def um(value, units):
    return f"{Decimal(value) / units:f}"


def box_text(box, units):
    return f"({um(box.left, units)} {um(box.bottom, units)} {um(box.right, units)} {um(box.top, units)})"


def shapes_text(shapes, units):
    if not shapes:
        return "nothing"
    return " ".join(f"{layer} {box_text(box, units)}" for layer, box in sorted(shapes, key=shape_order))


def use_text(uses):
    return ", ".join(f"{name} {use}" for name, use in sorted(uses.items())) or "none"


def shape_order(shape):
    layer, box = shape
    return (layer, box.left, box.bottom, box.right, box.top)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


class Lef:
    def __init__(self):
        self.macro = None
        self.foreign = None
        self.origin = (0, 0)
        self.size = None
        self.pins = {}
        self.obstructions = []


# Abstract reader
#
# Every statement that places or names something is read. Statements that
# carry no geometry (CLASS, SYMMETRY, SITE, PROPERTY, SHAPE, antenna data) are
# skipped, and anything else ends the check, because a shape that we cannot
# read would go uncompared.
class LefReader:
    def __init__(self, path, units):
        self.path = path
        self.units = units
        self.tokens = []
        self.lines = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#")[0]):
                    self.tokens.append(token)
                    self.lines.append(number)
        self.position = 0
        self.lef = Lef()

    def error(self, message):
        line = self.lines[min(self.position, len(self.lines)) - 1] if self.lines else 0
        raise ReadError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("file ends before END LIBRARY")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self):
        words = []
        token = self.next()
        while token != ";":
            words.append(token)
            token = self.next()
        return words

    def length(self, token):
        try:
            value = Decimal(token) * self.units
        except InvalidOperation:
            self.error(f"{token} is not a number")
        if value != value.to_integral_value():
            self.error(f"{token} is off the {1 / Decimal(self.units)} um grid")
        return int(value)

    def read(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif keyword == "UNITS":
                self.read_units()
            elif keyword == "MACRO":
                if self.lef.macro is not None:
                    self.error("second MACRO")
                self.read_macro(self.next())
            elif keyword == "END":
                if self.next() != "LIBRARY":
                    self.error("END without a block")
                return self.lef
            else:
                self.error(f"{keyword} is not read")
        self.error("file ends before END LIBRARY")

    def read_units(self):
        keyword = self.next()
        while keyword != "END":
            self.statement()
            keyword = self.next()
        if self.next() != "UNITS":
            self.error("UNITS not closed")

    def read_macro(self, name):
        self.lef.macro = name
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    self.error(f"MACRO {name} not closed")
                return
            if keyword == "PIN":
                self.read_pin(self.next())
            elif keyword == "OBS":
                self.lef.obstructions += self.read_geometry("OBS")
            else:
                words = self.statement()
                if keyword == "FOREIGN":
                    offset = tuple(self.length(word) for word in words[1:3]) or (0, 0)
                    self.lef.foreign = (words[0] if words else None, offset)
                elif keyword == "ORIGIN":
                    self.lef.origin = tuple(self.length(word) for word in words)
                elif keyword == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        self.error("SIZE not read")
                    self.lef.size = (self.length(words[0]), self.length(words[2]))
                elif keyword not in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                    self.error(f"{keyword} in MACRO is not read")

    def read_pin(self, name):
        if name in self.lef.pins:
            self.error(f"pin {name} given twice")
        pin = Pin(name)
        self.lef.pins[name] = pin
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    self.error(f"PIN {name} not closed")
                return
            if keyword == "PORT":
                pin.shapes += self.read_geometry(f"PIN {name}")
                continue
            words = self.statement()
            if keyword == "DIRECTION":
                pin.direction = words[0] if words else None
            elif keyword == "USE":
                pin.use = words[0] if words else None
            elif keyword not in ("SHAPE", "PROPERTY") and not keyword.startswith("ANTENNA"):
                self.error(f"{keyword} in PIN {name} is not read")

    def read_geometry(self, owner):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None:
                    self.error(f"RECT on no layer in {owner}")
                if len(words) != 4:
                    self.error(f"RECT in {owner} not read")
                left, bottom, right, top = (self.length(word) for word in words)
                shapes.append((layer, db.Box(left, bottom, right, top)))
            elif keyword != "CLASS":
                self.error(f"{keyword} in {owner} is not compared")


# Database dump
def read_database(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not on the PATH")
    if not os.path.isfile(DUMP_SCRIPT):
        fail(f"cannot read {DUMP_SCRIPT}")
    with tempfile.TemporaryDirectory(prefix="lef_check_") as folder:
        dump_path = os.path.join(folder, "dump.txt")
        environment = dict(os.environ, LEF_CHECK_ODB=path, LEF_CHECK_DUMP=dump_path)
        try:
            result = subprocess.run([openroad, "-no_splash", "-threads", "2", "-exit", DUMP_SCRIPT],
                                    env=environment, capture_output=True, text=True, timeout=DUMP_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"openroad did not read {path} within {DUMP_TIMEOUT_S} s")
        lines = []
        if os.path.isfile(dump_path):
            with open(dump_path) as stream:
                lines = stream.read().splitlines()
    if result.returncode != 0 or lines[-1:] != ["end"]:
        for line in (result.stdout + result.stderr).splitlines()[-10:]:
            print(f"  {line}")
        fail(f"openroad could not dump {path} (exit code {result.returncode})")

    block = {"pins": {}, "shapes": {}, "straps": {}}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "block":
            block["name"] = words[1]
        elif words[0] == "units":
            block["units"] = int(words[1])
        elif words[0] == "die":
            block["die"] = db.Box(*map(int, words[1:5]))
        elif words[0] == "pin":
            block["pins"][words[1]] = (words[2], words[3])
            block["shapes"][words[1]] = []
        elif words[0] == "box":
            block["shapes"][words[1]].append((words[2], db.Box(*map(int, words[3:7]))))
        elif words[0] == "strap":
            block["straps"].setdefault(words[1], []).append(db.Box(*map(int, words[2:6])))
    return block


# Layer map of the kit
def read_layer_map(path):
    layers = {}
    outline = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                continue
            name, purposes, layer_datatype = words[0], words[1].split(","), (int(words[2]), int(words[3]))
            if name == "NAME":
                layers.setdefault(words[1].split("/")[0], {})["label"] = layer_datatype
            elif name == "DIEAREA":
                outline = layer_datatype
            elif "NET" in purposes:
                layers.setdefault(name, {})["drawn"] = layer_datatype
            elif "PIN" in purposes:
                layers.setdefault(name, {})["pin"] = layer_datatype
    metals = {name: kinds for name, kinds in layers.items() if len(kinds) == 3}
    return metals, outline


# GDS pins, labels, outline and TopMetal1
def read_gds(path, cell_name, metals, outline_layer, units):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(cell_name)
    if top is None or top.parent_cells() != 0:
        fail(f"{path} has no top cell {cell_name}")
    scale = layout.dbu * units

    def to_database(box):
        return db.Box(round(box.left * scale), round(box.bottom * scale),
                      round(box.right * scale), round(box.top * scale))

    def shapes_on(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        return [] if index is None else list(top.shapes(index).each())

    gds = {"name": top.name, "bbox": to_database(top.bbox()), "outline": None,
           "pins": [], "labels": [], "odd": []}
    if outline_layer is not None:
        boxes = [to_database(shape.bbox()) for shape in shapes_on(outline_layer)]
        if len(boxes) > 1:
            fail(f"{len(boxes)} boundary shapes in {cell_name}")
        gds["outline"] = boxes[0] if boxes else None

    for metal, kinds in metals.items():
        for shape in shapes_on(kinds["pin"]):
            polygon = shape.polygon if not shape.is_box() else None
            if polygon is not None and not polygon.is_box():
                gds["odd"].append((metal, to_database(shape.bbox())))
            else:
                gds["pins"].append((metal, to_database(shape.bbox())))
        for shape in shapes_on(kinds["label"]):
            if shape.is_text():
                text = shape.text
                point = db.Point(round(text.x * scale), round(text.y * scale))
                gds["labels"].append((text.string, metal, point))

    # Drawn TopMetal1 of the top cell only, where the straps are
    index = layout.find_layer(*metals[SUPPLY_LAYER]["drawn"])
    drawn = db.Region()
    if index is not None:
        for shape in top.shapes(index).each():
            drawn.insert(shape.polygon.transformed(db.ICplxTrans(scale)))
    gds["drawn"] = drawn
    return gds


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


# Fault
#
# The first signal pin of the abstract moves 2 um along its edge, or
# backwards when that would leave the outline.
def plant_fault(lef_path, folder, lef, units):
    signals = [pin for pin in lef.pins.values() if pin.use not in SUPPLIES.values() and len(pin.shapes) == 1]
    if not signals or lef.size is None:
        fail("no signal pin with one rectangle to move")
    signal = signals[0]
    width, height = lef.size
    _, box = signal.shapes[0]
    on_long_edge = box.bottom == 0 or box.top == height
    shift = int(PLANT_SHIFT_UM * units)
    far_end = box.right if on_long_edge else box.top
    limit = width if on_long_edge else height
    if far_end + shift > limit:
        shift = -shift
    moved = box.moved(shift, 0) if on_long_edge else box.moved(0, shift)

    with open(lef_path) as stream:
        lines = stream.readlines()
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", signal.name]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            indent = line[:len(line) - len(line.lstrip())]
            corners = (moved.left, moved.bottom, moved.right, moved.top)
            lines[number] = f"{indent}RECT  {' '.join(um(value, units) for value in corners)} ;\n"
            break
    else:
        fail(f"no RECT of pin {signal.name} in {lef_path}")

    planted = os.path.join(folder, os.path.splitext(os.path.basename(lef_path))[0] + "_planted.lef")
    try:
        os.makedirs(folder, exist_ok=True)
        with open(planted, "w") as stream:
            stream.writelines(lines)
    except OSError as error:
        fail(f"cannot write {planted}: {error}")
    print(f"planted pin {signal.name} moved by {Decimal(shift) / units} um in {planted}")
    return planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("odb")
    parser.add_argument("--map", default=DEFAULT_MAP, help=f"GDS layer map of the kit (default {DEFAULT_MAP})")
    parser.add_argument("--plant", metavar="DIR",
                        help="write a copy of the abstract with one signal pin moved by 2 um to DIR and check that")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.odb, args.map):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    block = read_database(args.odb)
    for key in ("name", "units", "die"):
        if key not in block:
            fail(f"the dump of {args.odb} has no {key}")
    units = block["units"]

    lef_path = args.lef
    try:
        lef = LefReader(lef_path, units).read()
        if args.plant:
            lef_path = plant_fault(lef_path, args.plant, lef, units)
            lef = LefReader(lef_path, units).read()
    except ReadError as error:
        fail(error)
    if lef.size is None:
        fail(f"{lef_path} has no SIZE")

    metals, outline_layer = read_layer_map(args.map)
    if SUPPLY_LAYER not in metals:
        fail(f"no {SUPPLY_LAYER} pin and label layers in {args.map}")
    gds = read_gds(args.gds, block["name"], metals, outline_layer, units)

    items = []

    # Name and outline
    if not lef.macro == block["name"] == gds["name"]:
        items.append(f"name: LEF {lef.macro}, database {block['name']}, GDS {gds['name']}")
    if lef.foreign is None:
        items.append("no FOREIGN")
    elif lef.foreign != (gds["name"], (0, 0)):
        name, (x, y) = lef.foreign
        items.append(f"FOREIGN {name} {um(x, units)} {um(y, units)} is not the GDS cell {gds['name']} at 0 0")
    lef_outline = db.Box(0, 0, *lef.size)
    gds_outline = gds["outline"] or gds["bbox"]
    if lef.origin != (0, 0):
        items.append(f"ORIGIN {' '.join(um(value, units) for value in lef.origin)} is not 0 0")
    if not lef_outline == block["die"] == gds_outline:
        items.append(f"size: LEF {box_text(lef_outline, units)}, database die {box_text(block['die'], units)},"
                     f" GDS {'boundary' if gds['outline'] else 'bounding box'} {box_text(gds_outline, units)}")
    if not gds["bbox"].inside(gds_outline):
        items.append(f"GDS shapes reach {box_text(gds['bbox'], units)}, beyond the outline")

    # GDS pin shapes under their labels
    supply_names = set(SUPPLIES) | {name for name, (_, sig) in block["pins"].items() if sig in SUPPLIES.values()}
    gds_shapes = {}
    claimed = set()
    for name, metal, point in gds["labels"]:
        under = [(layer, box) for layer, box in gds["pins"] if layer == metal and box.contains(point)]
        if name in supply_names:
            gds_shapes.setdefault(f"label {name}", []).extend(under)
            continue
        gds_shapes.setdefault(name, []).extend(under)
        claimed.update((layer, box.left, box.bottom, box.right, box.top) for layer, box in under)

    # Signal pins
    lef_signals = {name for name, pin in lef.pins.items() if pin.use not in SUPPLIES.values()}
    database_signals = {name for name, (_, sig) in block["pins"].items() if sig not in SUPPLIES.values()}
    gds_signals = {name for name in gds_shapes if not name.startswith("label ")}
    for name in sorted(lef_signals | database_signals | gds_signals):
        sources = (("LEF", lef_signals), ("database", database_signals), ("GDS", gds_signals))
        missing = [where for where, names in sources if name not in names]
        if missing:
            items.append(f"pin {name}: not in the {' or '.join(missing)}")
            continue
        pin = lef.pins[name]
        io_type, sig_type = block["pins"][name]
        lef_set = {(layer, box) for layer, box in pin.shapes}
        database_set = set(block["shapes"][name])
        gds_set = set(gds_shapes[name])
        problems = []
        if not lef_set:
            problems.append("LEF shape on no layer")
        if not lef_set == database_set == gds_set:
            problems.append(f"LEF {shapes_text(lef_set, units)}, database {shapes_text(database_set, units)},"
                            f" GDS {shapes_text(gds_set, units)}")
        if pin.direction != io_type:
            problems.append(f"DIRECTION {pin.direction}, database {io_type}")
        if pin.use != sig_type:
            problems.append(f"USE {pin.use}, database {sig_type}")
        if any(not box.inside(lef_outline) for _, box in lef_set):
            problems.append("outside the outline")
        if problems:
            items.append(f"pin {name}: {', '.join(problems)}")

    # Supply pins
    supply_pins = {name: pin.use for name, pin in lef.pins.items() if pin.use in SUPPLIES.values()}
    database_supplies = {name: sig for name, (_, sig) in block["pins"].items() if sig in SUPPLIES.values()}
    if not supply_pins == database_supplies == SUPPLIES:
        items.append(f"supplies: LEF {use_text(supply_pins)}, database {use_text(database_supplies)},"
                     f" expected {use_text(SUPPLIES)}")
    strap_count = 0
    for name in sorted(SUPPLIES):
        pin = lef.pins.get(name)
        if pin is None or block["pins"].get(name) is None:
            continue
        straps = block["straps"].get(name, [])
        strap_count += len(straps)
        lef_set = {(layer, box) for layer, box in pin.shapes}
        lef_boxes = [box for _, box in lef_set]
        problems = []
        if not straps:
            problems.append(f"no {SUPPLY_LAYER} straps in the database")
        layers = sorted({layer for layer, _ in lef_set})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"LEF layers {' '.join(layers) or 'none'}")
        if pin.direction != block["pins"][name][0]:
            problems.append(f"DIRECTION {pin.direction}, database {block['pins'][name][0]}")
        loose = [box for box in lef_boxes if not any(box.inside(strap) for strap in straps)]
        if loose:
            problems.append(f"{len(loose)} LEF rectangles off the straps, first {box_text(loose[0], units)}")
        bare = region_of(straps) - region_of(lef_boxes)
        if not bare.is_empty():
            problems.append(f"straps not covered by the LEF at {box_text(bare.bbox(), units)}")
        database_set = set(block["shapes"][name])
        if lef_set != database_set:
            problems.append(f"the {len(lef_set)} LEF rectangles are not the {len(database_set)} database pin boxes")
        missing = region_of(straps) - gds["drawn"]
        if not missing.is_empty():
            problems.append(f"straps missing from the GDS {SUPPLY_LAYER} at {box_text(missing.bbox(), units)}")
        gds_set = set()
        for layer, box in gds["pins"]:
            if layer == SUPPLY_LAYER and any(box.inside(strap) for strap in straps):
                gds_set.add((layer, box))
                claimed.add((layer, box.left, box.bottom, box.right, box.top))
        if gds_set != lef_set:
            problems.append(f"the {len(lef_set)} LEF rectangles are not the {len(gds_set)} GDS pin shapes")
        if not any(shape in gds_set for shape in gds_shapes.get(f"label {name}", [])):
            problems.append(f"GDS label not on a {SUPPLY_LAYER} pin shape of {name}")
        if problems:
            items.append(f"supply {name}: {', '.join(problems)}")

    # GDS pin shapes that no pin accounts for
    for layer, box in gds["pins"]:
        if (layer, box.left, box.bottom, box.right, box.top) not in claimed:
            items.append(f"GDS pin shape without a pin on {layer} at {box_text(box, units)}")
    for layer, box in gds["odd"]:
        items.append(f"GDS pin shape on {layer} at {box_text(box, units)} is not a rectangle")

    # Obstructions
    obstructed = sorted({layer for layer, _ in lef.obstructions})
    for layer in OBSTRUCTED:
        if layer not in obstructed:
            items.append(f"no OBS on {layer}")
    for layer in obstructed:
        if layer not in OBSTRUCTED:
            items.append(f"OBS on {layer}, where only {OBSTRUCTED[0]} to {OBSTRUCTED[-1]} may be obstructed")
    for layer, box in lef.obstructions:
        if not box.inside(lef_outline):
            items.append(f"OBS on {layer} at {box_text(box, units)} outside the outline")

    if items:
        for item in items:
            print(f"  {item}")
        fail(f"{len(items)} items differ in {lef_path}")
    width, height = lef.size
    print(f"LEF PASS: {lef_path} matches the database and the GDS: outline {um(width, units)} x {um(height, units)} um,"
          f" {len(lef_signals)} signal pins, {len(SUPPLIES)} supplies on {strap_count} {SUPPLY_LAYER} straps"
          f" ({sum(len(lef.pins[name].shapes) for name in SUPPLIES)} rectangles),"
          f" OBS on {len(obstructed)} layers {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}")


if __name__ == "__main__":
    main()
