# Layout model for the measurements

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_cells import FANOUT_LIMIT, TOP, attribute  # noqa: E402

SHARED_CLOCK = "clock tree, shared"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_")
INVERTER = re.compile(r"^sg13g2_inv_")
MUX2 = re.compile(r"^sg13g2_mux2_")

# Inserted cells by the name that the layout flow gives them, in the order they are tried
ORIGINS = [
    ("clock buffer", re.compile(r"^(clkbuf_|sram_clock\d|sram_feed\d)")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("logic rebuilt", re.compile(r"^remap\d+$")),
    ("design-rule repair", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
]


class Fault(Exception):
    """A measurement that cannot be made"""


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} does not exist")
    return path


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.register = False
        self.gate = False


class Pin:
    def __init__(self):
        self.direction = "input"
        self.function = None
        self.clock = False


class Liberty:
    """Areas, pins, pin functions and register or clock-gate nature of the Liberty cells"""

    GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(need(path))

    def read(self, path):
        stack = []
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                group = self.GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = self.cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell:
                        pin = cell.pins.setdefault(name, Pin())
                    elif kind in ("ff", "latch") and len(stack) == 3 and cell:
                        cell.register = True
                else:
                    match = self.ATTRIBUTE.match(line)
                    if match and cell is not None:
                        key, value = match.group(1), match.group(2).strip()
                        if len(stack) == 2 and key == "area":
                            cell.area = float(value)
                        elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.gate = True
                        elif len(stack) == 3 and pin is not None:
                            if key == "direction":
                                pin.direction = value
                            elif key == "function":
                                pin.function = value
                            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                                pin.clock = True
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                    if len(stack) < 3:
                        pin = None
                    if len(stack) < 2:
                        cell = None

    def cell(self, name):
        if name not in self.cells:
            raise Fault(f"no Liberty cell {name}")
        return self.cells[name]

    def direction(self, master, pin):
        cell = self.cell(master)
        found = cell.pins.get(pin) or cell.pins.get(re.sub(r"\[\d+\]$", "", pin))
        if found is None:
            raise Fault(f"no pin {pin} on Liberty cell {master}")
        return found.direction


def evaluate(function, values, mask):
    """Value of a Liberty function over bit-parallel truth tables of its inputs"""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values[{match.group(1)!r}]", expression)
    if function.strip() in ("0", "1"):
        return mask if function.strip() == "1" else 0
    return eval(expression, {"values": values}) & mask


class Layout:
    """Instances and nets of a routed database, as the database session wrote them"""

    def __init__(self, folder, liberty):
        self.liberty = liberty
        self.masters, self.types, self.places, self.areas, self.centers = {}, {}, {}, {}, {}
        with open(need(os.path.join(folder, "instances.tsv"))) as handle:
            next(handle)
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                name, master, kind, _, x, y, area = fields[:7]
                name = plain(name)
                self.masters[name] = master
                self.types[name] = kind
                self.places[name] = (float(x), float(y))
                self.areas[name] = float(area)
                width, height = (float(fields[7]), float(fields[8])) if len(fields) > 8 else (0.0, 0.0)
                self.centers[name] = (float(x) + width / 2, float(y) + height / 2)
        if not self.masters:
            raise Fault(f"{folder}/instances.tsv holds no instance")

        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.wire = {}
        self.ports = {}
        with open(need(os.path.join(folder, "nets.tsv"))) as handle:
            next(handle)
            for line in handle:
                name, use, wire, pins = line.rstrip("\n").split("\t")
                if use in ("POWER", "GROUND"):
                    continue
                name = plain(name)
                self.wire[name] = float(wire)
                for term in pins.split():
                    if term.startswith("PIN/"):
                        _, port, direction = term.split("/")
                        self.ports[port] = (direction, name)
                        if direction == "INPUT":
                            self.driver[name] = ("PIN", port)
                        else:
                            self.loads[name].append(("PIN", port))
                        continue
                    inst, pin = term.rsplit("/", 1)
                    inst = plain(inst)
                    self.net_of[(inst, pin)] = name
                    if self.is_output(inst, pin):
                        self.driver[name] = (inst, pin)
                    else:
                        self.loads[name].append((inst, pin))
        self.pins_of = defaultdict(dict)
        for (inst, pin), net in self.net_of.items():
            self.pins_of[inst][pin] = net
        self._root = {}

    def is_output(self, inst, pin):
        master = self.masters[inst]
        return self.liberty.direction(master, pin) == "output"

    def cell(self, inst):
        return self.liberty.cell(self.masters[inst])

    def is_register(self, inst):
        return self.types.get(inst) == "CORE" and self.cell(inst).register and not self.cell(inst).gate

    def is_gate(self, inst):
        return self.types.get(inst) == "CORE" and self.cell(inst).gate

    def is_macro(self, inst):
        return self.types.get(inst) == "BLOCK"

    def is_fill(self, inst):
        return self.types.get(inst) == "CORE_SPACER"

    def is_buffer(self, inst):
        return inst != "PIN" and bool(BUFFER.match(self.masters[inst]))

    def is_inverter(self, inst):
        return inst != "PIN" and bool(INVERTER.match(self.masters[inst]))

    def inputs(self, inst):
        return {pin: net for pin, net in self.pins_of[inst].items() if not self.is_output(inst, pin)}

    def outputs(self, inst):
        return {pin: net for pin, net in self.pins_of[inst].items() if self.is_output(inst, pin)}

    def root(self, net):
        """Net behind a chain of buffers and inverters, with the count of inversions modulo 2"""
        chain = []
        current = net
        while current not in self._root:
            inst = self.driver.get(current, (None, None))[0]
            if inst is None or inst == "PIN" or not (self.is_buffer(inst) or self.is_inverter(inst)):
                self._root[current] = (current, 0)
                break
            chain.append((current, 1 if self.is_inverter(inst) else 0))
            current = next(iter(self.inputs(inst).values()))
        found, parity = self._root[current]
        for step, inverting in reversed(chain):
            parity ^= inverting
            self._root[step] = (found, parity)
        return self._root[net]


def clock_network(layout, clocks):
    """Clock nets, clock-tree cells with their clock, and the clock gate nearest above each register and tree cell"""
    nets, cells = set(), {}
    behind = {}
    stack = []
    for clock in clocks:
        if clock not in layout.ports:
            raise Fault(f"no clock port {clock} in the layout")
        stack.append((layout.ports[clock][1], clock, None))
    while stack:
        net, clock, gate = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in layout.loads[net]:
            if inst == "PIN":
                continue
            if layout.is_buffer(inst) or layout.is_inverter(inst):
                cells[inst] = clock
                behind.setdefault(inst, gate)
                for out in layout.outputs(inst).values():
                    stack.append((out, clock, gate))
            elif layout.is_gate(inst):
                cells[inst] = clock
                behind.setdefault(inst, gate)
                for out in layout.outputs(inst).values():
                    stack.append((out, clock, inst))
            else:
                behind.setdefault(inst, gate)
    return nets, cells, behind


def units_of(layout, clock_nets, clock_cells):
    """Unit of every standard cell and macro, and how it was found"""
    heads = {name.split(".", 1)[0] for name in layout.masters
             if "." in name and (layout.is_macro(name) or layout.is_register(name) or layout.is_gate(name))}
    result = {}
    known = {}
    graph = {}
    for name in layout.masters:
        if layout.is_fill(name) or name in clock_cells:
            continue
        head = name.split(".", 1)[0]
        if "." in name and head in heads:
            known[name] = head
        inputs = [net for net in layout.inputs(name).values() if net not in clock_nets]
        outputs = [net for net in layout.outputs(name).values() if net not in clock_nets]
        graph[name] = (inputs, outputs)
    for name, (unit, how) in attribute(graph, known).items():
        result[name] = (unit, how)

    # Give each clock-tree cell the unit of all the registers and macros below it, where they share one
    below = {}

    def sinks(inst):
        if inst in below:
            return below[inst]
        found = set()
        for net in layout.outputs(inst).values():
            for load, _ in layout.loads[net]:
                if load == "PIN":
                    found.add(TOP)
                elif load in clock_cells:
                    found |= sinks(load)
                else:
                    found.add(result.get(load, (TOP, ""))[0])
        below[inst] = found
        return found

    sys.setrecursionlimit(100000)
    for inst in clock_cells:
        if layout.is_gate(inst):
            result[inst] = (inst.split(".", 1)[0], "name")
            continue
        found = sinks(inst)
        result[inst] = (next(iter(found)), "clock sinks") if len(found) == 1 else (SHARED_CLOCK, "clock sinks")
    return result, heads


def origin_of(name, master, synthesized):
    """Where an instance comes from: synthesis, or the flow step whose name it carries"""
    if name in synthesized:
        return "synthesis"
    if re.match(r"^sg13g2_tie(hi|lo)$", master):
        return "tie cell"
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return origin
    return "other insertion"


def read_synthesized(path):
    """Instance names and masters of the synthesized netlist"""
    found = {}
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(need(path)) as handle:
        for line in handle:
            match = header.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found[plain(match.group(2))] = match.group(1)
    if not found:
        raise Fault(f"{path} holds no instance")
    return found


def read_activity(path):
    """Toggle rate (per second) and share of time high of each pin and port of the power run"""
    found = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            match = line_pattern.match(line.rstrip("\n"))
            if match:
                found[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise Fault(f"{path} holds no activity")
    return found


def pin_activity(activity, inst, pin):
    key = f"{inst}.{pin}"
    if key not in activity:
        raise Fault(f"the power run has no activity on {inst}/{pin}")
    return activity[key]


def read_power(path):
    """Internal, switching, leakage and total watts of each instance of the power run"""
    found = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path} has the columns {header}, not those of the sign-off's power table")
        for line in handle:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            found[plain(name)] = (master, float(internal), float(switching), float(leakage), float(total))
    return found


def read_power_groups(path):
    """Sign-off's power group of each instance, the last GROUP line of an instance counting"""
    groups = {}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, name = line.split()
                groups[plain(name)] = group
    if not groups:
        raise Fault(f"{path} holds no GROUP line")
    return groups


def register_base(name):
    """Register name without its bit index and its synthesis suffix"""
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def unit_order(units):
    preferred = ["u_frame", "u_la_l1", "u_la_l5", "u_lane0", "u_lane1", "u_pred", "u_rls", "u_cancel", "u_capt",
                 "u_apb", "u_rst_dsp", TOP, SHARED_CLOCK]
    return [unit for unit in preferred if unit in units] + sorted(set(units) - set(preferred))


def unit_rank(units):
    return {unit: index for index, unit in enumerate(unit_order(units))}


def table(rows, columns, title=None):
    """reStructuredText simple table, first column left and the others right"""
    cells = [[str(value) for value in row] for row in [columns] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                         for index, (value, width) in enumerate(zip(row, widths))).rstrip()
    text = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    if title:
        text = [title, "-" * len(title), ""] + text
    return "\n".join(text) + "\n"


def number(value, digits=0):
    return f"{value:,.{digits}f}"




# Slack bins of the run m2 tables, upper bounds in ns
SLACK_BINS = [(0.1, "under 0.1"), (0.5, "0.1 to 0.5"), (1.0, "0.5 to 1"), (float("inf"), "over 1")]
UNTIMED = "untimed"


def slack_bin(slack):
    if slack is None:
        return UNTIMED
    for bound, label in SLACK_BINS:
        if slack < bound:
            return label
    return UNTIMED


def bin_labels():
    return [label for _, label in SLACK_BINS] + [UNTIMED]


def read_components(path):
    """Instance names and masters of a DEF's COMPONENTS section"""
    found = {}
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                found[plain(words[1])] = words[2]
    if not found:
        raise Fault(f"{path} holds no component")
    return found


def read_pin_slacks(path):
    """Worst slack through each pin of a timing dump, None where no constrained path passes"""
    found = {}
    with open(need(path)) as handle:
        next(handle)
        for line in handle:
            pin, slack = line.rstrip("\n").split("\t")
            found[plain(pin)] = None if slack in ("INF", "-INF", "") else float(slack)
    if not found:
        raise Fault(f"{path} holds no pin")
    return found


def cell_slack(slacks, layout, inst):
    """Worst slack over the outputs of a cell"""
    values = [slacks.get(f"{inst}/{pin}") for pin in layout.outputs(inst)]
    values = [value for value in values if value is not None]
    return min(values) if values else None


class End:
    def __init__(self, fields):
        self.pin = plain(fields[0])
        self.slack = float(fields[1])
        self.check = fields[2]
        self.start = plain(fields[3])
        self.launch = float(fields[4]) if fields[4] else None
        self.capture = float(fields[5]) if fields[5] else None
        self.crpr = float(fields[6])
        self.points = []
        for item in fields[7].split():
            pin, arrival = item.rsplit("=", 1)
            self.points.append((plain(pin), float(arrival)))


def read_ends(path):
    """Worst path to each endpoint of a timing dump"""
    found = {}
    with open(need(path)) as handle:
        next(handle)
        for line in handle:
            end = End(line.rstrip("\n").split("\t"))
            found[end.pin] = end
    if not found:
        raise Fault(f"{path} holds no endpoint")
    return found


def read_worst(log, side):
    """Worst slack that a timing session logged"""
    with open(need(log)) as handle:
        match = re.search(rf"^timing dump: worst {side} slack (-?[0-9.]+) ns$", handle.read(), re.M)
    if not match:
        raise Fault(f"{log} gives no worst {side} slack")
    return float(match.group(1))


def milliwatts(power, names):
    """Internal and switching power of instances, mW"""
    internal = sum(power[name][1] for name in names if name in power) * 1e3
    switching = sum(power[name][2] for name in names if name in power) * 1e3
    return internal, switching


def write_figures(path, figures):
    with open(path, "w") as handle:
        for key, value in figures:
            handle.write(f"{key}\t{value}\n")


# Sign-off figures that the timing sessions must give again
SIGNOFF_SLACKS = {"max": "setup_slack_func_slow_1p08V_125C_ns", "min": "hold_slack_func_fast_1p32V_m40C_ns"}


def check_timing(folder, report, tolerance=0.005):
    """Worst setup and hold slack of the timing sessions against the sign-off report, ns"""
    import json
    with open(need(report)) as handle:
        figures = json.load(handle).get("figures", {})
    found = {}
    for side, key in SIGNOFF_SLACKS.items():
        worst = read_worst(os.path.join(folder, f"timing_{side}.log"), side)
        if key not in figures:
            raise Fault(f"{report} has no {key}")
        if abs(worst - figures[key]) > tolerance:
            raise Fault(f"the {side} session gives {worst:.4f} ns where sign-off gives {figures[key]:.4f} ns, "
                        f"so it does not time the signed-off layout")
        found[side] = (worst, figures[key])
    return found


def check_power(power, report, tolerance=0.005):
    """Sum of the power table against the sign-off report, mW"""
    import json
    with open(need(report)) as handle:
        figure = json.load(handle).get("figures", {}).get("power_mw")
    total = sum(entry[4] for entry in power.values()) * 1e3
    if figure is None or abs(total - figure) > tolerance:
        raise Fault(f"the power table sums to {total:.3f} mW where the sign-off report gives {figure}")
    return total


def gather(points, span, size):
    """Clusters of up to size points whose box keeps within a half-perimeter, grown from the west"""
    order = sorted(points)
    cell = max(span, 1e-6)
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(order):
        buckets[(int(x // cell), int(y // cell))].append(index)
    taken = [False] * len(order)
    clusters = []
    for seed_index, seed in enumerate(order):
        if taken[seed_index]:
            continue
        taken[seed_index] = True
        column, row = int(seed[0] // cell), int(seed[1] // cell)
        near = [index for dx in (-1, 0, 1) for dy in (-1, 0, 1) for index in buckets[(column + dx, row + dy)]
                if not taken[index]]
        near.sort(key=lambda index: (abs(order[index][0] - seed[0]) + abs(order[index][1] - seed[1]), index))
        members = [seed]
        box = [seed[0], seed[1], seed[0], seed[1]]
        for index in near:
            point = order[index]
            if len(members) == size or abs(point[0] - seed[0]) + abs(point[1] - seed[1]) > span:
                break
            grown = [min(box[0], point[0]), min(box[1], point[1]), max(box[2], point[0]), max(box[3], point[1])]
            if grown[2] - grown[0] + grown[3] - grown[1] <= span:
                members.append(point)
                box = grown
                taken[index] = True
        clusters.append(members)
    return clusters
