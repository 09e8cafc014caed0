# Picture of the routed layout from its GDS (klayout -zz -rd gds=... -rd image=...)

import pya

layers = {
    "Metal1": (8, 0, 0x4060c0), "Metal2": (10, 0, 0xc04040), "Metal3": (30, 0, 0x40a040),
    "Metal4": (50, 0, 0xc0a020), "Metal5": (67, 0, 0x8040c0), "TopMetal1": (126, 0, 0x808080),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, (layer, datatype, colour) in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "TopMetal1" else 0
    node.transparent = name == "TopMetal1"
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, 1200, 800)
