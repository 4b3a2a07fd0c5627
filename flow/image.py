import sys

import pya

colors = {
    "die": 0xffffff,
    "core": 0xf4f4f4,
    "cell": 0x9db8d9,
    "tap": 0xd0d0d0,
    "macro": 0x707070,
    "slice": 0xd9480f,
    "pin": 0x2b8a3e,
}

layout = pya.Layout()
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(colors, start=1):
    layers[kind] = layout.layer(number, 0)
kinds = {index: kind for kind, index in layers.items()}

with open(boxes) as listing:
    for line in listing:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / float(values[0])
            continue
        x0, y0, x1, y1 = (int(value) for value in values)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    kind = list(colors)[properties.source_layer - 1]
    properties.fill_color = colors[kind]
    properties.frame_color = 0x404040 if kind in ("die", "macro") else colors[kind]
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

die = layout.top_cell().bbox()
width = 800
height = round(width * die.height() / die.width())
view.zoom_box(pya.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
view.save_image(picture, width, height)
print(f"image: {picture}, {width} x {height} px")
sys.exit(0)
