# klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd out=PNG
import pya

# signal metal of the top cell, lowest first, and the die outline; cells are drawn as their outlines
layers = [
    (10, 0, "#d04040"),   # Metal2
    (30, 0, "#40a040"),   # Metal3
    (50, 0, "#d0a000"),   # Metal4
    (67, 0, "#4060d0"),   # Metal5
    (189, 0, "#000000"),  # prBoundary
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.min_hier_levels = 0
view.max_hier_levels = 1
for layer, datatype, colour in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 1200, 760)
