import re
import sys

import pya

# LAYOUT FROM DEF
# The DEF reader takes the LEFs named in the layer file and gives every
# master a cell with its LEF view. Placement blockages come on a layer of
# their own, which the kit does not use, and are removed.
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
for index in layout.layer_indexes():
    if layout.get_info(index).name == "PLACEMENT_BLK":
        layout.delete_layer(index)
# KLayout ends with status 0 on a sys.exit() with a message.
if not layout.has_cell(design):
    print(f"{def_file} has no cell {design}", file=sys.stderr)
    sys.exit(1)
top = layout.cell(design)

# SHORT WIRE ENDS
# Where a wire ends in a segment shorter than half its width, the DEF reader
# joins its last segments into one path, with a warning, and the joint loses
# its half-width extension. Every such path has more than two points, and a
# square of the wire's width at each inner point puts the extension back.
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    squares = []
    for shape in shapes.each():
        if shape.is_path() and shape.path.num_points() > 2:
            half = shape.path.width // 2
            for point in list(shape.path.each_point())[1:-1]:
                squares.append((pya.Box(point.x - half, point.y - half, point.x + half, point.y + half), shape.prop_id))
    for square, net in squares:
        shapes.insert(square, net)

# CELL LAYOUTS
# The LEF views are cleared, and each cell takes its layout from the kit's
# GDS. A partition's GDS then replaces the cells that it holds, because read
# on top of the kit's, each shared standard cell would get its shapes twice.
# The DEF's via cells take the design's name first, so that a partition's
# via of the same name but another size cannot replace them.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
    elif cell.cell_index() != top.cell_index():
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in partition_gds.split():
    layout.read(path, replace)

# DESIGN TREE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# MISSING CELLS
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in result.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"{cell.name} has no layout in the kit and stays empty")
    else:
        missing.append(cell.name)
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)

# No time stamps, so that an unchanged layout gives an unchanged file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"{out_file}: {design}, {sum(1 for _ in result.each_cell())} cells")
