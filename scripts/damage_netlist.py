import argparse
import re
import sys

import netlist
import scan_shift


def chain_flops(level, chain):
    """Flop instances of one chain of the level's own netlist, in shift order."""
    flops = []
    net = f"scan_in[{chain}]"
    parity = 0
    while True:
        found = level.next_elements(net, parity)
        if len(found) != 1 or found[0][0] == "port":
            return flops
        kind, item, parity = found[0]
        if kind == "flop":
            flops.append(item)
            net = level.output_net(item, "QN")
        elif kind == "latch":
            net = level.output_net(item, "Q")
        else:
            return flops


def instance_span(text, name):
    """Start and end of one instance statement in the netlist text."""
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    match = re.search(r"^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if match is None:
        raise SystemExit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def verilog_net(net):
    return net + " " if net.startswith("\\") else net


def driving_flop(module, net):
    """The flop that drives a net, back through buffers and inverters."""
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (instance, cell, pin)
    for target, source in module.assigns:
        drivers[target] = (None, "assign", source)
    for _ in range(16):
        instance, cell, pin = drivers[net]
        if instance is None:
            net = pin
        elif scan_shift.FLOP.match(cell) or cell.startswith("DFF"):
            return instance
        elif scan_shift.BUFFER.match(cell) or scan_shift.INVERTER.match(cell):
            net = module.instances[instance][1]["A"]
        else:
            raise SystemExit(f"{net} is driven by {instance} ({cell}), not by a flop")
    raise SystemExit(f"no flop found behind {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, action="append", default=[], help="chain whose middle flop loses its SI")
    parser.add_argument("--hold-scan", type=int, action="append", default=[], help="chain whose middle flop gets SE = 0")
    parser.add_argument("--swap", action="append", default=[], help="CHAIN:CHAIN, middle flops exchange SI")
    parser.add_argument("--no-reset", action="append", default=[], help="output port whose flop loses its reset")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    module = netlist.parse(arguments.netlist)[arguments.top]
    level = scan_shift.Level(module, {})
    notes = []

    # SCAN DAMAGE
    for chain in arguments.cut:
        flops = chain_flops(level, chain)
        victim = flops[len(flops) // 2]
        text = connect(text, victim, "SI", "1'b0")
        notes.append(f"chain {chain} cut at {victim} (SI tied low, {len(flops) // 2} flops from scan_in)")
    for chain in arguments.hold_scan:
        flops = chain_flops(level, chain)
        victim = flops[len(flops) // 2]
        text = connect(text, victim, "SE", "1'b0")
        notes.append(f"chain {chain}: {victim} has SE tied low")
    for pair in arguments.swap:
        first_chain, second_chain = (int(chain) for chain in pair.split(":"))
        first = chain_flops(level, first_chain)
        second = chain_flops(level, second_chain)
        first = first[len(first) // 2]
        second = second[len(second) // 3]
        first_net = module.instances[first][1]["SI"]
        second_net = module.instances[second][1]["SI"]
        text = connect(text, first, "SI", verilog_net(second_net))
        text = connect(text, second, "SI", verilog_net(first_net))
        notes.append(f"SI of {first} (chain {first_chain}) and {second} (chain {second_chain}) swapped")

    # RESET DAMAGE
    # The flop behind the port keeps its own value instead of its next state,
    # as a flop without reset and without a load condition would.
    for index, port in enumerate(arguments.no_reset):
        flop = driving_flop(module, port)
        output = module.instances[flop][1].get("QN") or module.instances[flop][1]["Q"]
        inverting = "QN" in module.instances[flop][1]
        held = f"damage_hold_{index}"
        cell = "INVx1_ASAP7_75t_R" if inverting else "BUFx2_ASAP7_75t_R"
        text = connect(text, flop, "D", held)
        declarations = text.index("\n wire ")
        text = text[:declarations] + f"\n wire {held};" + text[declarations:]
        end = text.rindex("endmodule")
        text = text[:end] + f" {cell} damage_hold_cell_{index} (.A({verilog_net(output)}),\n    .Y({held}));\n" + text[end:]
        notes.append(f"{port}: {flop} loses its reset (D takes its own output)")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    for note in notes:
        print(f"damage: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
