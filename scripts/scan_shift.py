import argparse
import json
import os
import re
import sys

import netlist

FLOP = re.compile(r"SDF[HL]x")
LATCH = re.compile(r"DLLx|DHLx")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|INVxp|CKINVDCx)")


# TRACE
# A chain is followed from its scan_in port through buffers and inverters to
# the next scan input (a flop's SI, a lockup latch's D, a partition's
# scan_in pin) until it reaches a scan_out port.
class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = module.loads()
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target))
        self.outputs = set(module.port_bits("output"))

    def output_net(self, instance, pin):
        return self.module.instances[instance][1].get(pin)

    def next_elements(self, net, parity):
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen or net is None or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    pending.append((pin, parity))
                    continue
                cell = self.module.instances[instance][0]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, parity))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.output_net(instance, "Y"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.output_net(instance, "Y"), parity ^ 1))
        return found

    def trace(self, chain):
        """Walk one chain: flops, latches, inversions and the fault, if any."""
        start = f"scan_in[{chain}]"
        result = {"chain": chain, "flops": 0, "latches": 0, "inversions": 0, "members": [], "fault": None}
        net = start
        parity = 0
        last = start
        visited = set()
        while True:
            found = self.next_elements(net, parity)
            if len(found) != 1:
                what = "no scan input" if not found else f"{len(found)} scan inputs ({', '.join(describe(item) for item in found[:3])})"
                result["fault"] = f"chain breaks after {last}, which reaches {what}"
                break
            kind, item, parity = found[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    result["fault"] = f"chain ends at {item}, not at scan_out[{chain}]"
                    result["end"] = item
                break
            key = item if kind != "partition" else item[0] + "/" + item[1]
            if key in visited:
                result["fault"] = f"chain meets {key} a second time"
                break
            visited.add(key)
            if kind == "flop":
                result["flops"] += 1
                result["members"].append(item)
                parity ^= 1
                net = self.output_net(item, "QN")
                last = item
            elif kind == "latch":
                result["latches"] += 1
                net = self.output_net(item, "Q")
                last = item
            else:
                instance, pin = item
                inner = self.partitions[self.module.instances[instance][0]]
                bit = int(pin[len("scan_in["):-1])
                inside = inner[bit]
                if inside["fault"]:
                    result["fault"] = f"partition chain {instance}/{bit}: {inside['fault']}"
                    break
                result["flops"] += inside["flops"]
                result["latches"] += inside["latches"]
                parity ^= inside["inversions"] & 1
                result.setdefault("through", []).append(f"{instance} chain {bit}")
                net = self.output_net(instance, f"scan_out[{bit}]")
                last = f"{instance}/scan_out[{bit}]"
        result["inversions"] = parity
        return result


def describe(item):
    kind, name, _ = item
    return "/".join(name) if kind == "partition" else name


def chains_of(module):
    return sorted(int(bit[len("scan_in["):-1]) for bit in module.port_bits("input") if bit.startswith("scan_in["))


def trace_level(path, top, partition_paths):
    partitions = {}
    for name, partition_path in partition_paths.items():
        inner = netlist.parse(partition_path)[name]
        level = Level(inner, {})
        partitions[name] = [level.trace(chain) for chain in chains_of(inner)]
    module = netlist.parse(path)[top]
    level = Level(module, partitions)
    chains = [level.trace(chain) for chain in chains_of(module)]

    # Flops of the level that no chain reaches
    chained = set()
    for chain in chains:
        chained.update(chain["members"])
    flops = [name for name, (cell, _) in module.instances.items() if FLOP.match(cell)]
    missing = sorted(set(flops) - chained)
    for chain in chains:
        del chain["members"]
    return chains, len(flops), missing


# RESULT CHECK
# Chain c shows at scan_out the scan_in value of L shifts before, inverted
# once per inversion on the way. The first L samples are the chain's
# unknown start state and are not compared.
def compare(expected, sent, received):
    """Shifts after the first `expected` in which received differs from sent."""
    return sum(1 for have, want in zip(received[expected:], sent) if have != want)


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def diagnose(chain, length, inverted, sent_all, received):
    """What scan_out shows, against a length and polarity from the trace."""
    total = len(received)
    window = received[length:]
    if len(set(window)) == 1:
        return f"scan_out[{chain}] stuck at {window[0]} after {length} shifts"
    unknown = sum(1 for bit in window if bit not in "01")
    if unknown:
        return f"scan_out[{chain}] unknown in {unknown} of {len(window)} shifts after {length}"

    # The pattern of any chain at any lag and either polarity
    for source in sorted(sent_all, key=lambda key: key != chain):
        for polarity in (0, 1):
            reference = flip(sent_all[source]) if polarity else sent_all[source]
            for lag in range(0, total // 2):
                if received[lag:] == reference[:total - lag]:
                    parts = [f"scan_out[{chain}] carries scan_in[{source}] after {lag} shifts"]
                    if lag != length:
                        parts.append(f"expected {length}")
                    parts.append("inverted" if polarity else "true")
                    if polarity != inverted:
                        parts.append(f"expected {'inverted' if inverted else 'true'}")
                    return ", ".join(parts)
    expected = flip(sent_all[chain]) if inverted else sent_all[chain]
    wrong = compare(length, expected, received)
    first = next(index for index in range(length, total) if received[index] != expected[index - length])
    return f"scan_out[{chain}] wrong in {wrong} of {total - length} shifts, first at shift {first}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--partition", action="append", default=[], help="module=netlist")
    trace.add_argument("--margin", type=int, default=64)
    trace.add_argument("--json", required=True)
    trace.add_argument("--include", required=True)
    check = commands.add_parser("check")
    check.add_argument("--json", required=True)
    check.add_argument("--stream", required=True)
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.command == "trace":
        partitions = dict(item.split("=", 1) for item in arguments.partition)
        chains, flop_count, missing = trace_level(arguments.netlist, arguments.top, partitions)
        longest = max([chain["flops"] for chain in chains] + [1])

        # The pattern of every chain is longer than the chain.
        shifts = 2 * longest + arguments.margin
        with open(arguments.json, "w") as handle:
            json.dump({"level": arguments.top, "netlist": arguments.netlist, "chains": chains,
                       "flops": flop_count, "missing": missing, "shifts": shifts}, handle, indent=1)
        with open(arguments.include, "w") as handle:
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write(f"localparam int SHIFTS = {shifts};\n")
        for chain in chains:
            print(f"chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} latches"
                  + (f", FAULT {chain['fault']}" if chain["fault"] else ""))
        return 0

    with open(arguments.json) as handle:
        trace_result = json.load(handle)
    chains = trace_result["chains"]
    count = len(chains)
    sent_all = {chain["chain"]: [] for chain in chains}
    received_all = {chain["chain"]: [] for chain in chains}
    samples = open(arguments.stream).readlines() if os.path.exists(arguments.stream) else []
    for line in samples:
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != count:
            continue
        for chain in chains:
            position = count - 1 - chain["chain"]
            sent_all[chain["chain"]].append(fields[0][position].lower())
            received_all[chain["chain"]].append(fields[1][position].lower())
    sent_all = {key: "".join(value) for key, value in sent_all.items()}
    received_all = {key: "".join(value) for key, value in received_all.items()}

    rows = []
    failures = []
    misses = []
    level = trace_result["level"]
    shifts = trace_result["shifts"]
    recorded = len(next(iter(sent_all.values()), []))
    if not chains:
        failures.append("no scan_in ports")
    if recorded != shifts:
        failures.append(f"simulation recorded {recorded} of {shifts} shifts")
    complete = not failures
    for chain in chains:
        number = chain["chain"]
        length = chain["flops"]
        inverted = chain["inversions"]
        received = received_all[number]
        pattern = max(recorded - length, 0)
        problem = None
        if recorded != shifts:
            problem = "not simulated"
        elif length == 0 and not chain["fault"]:
            problem = f"no flop between scan_in[{number}] and scan_out[{number}]"
        elif chain["fault"]:
            problem = chain["fault"] + "; " + diagnose(number, length, inverted, sent_all, received)
        else:
            expected = flip(sent_all[number]) if inverted else sent_all[number]
            if compare(length, expected, received) > 0 or pattern <= length:
                problem = diagnose(number, length, inverted, sent_all, received)
        polarity = "-" if chain["fault"] else "inverted" if inverted else "true"
        rows.append(f"{number:>5} {length:>6} {chain['latches']:>7} {polarity:>9} {pattern:>7}  "
                    f"{'pass' if problem is None else 'FAIL'}" + (f"  {chain['through'][0]}" if chain.get("through") else ""))
        if problem:
            failures.append(f"chain {number}: {problem}")

        # A chain that the trace finds broken or empty has every shift wrong.
        if problem and complete:
            wrong = pattern if chain["fault"] or length == 0 else compare(length, expected, received)
            misses.append(f"MISS scan_shift {level}_chain{number} {wrong} shifts <=0")
    if trace_result["missing"]:
        names = ", ".join(trace_result["missing"][:3])
        failures.append(f"{len(trace_result['missing'])} of {trace_result['flops']} scan flops on no chain ({names})")
        misses.append(f"MISS scan_shift {level}_unchained {len(trace_result['missing'])} flops <=0")

    lines = [f"level {trace_result['level']}, netlist {trace_result['netlist']}",
             f"{shifts} shifts, {trace_result['flops']} scan flops in the level's own netlist",
             "",
             f"{'chain':>5} {'flops':>6} {'latches':>7} {'polarity':>9} {'pattern':>7}  result"]
    lines += rows
    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines += misses

    # The make rule prints DONE once every level's summary reads PASS or FAIL.
    if complete:
        lines.append(f"scan_shift: {'FAIL' if failures else 'PASS'} {level}, "
                     f"{count - len([row for row in rows if 'FAIL' in row])} of {count} chains deliver the pattern")
    else:
        lines.append(f"scan_shift: INCOMPLETE {level}, {failures[0]}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
