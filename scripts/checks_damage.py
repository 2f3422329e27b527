import argparse
import pathlib
import re
import sys

from check_slvt import SLVT_LIMIT

# A copy of a netlist with just enough LVT and RVT cells moved to SLVT that
# the level's share passes the limit by one cell.
CELL = re.compile(r"^(\s*[A-Za-z_][\w$]*_ASAP7_75t_)(SL|L|R)(\s+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    cells = [match for match in CELL.finditer(text)
             if not re.match(r"\s*(TAPCELL|FILLER|DECAP)", match.group(1))]
    slvt = sum(1 for match in cells if match.group(2) == "SL")
    needed = int(SLVT_LIMIT * len(cells)) + 1 - slvt
    if needed <= 0 or needed > len(cells) - slvt:
        sys.exit(f"cannot move {needed} cells of {len(cells)} to SLVT")

    chosen = [match for match in cells if match.group(2) != "SL"][:needed]
    starts = {match.start() for match in chosen}
    copy = CELL.sub(lambda match: match.group(1) + ("SL" if match.start() in starts else match.group(2)) + match.group(3),
                    text)
    pathlib.Path(args.copy).write_text(copy)
    print(f"{args.copy}: {needed} cells moved to SLVT, {slvt + needed} of {len(cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
