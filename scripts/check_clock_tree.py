import argparse
import csv
import fnmatch
import pathlib
import re
import sys

# TARGETS
# Insertion delay to every sink and skew across the registers and latches,
# in ps, judged on nominal arrivals at the slow corner.
TARGETS = {
    "clk_core": (600.0, 100.0),
    "clk_vec*": (350.0, 80.0),
}
JUDGED_CORNER = "slow"
KEY = "clock_tree"

# The drain output registers take clk_core at 300 ps at most with the late
# derate (286 ps nominal), so that drn_data meets the memory controller's
# 0.36 ns against the edge at the pin. The setup check derates the launch
# clock as well as the data path.
DRAIN_CLOCK = "clk_core"
DRAIN_REGISTERS = re.compile(r"u_drain/drn_(data\[\d+\]|valid)_reg/")
DRAIN_REGISTER_COUNT = 65
DRAIN_INSERTION = 300.0


def read_table(path):
    with open(path, newline="") as handle:
        return [row for row in csv.reader(handle, delimiter="\t") if row]


def target_of(clock):
    for pattern, target in TARGETS.items():
        if fnmatch.fnmatchcase(clock, pattern):
            return target
    return None


def spread(rows, early, late):
    earliest = min(float(row[early]) for row in rows)
    latest = max(float(row[late]) for row in rows)
    return earliest, latest, latest - earliest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+", help="session folders, one per mode and corner")
    args = parser.parse_args()

    lines = [f"Judged on nominal arrivals at the {JUDGED_CORNER} corner, the derated ones beside them. "
             "Insertion counts every sink, skew the registers and latches of all levels together.",
             "SRAM clock pins are shown apart and judged for insertion only, since they are clocked early on purpose."]
    lines += [f"  {pattern}: insertion at most {insertion:.0f} ps, skew at most {skew:.0f} ps"
              for pattern, (insertion, skew) in TARGETS.items()]
    lines.append(f"  {DRAIN_CLOCK} at the drain output registers: insertion at most {DRAIN_INSERTION:.0f} ps with the late derate")
    results = []
    misses = []
    failures = 0
    complete = True

    # A failure without a figure is an input that could not be judged. It
    # keeps DONE off the report, so no pending row can pass it.
    def result(ok, item, detail, miss=None):
        nonlocal failures, complete
        results.append(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        failures += not ok
        if not ok and miss:
            misses.append(f"MISS {KEY} {' '.join(miss)}")
        elif not ok:
            complete = False

    sessions = []
    for folder in map(pathlib.Path, args.sessions):
        if not (folder / "session.tsv").exists():
            result(False, f"session {folder.name}", f"no complete session in {folder}")
            continue
        sessions.append((dict(read_table(folder / "session.tsv")), folder))

    # INSERTION DELAY AND SKEW
    # Columns of clock_sinks.tsv: clock, kind, level, pin, nominal early and
    # late, derated early and late.
    functional = [(session, folder) for session, folder in sessions if session["mode"] == "func"]
    if not any(session["corner"] == JUDGED_CORNER for session, folder in functional):
        result(False, f"clock tree {JUDGED_CORNER}", "no functional session at the judged corner")
    for session, folder in functional:
        corner = session["corner"]
        by_clock = {}
        for row in read_table(folder / "clock_sinks.tsv"):
            by_clock.setdefault(row[0], []).append(row)
        lines.append("")
        lines.append(f"func/{corner}: arrivals in ps from the clock edge at the port, nominal (derated)")
        lines.append(f"  {'clock':<10} {'sinks':<22} {'count':>6} {'earliest':>17} {'latest':>17} {'skew':>15}")
        for clock in sorted(by_clock):
            rows = by_clock[clock]
            registers = [row for row in rows if row[1] in ("register", "latch")]
            srams = [row for row in rows if row[1] == "sram"]
            groups = [("registers and latches", registers)]
            groups += [(f"  {level}", [row for row in registers if row[2] == level])
                       for level in sorted({row[2] for row in registers})]
            groups.append(("SRAM clock pins", srams))
            for name, members in groups:
                if not members:
                    continue
                early, late, skew = spread(members, 4, 5)
                derated_early, derated_late, derated_skew = spread(members, 6, 7)
                lines.append(f"  {clock:<10} {name:<22} {len(members):>6} "
                             f"{early:>7.1f} ({derated_early:>6.1f}) {late:>7.1f} ({derated_late:>6.1f}) "
                             f"{skew:>6.1f} ({derated_skew:>5.1f})")
            if srams and registers:
                register_mean = sum(float(row[4]) + float(row[5]) for row in registers) / (2 * len(registers))
                sram_mean = sum(float(row[4]) + float(row[5]) for row in srams) / (2 * len(srams))
                lines.append(f"  {clock:<10} SRAM mean against the registers' mean: {sram_mean - register_mean:+.1f} ps")

        if corner != JUDGED_CORNER:
            continue
        for pattern in TARGETS:
            if not any(fnmatch.fnmatchcase(clock, pattern) for clock in by_clock):
                result(False, f"clock {pattern}", f"no sink found at {corner}")
        for clock in sorted(by_clock):
            target = target_of(clock)
            if target is None:
                continue
            insertion_limit, skew_limit = target
            rows = by_clock[clock]
            registers = [row for row in rows if row[1] in ("register", "latch")]
            latest = max(rows, key=lambda row: float(row[5]))
            derated_latest = max(float(row[7]) for row in rows)
            result(float(latest[5]) <= insertion_limit, f"insertion {clock}",
                   f"{float(latest[5]):.1f} ps at {latest[3]} ({latest[1]}), limit {insertion_limit:.0f} ps; "
                   f"derated {derated_latest:.1f} ps",
                   (f"{clock}_insertion", f"{float(latest[5]):.1f}", "ps", f"<={insertion_limit:.0f}"))
            if not registers:
                result(False, f"skew {clock}", "no register or latch sink")
                continue
            early, late, skew = spread(registers, 4, 5)
            derated_skew = spread(registers, 6, 7)[2]
            levels = len({row[2] for row in registers})
            result(skew <= skew_limit, f"skew {clock}",
                   f"{skew:.1f} ps over {len(registers)} registers and latches in {levels} "
                   f"{'level' if levels == 1 else 'levels'}, "
                   f"limit {skew_limit:.0f} ps; derated {derated_skew:.1f} ps",
                   (f"{clock}_skew", f"{skew:.1f}", "ps", f"<={skew_limit:.0f}"))

    # DRAIN PORT BUDGET
    judged = [folder for session, folder in functional if session["corner"] == JUDGED_CORNER]
    for folder in judged:
        drain = [row for row in read_table(folder / "clock_sinks.tsv")
                 if row[0] == DRAIN_CLOCK and DRAIN_REGISTERS.match(row[3])]
        if len(drain) != DRAIN_REGISTER_COUNT:
            result(False, f"drain budget {DRAIN_CLOCK}",
                   f"{len(drain)} of {DRAIN_REGISTER_COUNT} drain output registers found at {JUDGED_CORNER}")
            continue
        latest = max(drain, key=lambda row: float(row[5]))
        earliest = min(float(row[4]) for row in drain)
        derated_latest = max(float(row[7]) for row in drain)
        result(derated_latest <= DRAIN_INSERTION, f"drain budget {DRAIN_CLOCK}",
               f"derated {derated_latest:.1f} ps, limit {DRAIN_INSERTION:.0f} ps; nominal {float(latest[5]):.1f} ps "
               f"at {latest[3]}, earliest {earliest:.1f} ps over {len(drain)} drain output registers",
               ("drain_insertion", f"{derated_latest:.1f}", "ps", f"<={DRAIN_INSERTION:.0f}"))

    # CLOCK SLEW
    # Every sink of a limited clock must be among the pins read, which holds
    # only if the walk passed every buffer, gate and mux on its way there.
    limited = [(session, folder) for session, folder in sessions
               if read_table(folder / "clock_slew_limits.tsv")]
    lines.append("")
    if not limited:
        lines.append("No SDC sets set_max_transition -clock_path, so clock slew is not judged here.")
        lines.append("")
    for session, folder in sessions:
        if limited and (session, folder) not in limited:
            result(False, f"clock slew {session['mode']}/{session['corner']}",
                   "no clock slew limit in this session, though another mode or corner sets one")
    for session, folder in limited:
        label = f"{session['mode']}/{session['corner']}"
        by_clock = {}
        for clock, pin, slew, limit in read_table(folder / "clock_slew.tsv"):
            by_clock.setdefault(clock, []).append((float(slew), float(limit), pin))
        sinks = {}
        for row in read_table(folder / "clock_sinks.tsv"):
            sinks.setdefault(row[0], set()).add(row[3])
        for clock, limit in read_table(folder / "clock_slew_limits.tsv"):
            pins = by_clock.get(clock, [])
            if not pins:
                result(False, f"clock slew {label} {clock}", "limit set, but no pin of the tree was read")
                continue
            over = [pin for pin in pins if pin[0] > pin[1]]
            unread = sinks.get(clock, set()) - {pin for slew, limit_ps, pin in pins}
            worst = max(pins)
            result(not over and not unread, f"clock slew {label} {clock}",
                   f"{len(over)} of {len(pins)} tree pins over {float(limit):.0f} ps, "
                   f"worst {worst[0]:.1f} ps at {worst[2]}; "
                   f"{len(unread)} of {len(sinks.get(clock, set()))} sinks not read",
                   None if unread else (f"slew_{session['mode']}_{session['corner']}_{clock}", f"{worst[0]:.1f}",
                                        "ps", f"<={float(limit):g}"))

    lines += results
    if misses:
        lines += [""] + misses
    lines.append("")
    lines.append(f"clock tree: {'FAIL' if failures else 'PASS'} ({failures} failing items)")
    if complete:
        lines.append(f"DONE {KEY}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
