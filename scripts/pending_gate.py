import argparse
import pathlib
import re
import sys

# LINE FORMATS
# MISS <key> <item> <figure> <unit> <limit> for each failing item, where the
# limit (<=100, >=0) shows which way the figure fails, and DONE <key> once
# every input was judged. A pending row is <key> <item> <figure> <unit> and
# its reason.
NUMBER = r"-?\d+(?:\.\d+)?"
MISS = re.compile(rf"MISS (\w+) (\w+) ({NUMBER}) (\S+) (<=|>=)({NUMBER})")
ROW = re.compile(rf"(\w+)\s+(\w+)\s+({NUMBER})\s+(\S+)\s+(\S.*)")


def read_rows(pending, key):
    rows = {}
    faults = []
    for line in pending.read_text().splitlines():
        if not line.split() or line.split()[0] != key:
            continue
        match = ROW.fullmatch(line.rstrip())
        if not match:
            faults.append(f"pending row does not parse: {line}")
        elif match[2] in rows:
            faults.append(f"two pending rows for {key} {match[2]}")
        else:
            rows[match[2]] = (float(match[3]), match[4], f"{match[3]} {match[4]}")
    return rows, faults


def read_log(log, key):
    misses = []
    faults = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if line == f"DONE {key}":
            done = True
        elif line.startswith("MISS "):
            match = MISS.fullmatch(line)
            if not match or match[1] != key:
                faults.append(f"MISS line does not parse: {line}")
                continue
            misses.append((match[2], float(match[3]), match[4], match[5], f"{match[3]} {match[4]}"))
    return misses, faults, done


def judge(check, status, log, pending):
    key = check.replace("-", "_")
    rows, faults = read_rows(pending, key)
    misses, log_faults, done = read_log(log, key) if log.is_file() else ([], [f"no log {log}"], False)
    faults += log_faults
    if not done:
        faults.append(f"no DONE {key} line: the check did not run to its end")

    covered = []
    if status == 0:
        if misses:
            faults.append("the check passed but printed MISS lines")
        faults += [f"stale pending row {key} {item}: the check passed" for item in rows]
    else:
        if done and not misses:
            faults.append("the check failed without a MISS line")
        used = set()
        for item, figure, unit, bound, text in misses:
            if item not in rows:
                faults.append(f"{item} {text} has no pending row")
                continue
            used.add(item)
            limit, row_unit, row_text = rows[item]
            worse = figure > limit if bound == "<=" else figure < limit
            if row_unit != unit:
                faults.append(f"{item} {text} is in other units than its pending row ({row_text})")
            elif worse:
                faults.append(f"{item} {text} is worse than the pending {row_text}")
            else:
                covered.append(f"{item} {text} within the pending {row_text}")

        # A row is stale only where the log was read whole.
        if done and not log_faults:
            faults += [f"pending row {key} {item} names no miss" for item in rows if item not in used]

    if faults:
        print(f"FAIL  {check} ({log})")
        for fault in faults:
            print(f"      {fault}")
        return 1
    if status == 0:
        print(f"PASS  {check}")
    else:
        print(f"OPEN  {check}: {', '.join(dict.fromkeys(covered))} ({log})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--pending", required=True, type=pathlib.Path)
    verdict.add_argument("--check", required=True)
    verdict.add_argument("--status", required=True, type=int, help="the check's exit status")
    verdict.add_argument("log", type=pathlib.Path)
    rows = commands.add_parser("rows")
    rows.add_argument("--pending", required=True, type=pathlib.Path)
    rows.add_argument("checks", nargs="+")
    args = parser.parse_args()

    if args.command == "judge":
        return judge(args.check, args.status, args.log, args.pending)

    faults = []
    count = 0
    for check in args.checks:
        found, check_faults = read_rows(args.pending, check.replace("-", "_"))
        count += len(found)
        faults += check_faults
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"pending rows: {count} rows of own checks read, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
