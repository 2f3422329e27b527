import argparse
import collections
import pathlib
import re
import sys

KEY = "slvt"
SLVT_LIMIT = 0.35
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_cells(netlist):
    counts = collections.Counter()
    for cell, _ in INSTANCE.findall(netlist.read_text()):
        if cell in KEYWORDS:
            continue
        match = THRESHOLD.search(cell)
        if PHYSICAL_ONLY.match(cell):
            counts["physical only"] += 1
        elif match:
            counts[match.group(1) + "VT"] += 1
        else:
            counts["macros"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", metavar="NAME=NETLIST")
    args = parser.parse_args()

    lines = [f"{'level':<14} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>7} {'physical':>9} {'macros':>7}"]
    results = []
    misses = []
    failures = 0
    complete = True
    for level in args.levels:
        name, _, path = level.partition("=")
        netlist = pathlib.Path(path)
        if not netlist.is_file():
            results.append(f"FAIL  SLVT {name}: {netlist} cannot be read")
            failures += 1
            complete = False
            continue
        counts = count_cells(netlist)
        cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
        share = counts["SLVT"] / cells if cells else 1.0
        lines.append(f"{name:<14} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} "
                     f"{100 * share:>6.1f}% {counts['physical only']:>9} {counts['macros']:>7}")
        allowed = int(SLVT_LIMIT * cells)
        ok = cells > 0 and counts["SLVT"] <= allowed
        results.append(f"{'PASS' if ok else 'FAIL'}  SLVT {name}: {counts['SLVT']} of {cells} standard cells "
                       f"({100 * share:.2f}%), at most {allowed} ({100 * SLVT_LIMIT:.0f}%) in {netlist}")
        failures += not ok
        if not ok and cells:
            misses.append(f"MISS {KEY} share_{name} {100 * share:.2f} % <={100 * SLVT_LIMIT:.0f}")
        elif not ok:
            complete = False

    lines += ["", "Taps, fill and decap cells count as physical only, and neither they nor macros are cells here.", ""]
    lines += results
    if misses:
        lines += [""] + misses
    lines += ["", f"SLVT share: {'FAIL' if failures else 'PASS'} ({failures} failing items)"]
    if complete:
        lines.append(f"DONE {KEY}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
