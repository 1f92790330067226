# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd out=PNG
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("icc")
style = {
    "die": (0x000000, 0xffffff, 0),
    "blockage": (0xc04040, 0xf0d0d0, 1),
    "cell": (0xb0b0b0, 0xb0b0b0, 0),
    "fft": (0x4060c0, 0x4060c0, 0),
    "notch0": (0xd02020, 0xd02020, 0),
    "notch1": (0x20a040, 0x20a040, 0),
    "notch2": (0xa020c0, 0xa020c0, 0),
    "bin": (0x20b0b0, 0x20b0b0, 0),
    "resid": (0xc0a020, 0xc0a020, 0),
    "regs": (0x804020, 0x804020, 0),
    "input": (0xff60ff, 0xff60ff, 0),
    "ovl": (0x60c0ff, 0x60c0ff, 0),
    "seq": (0x606000, 0x606000, 0),
    "ahb": (0x000080, 0x000080, 0),
    "spare": (0xe08000, 0xe08000, 0),
    "macro": (0x404040, 0xa0a0a0, 0),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(style, 1)}
with open(boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            raise SystemExit("unknown kind %s in %s" % (kind, boxes))
        top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (frame, fill, dither) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(style).index(kind) + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 570)
