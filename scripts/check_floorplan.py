#!/usr/bin/env python3
"""Floorplan and scan checks of a placed DEF against the layout settings."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.net_layers = defaultdict(set)
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError("no DIEAREA")
        self.die = [int(v) / self.units for v in match.groups()]
        for name, body in self.sections(text, "COMPONENTS"):
            words = body.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", body)
            self.components[name] = {
                "master": words[0],
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(v) / self.units for v in halo.groups()] if halo else None,
            }
        for name, body in self.sections(text, "PINS"):
            net = re.search(r"\+ NET (\S+)", body)
            use = re.search(r"\+ USE (\w+)", body)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            self.pins[name] = {
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+ LAYER (\S+)", body)),
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }
        for name, body in self.sections(text, "SPECIALNETS"):
            self.special_layers[name] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD \S+) (\w+) \d+", body))
        for name, body in self.sections(text, "NETS"):
            connections = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])
            self.nets[name] = [(comp.replace("\\", ""), pin) for comp, pin in connections]
            self.net_layers[name] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", body))

    @staticmethod
    def sections(text, keyword):
        match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
        if not match:
            return
        for item in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
            item = item.strip().rstrip(";")
            name, _, body = item.partition(" ")
            yield name.replace("\\", ""), body


class Checker:
    def __init__(self, layout, settings, directions):
        self.layout = layout
        self.settings = settings
        self.directions = directions
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"FAIL {text}")

    def note(self, text):
        print(f"ok   {text}")

    def number(self, key):
        return float(self.settings[key])

    def words(self, key):
        value = self.settings[key]
        return value if isinstance(value, list) else [value]

    def size(self, master):
        return self.sizes.get(master, (0.0, 0.0))

    def box(self, name):
        comp = self.layout.components[name]
        width, height = self.size(comp["master"])
        if comp["orient"] in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)

    def macros_by_pattern(self, patterns):
        found = []
        for pattern in patterns:
            names = [n for n, c in self.layout.components.items()
                     if c["master"].startswith("RM_") and fnmatch.fnmatchcase(n, pattern)]
            if len(names) != 1:
                self.fault(f"macro pattern {pattern} matches {len(names)} macros")
                found.append(None)
            else:
                found.append(names[0])
        return found

    def run(self, sizes):
        self.sizes = sizes
        self.check_utilization()
        self.check_macros()
        self.check_pins()
        self.check_chains()
        self.check_layers()
        return not self.faults

    def core(self):
        x1, y1, x2, y2 = self.layout.die
        mx, my = self.number("core_margin_x"), self.number("core_margin_y")
        return (x1 + mx, y1 + my, x2 - mx, y2 - my)

    def check_utilization(self):
        x1, y1, x2, y2 = self.layout.die
        aspect = (x2 - x1) / (y2 - y1)
        if abs(aspect / self.number("die_aspect") - 1.0) > 0.01:
            self.fault(f"die aspect {aspect:.3f}, settings ask {self.number('die_aspect')}")
        else:
            self.note(f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, aspect {aspect:.3f}")
        cx1, cy1, cx2, cy2 = self.core()
        area = 0.0
        for comp in self.layout.components.values():
            if re.match(r"^sg13g2_(fill|decap)", comp["master"]):
                continue
            width, height = self.size(comp["master"])
            area += width * height
        use = area / ((cx2 - cx1) * (cy2 - cy1))
        limit = self.number("max_placed_utilization")
        if use > limit:
            self.fault(f"utilization {100 * use:.1f}% over {100 * limit:.0f}%")
        else:
            self.note(f"utilization {100 * use:.1f}% (cells and macros over a core of {cx2 - cx1:.2f} x {cy2 - cy1:.2f} um)")

    def check_macros(self):
        north = self.macros_by_pattern(self.words("macros_north"))
        south = self.macros_by_pattern(self.words("macros_south"))
        halo = self.number("macro_halo")
        channel = self.number("macro_channel")
        for names, orient in ((north, self.settings["orient_north"]), (south, self.settings["orient_south"])):
            for name in names:
                if name is None:
                    continue
                got = self.layout.components[name]["orient"]
                if got != ORIENT.get(orient, orient):
                    self.fault(f"macro {name} faces {got}, settings ask {ORIENT.get(orient, orient)}")
                comp_halo = self.layout.components[name]["halo"]
                if comp_halo is None or min(comp_halo) < halo:
                    self.fault(f"macro {name} has halo {comp_halo}, settings ask {halo}")
        placed = [n for n in north + south if n]
        boxes = {n: self.box(n) for n in placed}
        cx1, cy1, cx2, cy2 = self.core()
        for name, (x1, y1, x2, y2) in boxes.items():
            if x1 < cx1 - 1e-6 or y1 < cy1 - 1e-6 or x2 > cx2 + 1e-6 or y2 > cy2 + 1e-6:
                self.fault(f"macro {name} lies outside the core")
        row = sorted((boxes[n] for n in north if n), key=lambda b: b[0])
        for left, right in zip(row, row[1:]):
            if right[0] - left[2] < channel - 1e-6:
                self.fault(f"north channel of {right[0] - left[2]:.2f} um, settings ask {channel}")
        if [n for n in north if n] != [n for n in sorted(boxes, key=lambda k: boxes[k][0]) if n in north]:
            self.fault("north macros are not in the west-to-east order of the settings")
        if len(south) == 2 and all(south) and boxes[south[0]][0] > boxes[south[1]][0]:
            self.fault("south macros are not in the west-to-east order of the settings")
        inside = 0
        for name, comp in self.layout.components.items():
            if comp["master"].startswith("RM_") or comp["x"] is None:
                continue
            width, height = self.size(comp["master"])
            for x1, y1, x2, y2 in boxes.values():
                if (comp["x"] < x2 + halo - 1e-6 and comp["x"] + width > x1 - halo + 1e-6 and
                        comp["y"] < y2 + halo - 1e-6 and comp["y"] + height > y1 - halo + 1e-6):
                    inside += 1
                    if inside <= 5:
                        self.fault(f"cell {name} lies within a macro halo")
        if inside:
            self.fault(f"{inside} cells within macro halos")
        elif placed:
            self.note(f"{len(placed)} macros, faces, halos of {halo} um and channels of {channel} um as set")

    def ports(self, patterns):
        names = []
        self.missed = 0
        for pattern in patterns:
            matched = [n for n, p in self.layout.pins.items() if p["use"] not in ("POWER", "GROUND")
                       and fnmatch.fnmatchcase(n, pattern.replace("[", "[[]")) and n not in names]
            if not matched:
                self.fault(f"pin pattern {pattern} matches no pin")
                self.missed += 1

            def key(name):
                match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
                return (match.group(1), -int(match.group(2) or 0))
            names += sorted(matched, key=key)
        return names

    def check_pins(self):
        x1, y1, x2, y2 = self.layout.die
        north = [n for n in self.macros_by_pattern(self.words("macros_north")) if n]
        south = [n for n in self.macros_by_pattern(self.words("macros_south")) if n]
        if not north or len(south) != 2:
            self.fault("pin windows need both macro rows")
            return
        low = max(self.box(n)[3] for n in south)
        high = min(self.box(n)[1] for n in north)
        middle = (low + high) / 2
        west_end = self.box(south[0])[2]
        east_start = self.box(south[1])[0]
        groups = (
            ("pins_west_upper", "west", lambda p: middle <= p["y"] <= high),
            ("pins_west_lower", "west", lambda p: low <= p["y"] <= middle),
            ("pins_east_upper", "east", lambda p: middle <= p["y"] <= high),
            ("pins_east_lower", "east", lambda p: low <= p["y"] <= middle),
            ("pins_south_middle", "south", lambda p: west_end <= p["x"] <= east_start),
        )
        listed = set()
        for key, edge, window in groups:
            names = self.ports(self.words(key))
            listed |= set(names)
            bad = self.missed
            for name in names:
                pin = self.layout.pins[name]
                if pin["x"] is None:
                    self.fault(f"pin {name} is not placed")
                    bad += 1
                    continue
                on_edge = {"west": abs(pin["x"] - x1) < 2, "east": abs(pin["x"] - x2) < 2,
                           "south": abs(pin["y"] - y1) < 2}[edge]
                if not on_edge or not window(pin):
                    self.fault(f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is outside its window ({key})")
                    bad += 1
            along = [self.layout.pins[n]["y"] if edge != "south" else -self.layout.pins[n]["x"]
                     for n in names if self.layout.pins[n]["x"] is not None]
            if along != sorted(along, reverse=True):
                self.fault(f"pins of {key} are out of order")
                bad += 1
            if not bad:
                self.note(f"{len(names)} pins of {key} on the {edge} edge in order")
        for name, pin in self.layout.pins.items():
            if pin["use"] not in ("POWER", "GROUND") and name not in listed:
                self.fault(f"pin {name} is in no group of the pin order")

    def check_chains(self):
        layout = self.layout
        pin_net = {}
        driver = {}
        loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for comp, pin in connections:
                if comp == "PIN":
                    pin_net[("PIN", pin)] = net
                    continue
                pin_net[(comp, pin)] = net
                master = layout.components.get(comp, {}).get("master")
                direction = self.directions.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    driver[net] = (comp, pin)
                elif direction == "INPUT":
                    loads[net].append((comp, pin))
        flops = {n for n, c in layout.components.items() if "SCD" in self.directions.get(c["master"], {})}

        def root_clock(comp):
            net = pin_net.get((comp, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                ports = [p for c, p in layout.nets.get(net, []) if c == "PIN"]
                if ports:
                    return ports[0]
                source = driver.get(net)
                if source is None:
                    return None
                master = layout.components[source[0]]["master"]
                pins = self.directions.get(master, {})
                net = pin_net.get((source[0], "CLK" if "CLK" in pins else "A"))
            return None

        def reach(net, port):
            """Scan pins and the scan output that a net reaches through buffers."""
            found, ends, queue, visited = [], False, [net], set()
            while queue:
                current = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                if ("PIN", port) in layout.nets.get(current, []):
                    ends = True
                for comp, pin in loads[current]:
                    master = layout.components[comp]["master"]
                    if comp in flops and pin == "SCD":
                        found.append(comp)
                    elif BUFFER.match(master) and pin == "A":
                        out = "X" if "X" in self.directions[master] else "Y"
                        if (comp, out) in pin_net:
                            queue.append(pin_net[(comp, out)])
            return found, ends

        chains = int(self.settings["scan_chains"])
        seen = set()
        counts = []
        for chain in range(chains):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            port = f"scan_out[{chain}]"
            members = []
            for _ in range(len(flops) + 1):
                if net is None:
                    break
                found, ends = reach(net, port)
                if ends and not found:
                    break
                if len(found) != 1 or ends:
                    net = None
                    break
                members.append(found[0])
                net = pin_net.get((found[0], "Q"))
            if net is None:
                self.fault(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
                counts.append(len(members))
                continue
            clock = self.settings["scan_clock_chain0"] if chain == 0 else self.settings["scan_clock_others"]
            foreign = [m for m in members if root_clock(m) != clock]
            if foreign:
                self.fault(f"chain {chain} holds {len(foreign)} flops not on {clock}, such as {foreign[0]}")
            repeated = seen & set(members)
            if repeated:
                self.fault(f"chain {chain} repeats flops of other chains")
            seen |= set(members)
            counts.append(len(members))
        missing = flops - seen
        if missing:
            self.fault(f"{len(missing)} flops are on no chain, such as {sorted(missing)[0]}")
        others = counts[1:]
        if others and max(others) - min(others) > 1:
            self.fault(f"chains 1 to {chains - 1} are unbalanced: {others}")
        if len(counts) == chains and not missing and not any("chain" in f for f in self.faults):
            self.note(f"{chains} chains of {counts} flops, chain 0 on {self.settings['scan_clock_chain0']}")

    def check_layers(self):
        low, high = self.settings["signal_layers"].split("-")
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        allowed = set(order[order.index(low):order.index(high) + 1])
        supply = self.settings["supply_layer"]
        bad = 0
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layers"] != {supply}:
                    self.fault(f"supply pin {name} on {sorted(pin['layers'])}, settings ask {supply}")
                    bad += 1
            elif not pin["layers"] <= allowed:
                self.fault(f"signal pin {name} on {sorted(pin['layers'])}")
                bad += 1
        for name, layers in self.layout.net_layers.items():
            if not layers <= allowed:
                bad += 1
                if bad <= 5:
                    self.fault(f"signal net {name} routed on {sorted(layers - allowed)}")
        supplies = {p["net"] for p in self.layout.pins.values() if p["use"] in ("POWER", "GROUND")}
        for name, layers in self.layout.special_layers.items():
            if supply in layers and name not in supplies:
                self.fault(f"special net {name} uses {supply}, which is kept for supplies")
                bad += 1
        routed = sum(1 for layers in self.layout.net_layers.values() if layers)
        if not bad:
            self.note(f"signals on {low} to {high} ({routed} nets routed), {supply} for supplies alone")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings, a later file over an earlier one")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    print(f"checking {args.def_file} against {' and '.join(args.settings)}")
    try:
        layout = Def(args.def_file)
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        checker = Checker(layout, settings, read_pin_directions(args.lef))
        passed = checker.run(read_sizes(args.lef))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot check: {error!r}")
        return 1
    print("FLOORPLAN PASS" if passed else f"FLOORPLAN FAIL: {len(checker.faults)} faults")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
