import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")

# SHAPES
# One line a shape (KIND NAME x0 y0 x1 y1, in microns), from the flow.
layers = {}
units = {}
with open(shapes) as lines:
    for line in lines:
        kind, name, *box = line.split()
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in box)
        key = name if kind == "cell" else kind
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        top.shapes(layers[key]).insert(pya.Box(x0, y0, x1, y1))
        if kind == "cell":
            area, sum_x, sum_y = units.get(name, (0, 0, 0))
            weight = (x1 - x0) * (y1 - y0)
            units[name] = (area + weight, sum_x + weight * (x0 + x1) / 2, sum_y + weight * (y0 + y1) / 2)

# UNIT LABELS
labels = layout.layer(1000, 0, "labels")
total_area = sum(area for area, _, _ in units.values())
for name, (area, sum_x, sum_y) in units.items():
    if area < 0.02 * total_area:
        continue
    top.shapes(labels).insert(pya.Text(name, round(sum_x / area), round(sum_y / area)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")

# STYLES
# Cells take a colour by unit, supply straps and pins are drawn over them.
colors = {key: (PALETTE[index % len(PALETTE)], 0) for index, key in enumerate(sorted(units))}
colors.update({"die": (0x000000, 1), "core": (0x555555, 1), "strap": (0x333333, 0),
               "pin": (0x000000, 0), "labels": (0x000000, 0)})
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name
    color, dither = colors.get(name, (0x000000, 1))
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.max_hier_levels = 1
view.zoom_fit()
# The picture takes the die's proportions, 1400 pixels on its long side.
die = top.bbox()
scale = 1400 / max(die.width(), die.height())
view.save_image(png, round(die.width() * scale), round(die.height() * scale))
