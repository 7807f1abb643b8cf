"""Flat gate-level netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[(){},;.:\[\]=]|\S")


def clean(name):
    """Net or instance name without escape and spacing"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def cell_directions(path):
    """Pin directions of each module in a Verilog file of cell models"""
    directions = {}
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                directions[module] = {}
            elif words[0] in ("input", "output", "inout") and module:
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", line.split(words[0], 1)[1].split(";")[0]):
                    if not re.fullmatch(r"\d+", name):
                        directions[module][name] = words[0]
            elif words[0] == "endmodule":
                module = None
    return directions


class Netlist:
    """Ports, instances and their pin connections of one flat module"""

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise ValueError(f"module {top} not found in {path}")
        end = text.index("endmodule", start.end())
        self.top = top
        self.ports = {}
        self.instances = {}
        self.assigns = []
        statements = text[start.end():end].split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                self._declare(head, tokens[1:])
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                equal = tokens.index("=")
                self.assigns.append((clean("".join(tokens[1:equal])), clean("".join(tokens[equal + 1:]))))
            else:
                self._instance(tokens)

    def _declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[close + 1:]
        for name in tokens:
            if name == ",":
                continue
            self.ports[clean(name)] = (direction, width)

    def _instance(self, tokens):
        cell, name = tokens[0], clean(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth, scan = 1, position + 3
                while depth:
                    if tokens[scan] == "(":
                        depth += 1
                    elif tokens[scan] == ")":
                        depth -= 1
                    scan += 1
                inner = tokens[position + 3:scan - 1]
                # Keep scalar connections only, since no chain runs through the buses of macros
                if len(inner) == 1:
                    pins[pin] = clean(inner[0])
                position = scan
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                step = -1 if width[0] >= width[1] else 1
                bits += [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
        return bits

    def connectivity(self, directions):
        """Driver and loads of every net, from the cells' pin directions"""
        drivers, loads = {}, {}
        for bit in self.port_bits("input"):
            drivers[bit] = ("port", bit)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                kind = directions.get(cell, {}).get(pin)
                if kind == "output":
                    drivers[net] = (name, pin)
                elif kind == "input":
                    loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            drivers.setdefault(target, ("assign", source))
        return drivers, loads
