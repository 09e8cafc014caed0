"""Faulted copies of a GDS for the fingerprint compare."""

import argparse
import os
import struct
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

BGNLIB = 0x01
BGNSTR = 0x05
NEW_DATE = (2000, 1, 1, 0, 0, 0)


def fail(message):
    print(f"FAULT FAIL: {message}")
    sys.exit(1)


# One shape of the layer in the top cell moved east, the lowest and leftmost
# rectangle if there is one
def move_shape(source, output, layer_text, top_name, distance_um):
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        fail(f"cannot read {source}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name} in {source}")
    layer, datatype = (int(field) for field in layer_text.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"no layer {layer_text} in {source}")
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        fail(f"{top_name} holds no shape on {layer_text}")

    shape = min(shapes, key=lambda item: (not item.is_box(), item.bbox().bottom, item.bbox().left, str(item)))
    before = str(shape)
    shape.transform(db.Trans(round(distance_um / layout.dbu), 0))
    layout.write(output)
    print(f"moved {layer_text} {before} in {top_name} by {distance_um} um east, wrote {output}")


# Every date record rewritten in a byte copy, so nothing else can change
def change_dates(source, output):
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    if data[2:4] != b"\x00\x02":
        fail(f"{source} does not begin with a GDS header")

    stamps = 0
    position = 0
    while position + 4 <= len(data):
        length = struct.unpack_from(">H", data, position)[0]
        if length < 4:
            break
        if data[position + 2] in (BGNLIB, BGNSTR) and length == 28:
            if struct.unpack_from(">6h", data, position + 4) == NEW_DATE:
                fail(f"{source} is already dated {NEW_DATE}")
            struct.pack_into(">12h", data, position + 4, *(NEW_DATE + NEW_DATE))
            stamps += 1
        position += length
    if stamps == 0:
        fail(f"no date records in {source}")

    with open(output, "wb") as stream:
        stream.write(data)
    print(f"changed {stamps} date records to 2000-01-01 00:00:00, wrote {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move", metavar="LAYER/DATATYPE", help="move one shape of this layer, e.g. 10/0 (Metal2)")
    fault.add_argument("--dates", action="store_true", help="change only the date records")
    parser.add_argument("--top", default="sonora")
    parser.add_argument("--distance", type=float, default=0.48, help="how far the shape moves, in um")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"cannot read {args.gds}")
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    if args.move:
        move_shape(args.gds, args.output, args.move, args.top, args.distance)
    else:
        change_dates(args.gds, args.output)


if __name__ == "__main__":
    main()
