import argparse
import collections
import csv
import pathlib
import re
import sys

KEY = "hold_buffers"
BUDGET = 0.08
CLASSES = [
    ("crossing", "cross-domain fixes"),
    ("sram", "SRAM fixes"),
    ("scan", "scan-chain fixes"),
    ("other", "other fixes"),
]


# Columns of fixes.tsv and groups.tsv
INSTANCE, MASTER, AREA, ORIGIN, CLASS, START, END, LAUNCH, CAPTURE, CLOCK, SLACK, CROSSING, BOUNDARY = range(13)
MODE, LAUNCH_CLOCK, LAUNCH_GROUP, CAPTURE_GROUP, LAUNCH_ARRIVAL, CAPTURE_ARRIVAL = range(13, 19)
GROUP, PINS, MEAN, MINIMUM, MAXIMUM, PARTITION, PARTITION_PIN = range(7)


def read_table(path):
    with open(path, newline="") as handle:
        return [row for row in csv.reader(handle, delimiter="\t") if row]


def read_groups(folder):
    path = folder / "groups.tsv"
    return {row[GROUP]: row for row in read_table(path)} if path.exists() else {}


def mean(values):
    values = [float(value) for value in values if value != "-"]
    return sum(values) / len(values) if values else None


# The partition's own mean scan_clk insertion to the domain of a group, which its view hides
def inside_arrival(group, groups, partitions):
    row = groups.get(group)
    if not row or row[PARTITION] == "-" or row[PARTITION] not in partitions:
        return None
    inside = partitions[row[PARTITION]].get(f"{row[PARTITION_PIN]} registers")
    return float(inside[MEAN]) if inside else None


# A port group has no clock pins and takes the mean arrival on the fixes' paths.
def group_arrival(group, groups, path_arrivals):
    if group in groups:
        return float(groups[group][MEAN])
    return mean(path_arrivals)


def shift_breakdown(fixes, groups):
    members = collections.defaultdict(list)
    for row in fixes:
        if row[MODE] == "shift":
            members[row[LAUNCH_GROUP], row[CAPTURE_GROUP]].append(row)
    rows = []
    for (launch, capture), chosen in members.items():
        launch_arrival = group_arrival(launch, groups, [row[LAUNCH_ARRIVAL] for row in chosen])
        capture_arrival = group_arrival(capture, groups, [row[CAPTURE_ARRIVAL] for row in chosen])
        on_paths = mean([float(row[CAPTURE_ARRIVAL]) - float(row[LAUNCH_ARRIVAL]) for row in chosen
                         if row[CAPTURE_ARRIVAL] != "-" and row[LAUNCH_ARRIVAL] != "-"])
        rows.append({"launch": launch, "capture": capture, "count": len(chosen),
                     "area": sum(float(row[AREA]) for row in chosen),
                     "launch_arrival": launch_arrival, "capture_arrival": capture_arrival, "on_paths": on_paths})
    return sorted(rows, key=lambda row: (-row["area"], row["launch"], row["capture"]))


# The partitions share one view, so their copies and the channels' ports are merged.
def domain(group):
    instance, _, clocks = group.partition(" ")
    if instance.startswith("u_channel") and clocks:
        return "partition " + clocks.rstrip("0123456789")
    if instance in ("input", "output"):
        return re.sub(r"\d+", "*", group)
    return group


def clock_breakdown(fixes):
    members = collections.defaultdict(list)
    for row in fixes:
        key = (row[CLASS], row[MODE], row[LAUNCH_CLOCK], row[CLOCK],
               domain(row[LAUNCH_GROUP]), domain(row[CAPTURE_GROUP]))
        members[key].append(row)
    order = [key for key, _ in CLASSES]
    rows = [{"class": key[0], "mode": key[1], "launch_clock": key[2], "capture_clock": key[3],
             "launch": key[4], "capture": key[5], "count": len(chosen),
             "area": sum(float(row[AREA]) for row in chosen)} for key, chosen in members.items()]
    return sorted(rows, key=lambda row: (order.index(row["class"]), -row["area"], row["launch"], row["capture"]))


def arrival_text(value):
    return "-" if value is None else f"{value:.1f}"


def breakdown_lines(fixes, groups, partitions, standard_area):
    # A path launched and captured in different modes would be a fault of the constraints.
    modes = ["func", "shift"] + (["mixed"] if any(row[MODE] == "mixed" for row in fixes) else []) + ["-"]
    lines = [f"  {'by mode':<22} " + " ".join(f"{'off paths' if mode == '-' else mode:>16}" for mode in modes)]
    for key, title in CLASSES:
        cells = []
        for mode in modes:
            chosen = [row for row in fixes if row[CLASS] == key and row[MODE] == mode]
            cells.append(f"{len(chosen)} ({sum(float(row[AREA]) for row in chosen):.2f})")
        lines.append(f"  {title:<22} " + " ".join(f"{cell:>16}" for cell in cells))
    lines += ["", f"  {'by clock':<22} {'mode':<6} {'launch -> capture clock':<26} "
              f"{'launching -> capturing domain':<48} {'count':>6} {'area_um2':>9}"]
    titles = dict(CLASSES)
    for row in clock_breakdown(fixes):
        lines.append(f"  {titles[row['class']]:<22} {row['mode']:<6} "
                     f"{row['launch_clock'] + ' -> ' + row['capture_clock']:<26} "
                     f"{row['launch'] + ' -> ' + row['capture']:<48} {row['count']:>6} {row['area']:>9.2f}")
    lines += ["", "  Shift-mode fixes by launching -> capturing group, with the mean early scan_clk arrival (ps)",
              f"  {'':<48} {'count':>6} {'area_um2':>9} {'share':>7} {'launch':>7} {'capture':>7} "
              f"{'differ':>7} {'paths':>7}"]
    for row in shift_breakdown(fixes, groups):
        launch, capture = row["launch_arrival"], row["capture_arrival"]
        difference = capture - launch if launch is not None and capture is not None else None
        lines.append(f"  {row['launch'] + ' -> ' + row['capture']:<48} {row['count']:>6} {row['area']:>9.2f} "
                     f"{100 * row['area'] / standard_area:>6.2f}% {arrival_text(launch):>7} "
                     f"{arrival_text(capture):>7} {arrival_text(difference):>7} {arrival_text(row['on_paths']):>7}")
    lines += ["", f"  {'scan_clk arrival by group':<48} {'pins':>6} {'mean':>7} {'min':>7} {'max':>7} {'inside':>7}"]
    for name, row in groups.items():
        inside = inside_arrival(name, groups, partitions)
        lines.append(f"  {name:<48} {row[PINS]:>6} {row[MEAN]:>7} {row[MINIMUM]:>7} {row[MAXIMUM]:>7} "
                     f"{arrival_text(inside):>7}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", help="folders written by hold_buffers.tcl, one per level")
    args = parser.parse_args()

    lines = []
    results = []
    misses = []
    failures = 0
    complete = True
    # Partition surveys, for the insertion that a view hides from the top
    partitions = {}
    for folder in map(pathlib.Path, args.levels):
        if (folder / "level.tsv").exists():
            partitions[dict(read_table(folder / "level.tsv"))["design"]] = read_groups(folder)
    for folder in map(pathlib.Path, args.levels):
        if not (folder / "level.tsv").exists() or not (folder / "fixes.tsv").exists():
            results.append(f"FAIL  hold buffers {folder.name}: no complete survey in {folder}")
            failures += 1
            complete = False
            continue
        level = dict(read_table(folder / "level.tsv"))
        standard_area = float(level["standard_area"])
        if standard_area <= 0:
            results.append(f"FAIL  hold buffers {level['design']}: no standard cells in {level['odb']}")
            failures += 1
            complete = False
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
        if any(len(row) <= CAPTURE_ARRIVAL for row in fixes):
            lines += ["  No breakdown by mode and clock: the survey has no mode columns.", ""]
        else:
            lines += breakdown_lines(fixes, read_groups(folder), partitions, standard_area)

        ok = standard_area > 0 and total_area <= BUDGET * standard_area
        results.append(f"{'PASS' if ok else 'FAIL'}  hold buffers {level['design']}: {total_area:.3f} um2, "
                       f"{100 * total_area / standard_area:.3f}% of the standard-cell area, "
                       f"at most {BUDGET * standard_area:.3f} um2 ({100 * BUDGET:.0f}%)")
        failures += not ok
        if not ok:
            misses.append(f"MISS {KEY} share_{level['design']} {100 * total_area / standard_area:.2f} % "
                          f"<={100 * BUDGET:.0f}")

    lines += results
    if misses:
        lines += [""] + misses
    lines += ["", f"hold buffers: {'FAIL' if failures else 'PASS'} ({failures} failing items)"]
    if complete:
        lines.append(f"DONE {KEY}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
