# Picture of a metal-only change: the changed layout over part of the die in
# light colours, the wires that it adds in black and those it removes in red
# klayout -zz -rd gds=GDS -rd base=BASE_GDS -rd image=PNG -rd box=X1,Y1,X2,Y2 -r scripts/change_picture.py

import pya

routing = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
           "Via3": (49, 0), "Metal4": (50, 0)}
light = {"Metal1": 0xb0c0e0, "Metal2": 0xe0b0b0, "Metal3": 0xb0d8b0, "Metal4": 0xe0d8a0}

x1, y1, x2, y2 = (float(value) for value in box.split(","))  # noqa: F821
window = pya.DBox(x1, y1, x2, y2)

changed = pya.Layout()
changed.read(gds)  # noqa: F821
reference = pya.Layout()
reference.read(base)  # noqa: F821
top = changed.top_cell()
area = pya.Region(window.to_itype(changed.dbu))

# Differences layer by layer, flattened inside the window
added = changed.layer(1000, 0)
removed = changed.layer(1001, 0)
for name, (layer, datatype) in routing.items():
    now = pya.Region(top.begin_shapes_rec(changed.layer(layer, datatype))) & area
    before = pya.Region(reference.top_cell().begin_shapes_rec(reference.layer(layer, datatype))) & area
    top.shapes(added).insert(now - before)
    top.shapes(removed).insert(before - now)
    print(f"{name}: {(now - before).count()} shapes added, {(before - now).count()} removed in the window")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(changed, False)
view.max_hier()
view.clear_layers()
styles = [(f"{routing[name][0]}/{routing[name][1]}", name, colour, 1) for name, colour in light.items()]
styles += [("1000/0", "added", 0x000000, 0), ("1001/0", "removed", 0xff0000, 0)]
for source, name, colour, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_box(window)
view.save_image(image, 1200, 900)  # noqa: F821
