"""Layer-by-layer fingerprint of a GDS layout, blind to its dates and byte order."""

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms", "ihp-sg13g2", "sg13g2.lyp")

TOP_LINE = re.compile(r"top (\S+) dbu (\S+)$")
LAYER_LINE = re.compile(r"layer (\d+)/(\d+) (\S+) shapes (\d+) sha256 ([0-9a-f]{64})$")
ITEM_LINE = re.compile(r"(placements|labels|properties|cells) (\d+) sha256 ([0-9a-f]{64})$")
ITEMS = ("placements", "labels", "properties", "cells")


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# Names such as Metal2.drawing, keyed by layer and datatype
def layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        fail(f"no layer names in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        fail(f"{path} holds no cells")
    return layout


def top_cell_of(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no top cell {name} in the layout")
        if cell.parent_cells() != 0:
            fail(f"{name} is placed in another cell")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, name one with --top")
    return tops[0]


def header_dates(layout):
    dates = {}
    for item in layout.each_meta_info():
        match = re.fullmatch(r"(\d+)/(\d+)/(\d+) (\d+):(\d+):(\d+)", str(item.value))
        if item.name in ("mod_time", "access_time") and match:
            month, day, year, hour, minute, second = (int(field) for field in match.groups())
            dates[item.name] = f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"
    return dates


def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    if shape.is_point():
        return f"point {shape.point}"
    return None


def instance_text(layout, instance):
    transform = instance.cplx_trans if instance.is_complex() else instance.trans
    text = f"{layout.cell(instance.cell_index).name} {transform}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def property_text(properties):
    return " ".join(f"{key!r}={properties[key]!r}" for key in sorted(properties, key=repr))


# Properties (net names on wires, instance names) are hashed with their cell and
# layer or master but not their place, so that a moved shape or instance
# leaves their line as it was.
#
# Each cell gets a digest per layer over its own shapes and the placements of
# the cells below it that reach that layer, with the digests of those cells.
# A shape that moves, or moves to another cell, changes the digest of its own
# layer at the top and no other.
def fingerprint(layout, top):
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    cell_digests = {}
    cell_counts = {}
    placements = []
    labels = []
    properties = []

    below_top = set(top.called_cells()) | {top.cell_index()}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in below_top:
            continue
        cell = layout.cell(cell_index)
        name = cell.name

        own = {}
        for index, (layer, datatype) in layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            for shape in shapes.each():
                if shape.is_text():
                    text = shape.text
                    labels.append(f"{name} {layer}/{datatype} {text.string!r} {text.trans} "
                                  f"{text.size} {text.halign} {text.valign}")
                    continue
                geometry = shape_text(shape)
                if geometry is None:
                    fail(f"{name} holds a shape of an unknown kind on {layer}/{datatype}: {shape}")
                own.setdefault(index, []).append(geometry)
                if shape.prop_id:
                    properties.append(f"{name} {layer}/{datatype} {property_text(shape.properties())}")

        children = {}
        for instance in cell.each_inst():
            text = instance_text(layout, instance)
            placements.append(f"{name} {text}")
            if instance.prop_id:
                properties.append(f"{name} {layout.cell(instance.cell_index).name} "
                                  f"{property_text(instance.properties())}")
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            children.setdefault(instance.cell_index, []).append((text, size))

        digests = {}
        counts = {}
        for index, geometries in own.items():
            counts[index] = len(geometries)
        entries = {}
        for child, instances in children.items():
            for index, child_digest in cell_digests[child].items():
                child_count = cell_counts[child][index]
                for text, size in instances:
                    entries.setdefault(index, []).append(f"{text} {child_digest}")
                    counts[index] = counts.get(index, 0) + child_count * size
        for index in counts:
            lines = [name] + sorted(own.get(index, [])) + ["placed"] + sorted(entries.get(index, []))
            digests[index] = digest(lines)
        cell_digests[cell_index] = digests
        cell_counts[cell_index] = counts

    result = {"top": (top.name, f"{layout.dbu:g}"), "layers": {}}
    for index, top_digest in cell_digests[top.cell_index()].items():
        result["layers"][layers[index]] = (cell_counts[top.cell_index()][index], top_digest)
    names = sorted(layout.cell(index).name for index in below_top)
    result["placements"] = (len(placements), digest(sorted(placements)))
    result["labels"] = (len(labels), digest(sorted(labels)))
    result["properties"] = (len(properties), digest(sorted(properties)))
    result["cells"] = (len(names), digest([f"dbu {layout.dbu:g}"] + names))
    return result


def data_lines(result, names):
    lines = [f"top {result['top'][0]} dbu {result['top'][1]}"]
    for key in sorted(result["layers"]):
        count, value = result["layers"][key]
        lines.append(f"layer {key[0]}/{key[1]} {names.get(key, '-')} shapes {count} sha256 {value}")
    for item in ITEMS:
        count, value = result[item]
        lines.append(f"{item} {count} sha256 {value}")
    return lines


def read_reference(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the reference {path}: {error}")
    reference = {"layers": {}}
    layer_names_seen = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        top = TOP_LINE.fullmatch(line)
        layer = LAYER_LINE.fullmatch(line)
        item = ITEM_LINE.fullmatch(line)
        if top and "top" not in reference:
            reference["top"] = (top.group(1), top.group(2))
        elif layer:
            key = (int(layer.group(1)), int(layer.group(2)))
            if key in reference["layers"]:
                fail(f"{path}:{number}: layer {key[0]}/{key[1]} given twice")
            reference["layers"][key] = (int(layer.group(4)), layer.group(5))
            layer_names_seen[key] = layer.group(3)
        elif item and item.group(1) not in reference:
            reference[item.group(1)] = (int(item.group(2)), item.group(3))
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    missing = [item for item in ("top",) + ITEMS if item not in reference]
    if missing:
        fail(f"{path} has no {', '.join(missing)} line")
    if not reference["layers"]:
        fail(f"{path} lists no layers")
    return reference, layer_names_seen


def compare(result, reference, names):
    differ = []
    if result["top"] != reference["top"]:
        print(f"top: {result['top'][0]} at dbu {result['top'][1]}, "
              f"reference {reference['top'][0]} at dbu {reference['top'][1]}")
        differ.append("top")

    keys = sorted(set(result["layers"]) | set(reference["layers"]))
    layers_differ = 0
    for key in keys:
        here = result["layers"].get(key, (0, None))
        there = reference["layers"].get(key, (0, None))
        if here != there:
            label = f"{names.get(key, '-')} ({key[0]}/{key[1]})"
            print(f"{label}: {here[0]} shapes, reference {there[0]}")
            differ.append(label)
            layers_differ += 1

    for item in ITEMS:
        if result[item] != reference[item]:
            print(f"{item}: {result[item][0]}, reference {reference[item][0]}")
            differ.append(item)

    if differ:
        print(f"GDS DIFFER: {layers_differ} of {len(keys)} layers differ: {', '.join(differ)}")
        return False
    print(f"GDS MATCH: {len(keys)} layers equal")
    return True


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the layout's only one or the reference's")
    parser.add_argument("--write", metavar="OUT", help="write the fingerprint to OUT")
    parser.add_argument("--compare", metavar="REFERENCE", help="compare with a fingerprint written before")
    parser.add_argument("--note", action="append", default=[], help="comment line for the written file")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="the kit's .lyp for layer names")
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    reference = None
    if args.compare:
        reference, reference_names = read_reference(args.compare)
        for key, name in reference_names.items():
            names.setdefault(key, name)

    layout = read_layout(args.gds)
    top_name = args.top or (reference["top"][0] if reference else None)
    top = top_cell_of(layout, top_name)
    result = fingerprint(layout, top)
    if not result["layers"]:
        fail(f"the top cell {top.name} holds no shapes")
    lines = data_lines(result, names)

    if args.write or not args.compare:
        dates = header_dates(layout)
        comments = [f"GDS fingerprint written by scripts/gds_fingerprint.py from {args.gds}"]
        comments += args.note
        comments += [
            f"file {os.path.getsize(args.gds)} bytes, sha256 {file_digest(args.gds)} (dates included)",
            f"top cell {top.name}, {layout.cells()} cells in the file",
            "left out: the library's dates, modified {} and accessed {}, and every cell's own dates".format(
                dates.get("mod_time", "(none)"), dates.get("access_time", "(none)")),
            "A layer's count is its shapes as placed, over the whole hierarchy, and its hash covers",
            "every cell's own shapes on that layer and the placements of the cells that reach it.",
            "Labels, shape and instance properties, placements and cell names are counted as stored.",
        ]
        text = "".join(f"# {line}\n" for line in comments) + "".join(f"{line}\n" for line in lines)
        if args.write:
            os.makedirs(os.path.dirname(args.write) or ".", exist_ok=True)
            with open(args.write, "w", encoding="utf-8") as stream:
                stream.write(text)
            print(f"wrote {args.write}: {len(result['layers'])} layers")
        else:
            sys.stdout.write(text)

    if reference is not None and not compare(result, reference, names):
        sys.exit(1)


if __name__ == "__main__":
    main()
