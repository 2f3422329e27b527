import argparse
import collections
import csv
import pathlib
import sys

BUDGET = 0.08
CLASSES = [
    ("crossing", "cross-domain fixes"),
    ("sram", "SRAM fixes"),
    ("scan", "scan-chain fixes"),
    ("other", "other fixes"),
]


def read_table(path):
    with open(path, newline="") as handle:
        return [row for row in csv.reader(handle, delimiter="\t") if row]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", help="folders written by hold_buffers.tcl, one per level")
    args = parser.parse_args()

    lines = []
    results = []
    failures = 0
    for folder in map(pathlib.Path, args.levels):
        if not (folder / "level.tsv").exists() or not (folder / "fixes.tsv").exists():
            results.append(f"FAIL  hold buffers {folder.name}: no complete survey in {folder}")
            failures += 1
            continue
        level = dict(read_table(folder / "level.tsv"))
        standard_area = float(level["standard_area"])
        if standard_area <= 0:
            results.append(f"FAIL  hold buffers {level['design']}: no standard cells in {level['odb']}")
            failures += 1
            continue
        # Columns: instance, master, area, origin, class, start, end, launch
        # clocks, capture clocks, path clock, slack, crossing flag, boundary flag.
        fixes = read_table(folder / "fixes.tsv")
        counts = collections.Counter(row[4] for row in fixes)
        areas = collections.defaultdict(float)
        for row in fixes:
            areas[row[4]] += float(row[2])
        total_area = sum(areas.values())

        lines.append(f"{level['design']} ({level['odb']}): {int(level['standard_cells'])} standard cells, "
                     f"{standard_area:.2f} um2")
        lines.append(f"  {'class':<22} {'count':>7} {'area_um2':>10} {'share':>7}  worst path through the fix")
        for key, title in CLASSES:
            members = [row for row in fixes if row[4] == key]
            timed = [row for row in members if row[10] != "-"]
            example = min(timed, key=lambda row: float(row[10])) if timed else None
            path = f"{example[5]} -> {example[6]} ({example[9]}, {example[10]} ps)" if example else "-"
            lines.append(f"  {title:<22} {counts[key]:>7} {areas[key]:>10.2f} "
                         f"{100 * areas[key] / standard_area:>6.2f}%  {path}")
        lines.append(f"  {'total':<22} {len(fixes):>7} {total_area:>10.2f} "
                     f"{100 * total_area / standard_area:>6.2f}%  budget {100 * BUDGET:.0f}%")

        also_crossing = sum(1 for row in fixes if row[4] in ("scan", "sram") and row[11] == "crossing")
        boundary = [row for row in fixes if row[4] == "other" and row[12] == "boundary"]
        delay_cells = sum(1 for row in fixes if row[3] == "delay_cell")
        off_paths = sum(1 for row in fixes if row[11] == "off_worst_paths")
        lines.append(f"  {also_crossing} of the SRAM and scan-chain fixes also cross domains. "
                     f"{len(boundary)} of the other fixes ({sum(float(row[2]) for row in boundary):.2f} um2) "
                     f"are on one clock across the level's boundary.")
        lines.append(f"  {delay_cells} delay cells under other names are counted as fixes. {off_paths} fixes are on "
                     f"none of the four worst hold paths of any endpoint and are classed by what they feed.")
        if level.get("other_repairs"):
            lines.append(f"  Other repair cells, not counted: {level['other_repairs']}.")
        lines.append("")

        ok = standard_area > 0 and total_area <= BUDGET * standard_area
        results.append(f"{'PASS' if ok else 'FAIL'}  hold buffers {level['design']}: {total_area:.3f} um2, "
                       f"{100 * total_area / standard_area:.3f}% of the standard-cell area, "
                       f"at most {BUDGET * standard_area:.3f} um2 ({100 * BUDGET:.0f}%)")
        failures += not ok

    lines += results
    lines += ["", f"hold buffers: {'FAIL' if failures else 'PASS'} ({failures} failing items)"]
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
