# Layout picture drawn by KLayout from a list of outlines
import pya

colours = {
    "die": 0xffffff,
    "keepout": 0xf2dede,
    "cell": 0x9fb8d8,
    "flop": 0x3a6db3,
    "sliced": 0xe07b00,
    "macro": 0x707070,
    "strap": 0xd9c36a,
    "trunk": 0x008a3e,
    "spare": 0xa000c0,
    "pin": 0xc00000,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("mps")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
with open(boxes_file) as listing:
    for line in listing:
        if line.startswith("#"):
            continue
        kind, x0, y0, x1, y1 = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour if kind != "die" else 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
