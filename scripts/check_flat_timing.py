import argparse
import csv
import pathlib
import sys

KEY = "flat_timing"


def read_table(path):
    with open(path, newline="") as handle:
        return [row for row in csv.reader(handle, delimiter="\t") if row]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+", help="session folders, one per mode and corner")
    args = parser.parse_args()

    lines = []
    misses = []
    failures = 0
    complete = True

    # A failure without a figure is a session or table that could not be
    # judged. It keeps DONE off the report, so no pending row can pass it.
    def result(ok, item, detail, miss=None):
        nonlocal failures, complete
        lines.append(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        failures += not ok
        if not ok and miss:
            misses.append(f"MISS {KEY} {' '.join(miss)}")
        elif not ok:
            complete = False

    for folder in map(pathlib.Path, args.sessions):
        label = folder.name
        if not (folder / "session.tsv").exists():
            result(False, f"session {label}", f"no complete session in {folder}")
            continue
        session = dict(read_table(folder / "session.tsv"))
        label = f"{session['mode']}/{session['corner']}"
        tag = f"{session['mode']}_{session['corner']}"

        # TABLE
        groups = {}
        paths = {}
        for group, side, worst, total, failing, start, end in read_table(folder / "slack.tsv"):
            groups.setdefault(group, {})[side] = (float(worst), float(total), int(failing))
            paths[group, side] = f"{start} -> {end}"
        lines.append("")
        lines.append(f"{label}: {session['sdc']}, {session['partitions']} partitions read as netlists, "
                     f"{session['runtime_s']} s")
        lines.append(f"  {'group':<14} {'setup_wns':>10} {'setup_tns':>12} {'failing':>8} "
                     f"{'hold_wns':>10} {'hold_tns':>12} {'failing':>8}")
        for group in sorted(groups):
            cells = []
            for side in ("setup", "hold"):
                if side in groups[group]:
                    worst, total, failing = groups[group][side]
                    cells.append(f"{worst:>10.1f} {total:>12.1f} {failing:>8d}")
                else:
                    cells.append(f"{'-':>10} {'-':>12} {'-':>8}")
            lines.append(f"  {group:<14} {' '.join(cells)}")
        lines.append("")

        # INPUTS AND CONSTRAINTS
        unannotated = read_table(folder / "unannotated.tsv")
        result(not unannotated, f"parasitics {label}",
               " ".join([f"{len(unannotated)} loaded drivers without parasitics"]
                        + [row[0] for row in unannotated[:3]]),
               (f"parasitics_{tag}", str(len(unannotated)), "drivers", "<=0"))
        warnings = read_table(folder / "sdc_warnings.tsv")
        result(not warnings, f"sdc {label}",
               " | ".join([f"{len(warnings)} warnings while reading the SDC"] + [row[0] for row in warnings[:2]]),
               (f"sdc_{tag}", str(len(warnings)), "warnings", "<=0"))
        setup_report = read_table(folder / "check_setup.tsv")
        result(not setup_report, f"constrained {label}",
               "check_setup is clean" if not setup_report else " | ".join(row[0] for row in setup_report[:3]),
               (f"constrained_{tag}", str(len(setup_report)), "lines", "<=0"))
        if not groups:
            result(False, f"slack {label}", "no timed path")

        # BUDGET REFERENCES
        # Columns of budget_references.tsv: clock, level, register clock pin,
        # port delays that count from it.
        references = read_table(folder / "budget_references.tsv")
        inside = [row for row in references if row[1] != "top"]
        listed = ", ".join(f"{clock} {pin} ({count})" for clock, level, pin, count in (inside or references)[:4])
        if not references:
            result(False, f"budgets {label}", "no port delay counts from a register's clock arrival")
        else:
            result(not inside, f"budgets {label}",
                   f"{len(inside)} of {len(references)} reference registers inside a partition: {listed}"
                   if inside else f"port delays count from top registers: {listed}",
                   (f"budgets_{tag}", str(len(inside)), "registers", "<=0"))

        # SLACK
        for group in sorted(groups):
            for side in ("setup", "hold"):
                if side not in groups[group]:
                    continue
                worst, total, failing = groups[group][side]
                result(worst >= 0, f"{side} {label} {group}",
                       f"WNS {worst:.1f} ps, TNS {total:.1f} ps, {failing} failing endpoints, "
                       f"worst {paths[group, side]}",
                       (f"{side}_{tag}_{group.replace(' ', '_')}", f"{worst:.1f}", "ps", ">=0"))

    if misses:
        lines += [""] + misses
    lines.append("")
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'} ({failures} failing items)")
    if complete:
        lines.append(f"DONE {KEY}")
    text = "\n".join(lines).lstrip("\n") + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
