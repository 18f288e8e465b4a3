# ---------------------------------------------------------------
# congestion_map.py   PNG of global route guides and overflow
# ---------------------------------------------------------------
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = {}
numbers = {}
with open(boxes) as source:
    for line in source:
        kind, x1, y1, x2, y2 = line.split()
        if kind not in layers:
            numbers[kind] = len(numbers) + 1
            layers[kind] = layout.layer(numbers[kind], 0)
        top.shapes(layers[kind]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

# Outlines first, then the lower layers, TopMetal1 and overflow on top
colours = {
    "die":        ("#000000", 1, False),
    "macro":      ("#808080", 1, True),
    "lower":      ("#9ecae1", 0, True),
    "TopMetal1":  ("#e6550d", 0, True),
    "overflow":   ("#cc0000", 2, True),
}
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "map"
for kind in ["die", "macro", "lower", "TopMetal1", "overflow"]:
    if kind not in layers:
        continue
    colour, width, filled = colours[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % numbers[kind]
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if kind == "macro" else (0 if filled else 1)
    properties.width = width
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1600)
