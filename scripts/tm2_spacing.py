"""TopMetal2 spacing of a GDS, by the kit's recommended rule TM2.bR."""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR: 5 um between TopMetal2 lines where one of them is wider than
# 5 um and they run side by side for more than 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2 FAIL: {message}")
    sys.exit(1)


def top_cell_of(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, name one with --top")
    return tops[0]


# Two parallel lines 6 um wide and 100 um long, 2 um apart, at the middle of
# the top cell
def plant_lines(layout, top):
    layer = layout.layer(*TOPMETAL2)
    centre = top.bbox().center()
    to_dbu = 1.0 / layout.dbu
    width = round(6.0 * to_dbu)
    length = round(100.0 * to_dbu)
    gap = round(2.0 * to_dbu)
    for offset in (0, width + gap):
        left = centre.x - length // 2
        bottom = centre.y + offset
        top.shapes(layer).insert(db.Box(left, bottom, left + length, bottom + width))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the layout has several")
    parser.add_argument("--plant", metavar="OUT",
                        help="write a copy with two TopMetal2 lines 2 um apart to OUT and check that")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"cannot read {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = top_cell_of(layout, args.top)
    path = args.gds

    if args.plant:
        plant_lines(layout, top)
        os.makedirs(os.path.dirname(args.plant) or ".", exist_ok=True)
        layout.write(args.plant)
        print(f"planted two TopMetal2 lines 2 um apart in {args.plant}")
        path = args.plant

    to_dbu = 1.0 / layout.dbu
    metal = db.Region()
    inductor = db.Region()
    shape_count = 0
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is not None:
        metal = db.Region(top.begin_shapes_rec(metal_index))
        shape_count = metal.count()
    inductor_index = layout.find_layer(*INDUCTOR)
    if inductor_index is not None:
        inductor = db.Region(top.begin_shapes_rec(inductor_index))

    # The wide parts are what survives shrinking by half the width limit and
    # growing back, as in the kit's deck. Shielding stays off: every wide line
    # is also in the first input, and its own copy would shield it from a wide
    # neighbour, so that two wide lines side by side were never measured.
    half_wide = round(WIDE_UM / 2 * to_dbu)
    wide = (metal - inductor).sized(-half_wide).sized(half_wide)
    violations = metal.separation_check(wide, round(SPACE_UM * to_dbu),
                                        min_projection=round(RUN_UM * to_dbu) + 1, shielded=False)

    print(f"{shape_count} TopMetal2 shapes in {top.name} of {path}, {wide.count()} of them wide")
    if violations.count() > 0:
        for pair in list(violations.each())[:10]:
            box = pair.bbox()
            print(f"  {pair.distance() / to_dbu:.3f} um at ({box.left / to_dbu:.2f}, {box.bottom / to_dbu:.2f})"
                  f" to ({box.right / to_dbu:.2f}, {box.top / to_dbu:.2f})")
        fail(f"{violations.count()} edge pairs of TopMetal2 lines closer than {SPACE_UM} um (TM2.bR)")
    print(f"TM2 PASS: {shape_count} TopMetal2 shapes, none closer than {SPACE_UM} um to a wide line over {RUN_UM} um")


if __name__ == "__main__":
    main()
