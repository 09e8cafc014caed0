# Layout picture from the placed outline (klayout -zz -rd shapes=... -rd image=...)

import pya

colours = {
    "die": 0x404040, "core": 0x808080, "region": 0xffffff, "memory": 0x6b6b6b, "pin": 0xffd000,
    "lane0": 0xe6194b, "lane1": 0xf58231, "lane2": 0x3cb44b, "lane3": 0x4363d8,
    "u_corr": 0x911eb4, "u_cent": 0xf032e6, "u_noise": 0x42d4f4, "u_rpt": 0xbfef45,
    "u_rx": 0xfabed4, "u_seq": 0xdcbeff, "u_ring": 0xaaffc3, "u_lctl": 0xffe119,
    "u_refs": 0x9a6324, "u_tbl": 0x469990,
}
outlined = {"die", "core", "region"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sonora")
layers = {}
with open(shapes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        left, bottom, right, top_edge = map(float, corners)
        if kind in outlined:
            frame = [pya.DPoint(left, bottom), pya.DPoint(right, bottom), pya.DPoint(right, top_edge),
                     pya.DPoint(left, top_edge), pya.DPoint(left, bottom)]
            top.shapes(layers[kind]).insert(pya.DPath(frame, 3.0))
        else:
            top.shapes(layers[kind]).insert(pya.DBox(left, bottom, right, top_edge))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    colour = colours.get(kind, 0xb0b0b0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
