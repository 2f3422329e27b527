import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # port names in header order
        self.directions = {}        # port name -> input, output, inout
        self.widths = {}            # bus name -> (msb, lsb)
        self.instances = {}         # instance name -> (cell, {pin bit: net})
        self.assigns = []           # (target net, source net)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]

    def loads(self):
        """Net -> list of (instance, pin) on it, every pin included."""
        table = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                table.setdefault(net, []).append((instance, pin))
        return table


def parse(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module, start):
        """Net bits of one connection expression, MSB first, and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            while tokens[index] != "}":
                part, index = expression(module, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if token == ")":
            return [], start
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            size = int(width) if width else 32
            if value[0] in "bB":
                bits = digits.rjust(size, "0")[-size:]
            else:
                bits = bin(int(digits, 16 if value[0] in "hH" else 10))[2:].rjust(size, "0")[-size:]
            return [f"1'b{bit}" for bit in bits], start + 1
        if token.startswith("\\"):
            return [token], start + 1
        if tokens[start + 1] == "[":
            if tokens[start + 3] == ":":
                msb, lsb = int(tokens[start + 2]), int(tokens[start + 4])
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], start + 6
            return [f"{token}[{tokens[start + 2]}]"], start + 4
        return module.bits(token), start + 1

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(name_of(tokens[position]))
                position += 1
        position += 2
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position] if tokens[position].startswith("\\") else tokens[position]
                        if width is not None:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.directions[name_of(name)] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                target, position = expression(module, position + 1)
                source, position = expression(module, position + 1)
                module.assigns.extend(zip(target, source))
                position += 1
            else:
                cell = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = name_of(tokens[position + 1])
                    nets, position = expression(module, position + 3)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                module.instances[instance] = (cell, pins)
                position += 2
        position += 1
    return modules
