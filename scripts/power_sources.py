import argparse
import re
import sys

# BUMP GRID
# By default the two nets alternate in a checkerboard, so that each has 14 of
# the 28 bumps and every bump's four neighbours are of the other net.
# The grid stands 14 um north of the die's centre, so that its two northern
# rows land on the M8 straps along the SRAM band's south and north edges.
PITCH = 40.0
# A bump's pad is taken as a square of half the bump pitch.
PAD = 20.0
COLUMNS = 7
ROWS = 4
OFFSET = [0.0, 14.0]

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
    r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
)


def read_def(path, layers, nets):
    units = None
    die = None
    straps = {(net, layer): [] for net in nets for layer in layers}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    sys.exit(f"{path}: the die is not a rectangle")
                die = numbers
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                break
            elif in_special:
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                    continue
                if net is None:
                    continue
                match = SEGMENT.search(line)
                if not match or match.group(1) not in layers or int(match.group(2)) == 0:
                    continue
                x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                straps[net, match.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    for (name, layer), found in straps.items():
        if not found:
            sys.exit(f"{path}: net {name} has no {layer} stripe")
    return units, die, straps


def grid_origin(die, pitch, offset):
    x = (die[0] + die[2] - (COLUMNS - 1) * pitch) / 2 + offset[0]
    y = (die[1] + die[3] - (ROWS - 1) * pitch) / 2 + offset[1]
    return x, y


PATTERNS = {
    "checkerboard": lambda column, row: (column + row) % 2,
    "rows": lambda column, row: row % 2,
    "columns": lambda column, row: column % 2,
}


def bumps(origin, pitch, nets, pattern):
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = origin[0] + column * pitch
            y = origin[1] + row * pitch
            yield nets[PATTERNS[pattern](column, row)], round(x), round(y)


def crossings(upper, lower):
    points = []
    for ux1, uy1, ux2, uy2 in upper:
        for lx1, ly1, lx2, ly2 in lower:
            x1, y1 = max(ux1, lx1), max(uy1, ly1)
            x2, y2 = min(ux2, lx2), min(uy2, ly2)
            if x1 <= x2 and y1 <= y2:
                points.append(((x1 + x2) // 2, (y1 + y2) // 2))
    return points


def under_pad(x, y, half, points):
    return [point for point in points if abs(point[0] - x) <= half and abs(point[1] - y) <= half]


def main():
    parser = argparse.ArgumentParser(
        epilog="Example: python3 scripts/power_sources.py build/fbc_top/final.def > sources.toml")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--below", default="M8")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"],
                        help="the net of the southwest bump first")
    parser.add_argument("--offset", nargs=2, type=float, default=OFFSET, metavar=("DX", "DY"),
                        help="shift of the grid from the die's centre in um (default: %(default)s)")
    parser.add_argument("--alternate", choices=sorted(PATTERNS), default="checkerboard",
                        help="how the two nets alternate: along rows and columns, from row to row,"
                             " or from column to column")
    parser.add_argument("--pad", type=float, default=PAD,
                        help="side of a bump's square pad in um (default: %(default)s)")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file, (args.layer, args.below), args.nets)
    pitch = PITCH * units
    origin = grid_origin(die, pitch, [value * units for value in args.offset])
    columns = [(origin[0] + column * pitch) / units for column in range(COLUMNS)]
    rows = [(origin[1] + row * pitch) / units for row in range(ROWS)]
    if columns[0] * units < die[0] or columns[-1] * units > die[2] \
            or rows[0] * units < die[1] or rows[-1] * units > die[3]:
        sys.exit(f"{args.def_file}: the offset puts bumps off the die")

    # A bump feeds its net's straps at every crossing of a strap below them
    # under its pad, on the via arrays. The drop solver joins a point between
    # two arrays to the strap on one side only, which more than doubled the
    # VSS drop.
    points = {net: [] for net in args.nets}
    half = args.pad * units / 2
    for net, x, y in bumps(origin, pitch, args.nets, args.alternate):
        landings = under_pad(x, y, half, crossings(straps[net, args.layer], straps[net, args.below]))
        if not landings:
            sys.exit(f"{args.def_file}: no {args.layer} strap of {net} crosses one on {args.below}"
                     f" under the bump at ({x / units:g}, {y / units:g})")
        points[net].extend(sorted(landings))

    print(f"# Generated by scripts/power_sources.py from {args.def_file}"
          f" with --offset {args.offset[0]:g} {args.offset[1]:g} --alternate {args.alternate}"
          f" --pad {args.pad:g}.")
    print(f"# {COLUMNS} x {ROWS} bumps at {PITCH:g} um, columns at x = "
          + ", ".join(f"{x:.2f}" for x in columns) + ",")
    print("# rows at y = " + ", ".join(f"{y:.2f}" for y in rows)
          + f", {args.nets[0]} at the southwest bump,")
    print(f"# each fed at its net's {args.layer} to {args.below} crossings under a {args.pad:g} um pad.")
    for net in args.nets:
        print(f"sources.{net} = [")
        for x, y in points[net]:
            print(f'  ["{args.layer}", {x / units:g}, {y / units:g}],')
        print("]")


if __name__ == "__main__":
    main()
