# Repair cells of the routed layout

import argparse
import os
import statistics
import sys
from collections import Counter, defaultdict

from layout_model import (MUX2, Fault, Layout, Liberty, clock_network, origin_of, read_synthesized, table, unit_order,
                          units_of)

# Flops that start the worst setup paths, and the west valid that frame_aligned also decodes
FRAME_STATE = ("u_frame.phase[", "u_frame.aligned$", "u_frame.west_l1_valid$")
LARGEST = 15


def sink_class(layout, inst, pin):
    """Kind of a load pin: a register pin by name, a macro or port, or logic"""
    if inst == "PIN":
        return "output port"
    if layout.is_macro(inst):
        return "macro input"
    if layout.is_register(inst):
        return f"flop {pin}"
    if layout.is_gate(inst):
        return f"clock gate {pin}"
    if MUX2.match(layout.masters[inst]) and pin == "S":
        return "mux select"
    return "logic"


def carries(root, kind, driver, pins, frame_nets):
    """What a buffer tree distributes, from its driver and the pins it ends on"""
    total = sum(pins.values()) or 1
    if kind == "input port":
        return {"scan_en": "scan enable", "test_mode": "test mode"}.get(driver, "other input ports")
    if kind == "tie cell":
        return "tie to reset pins" if pins["flop RESET_B"] * 2 >= total else "tie to other pins"
    if pins["flop RESET_B"] * 2 >= total:
        return "reset"
    if root in frame_nets:
        return "frame counter"
    if pins["mux select"] * 2 >= total:
        return "mux selects"
    return {"flop": "flop outputs", "macro": "macro outputs"}.get(kind, "logic outputs")


def driver_class(layout, net):
    inst, pin = layout.driver.get(net, (None, None))
    if inst is None:
        return "undriven", "--"
    if inst == "PIN":
        return "input port", pin
    if layout.is_register(inst):
        return "flop", f"{inst}/{pin}"
    if layout.is_macro(inst):
        return "macro", f"{inst}/{pin}"
    if layout.masters[inst].startswith("sg13g2_tie"):
        return "tie cell", inst
    return "logic", f"{inst}/{pin}"


class Trees:
    """Buffer and inverter trees outside the clock network, each under the net of its first other driver"""

    def __init__(self, layout, clock_cells):
        self.layout = layout
        self.members = defaultdict(list)
        for name in layout.masters:
            if name in clock_cells or not (layout.is_buffer(name) or layout.is_inverter(name)):
                continue
            source = next(iter(layout.inputs(name).values()))
            self.members[layout.root(source)[0]].append(name)

    def nets(self, root):
        found = [root]
        for cell in self.members[root]:
            found += list(self.layout.outputs(cell).values())
        return found

    def sinks(self, root):
        cells = set(self.members[root])
        loads = []
        for net in self.nets(root):
            loads += [(inst, pin) for inst, pin in self.layout.loads[net] if inst not in cells]
        return loads

    def depth(self, root):
        cells = set(self.members[root])
        deepest = 0
        for cell in cells:
            steps, net = 0, next(iter(self.layout.inputs(cell).values()))
            while net != root:
                steps += 1
                net = next(iter(self.layout.inputs(self.layout.driver[net][0]).values()))
            deepest = max(deepest, steps + 1)
        return deepest


def frame_network(layout):
    """Logic that is a function of the frame counter and the west valid alone, and the pins that it feeds"""
    starts = sorted(name for name in layout.masters if layout.is_register(name) and name.startswith(FRAME_STATE))
    if not starts:
        raise Fault("no frame counter flop (u_frame.phase, u_frame.aligned) in the layout")
    nets = {layout.pins_of[name]["Q"] for name in starts if "Q" in layout.pins_of[name]}
    cells = set()
    grown = True
    while grown:
        grown = False
        for net in list(nets):
            for inst, _ in layout.loads[net]:
                if inst == "PIN" or inst in cells or layout.types.get(inst) != "CORE":
                    continue
                if layout.cell(inst).register or layout.cell(inst).gate:
                    continue
                if all(source in nets or is_constant(layout, source) for source in layout.inputs(inst).values()):
                    cells.add(inst)
                    nets.update(layout.outputs(inst).values())
                    grown = True
    sinks = [(inst, pin) for net in nets for inst, pin in layout.loads[net] if inst not in cells]
    return starts, nets, cells, sinks


def is_constant(layout, net):
    inst = layout.driver.get(net, (None, None))[0]
    return inst not in (None, "PIN") and layout.masters[inst].startswith("sg13g2_tie")


def main():
    parser = argparse.ArgumentParser(description="Setup-repair, design-rule, port and hold cells of a routed layout")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("repair cells: reading the Liberty, the layout and the synthesized netlist", flush=True)
        liberty = Liberty(args.liberty)
        layout = Layout(args.layout, liberty)
        synthesized = read_synthesized(args.netlist)
        clock_nets, clock_cells, _ = clock_network(layout, ["clk_dsp", "pclk"])
        units, _ = units_of(layout, clock_nets, clock_cells)
        cells = [name for name, kind in layout.types.items() if kind == "CORE"]
        origins = {name: origin_of(name, layout.masters[name], synthesized) for name in cells}
        unknown = sorted(name for name, origin in origins.items() if origin == "other insertion")
        if unknown:
            raise Fault(f"{len(unknown)} cells are absent from the synthesized netlist and carry no known step name, "
                        f"the first {unknown[0]}")

        # Sum the cells of each origin
        by_origin = defaultdict(Counter)
        area_origin = Counter()
        by_origin_unit = defaultdict(Counter)
        for name in cells:
            origin = origins[name]
            by_origin[origin][layout.masters[name]] += 1
            area_origin[origin] += layout.areas[name]
            by_origin_unit[origin][units[name][0]] += 1

        # Compare the synthesized cells with the placed ones
        resized = Counter()
        resized_area = 0.0
        for name in cells:
            before = synthesized.get(name)
            if before and before != layout.masters[name] and not liberty.cell(before).register:
                resized[(before, layout.masters[name])] += 1
                resized_area += layout.areas[name] - liberty.cell(before).area
        removed = Counter(master for name, master in synthesized.items() if name not in layout.masters)
        removed_area = sum(liberty.cell(master).area * count for master, count in removed.items())
        swapped = Counter((master, layout.masters[name]) for name, master in synthesized.items()
                          if name in layout.masters and master != layout.masters[name] and liberty.cell(master).register)
        inserted = sum(sum(masters.values()) for origin, masters in by_origin.items() if origin != "synthesis")
        print(f"repair cells: {inserted} cells inserted after synthesis, {sum(removed.values())} synthesized cells "
              "removed", flush=True)

        # Trace the frame counter's fan-out
        print("repair cells: tracing the fan-out of the frame counter", flush=True)
        starts, frame_nets, frame_cells, frame_sinks = frame_network(layout)

        # Group the buffers and inverters into trees
        print("repair cells: grouping buffers and inverters into trees", flush=True)
        trees = Trees(layout, clock_cells)
        repair = {"setup repair", "design-rule repair", "port buffer", "hold repair"}
        tree_rows = []
        driver_kinds = defaultdict(Counter)
        purposes = defaultdict(Counter)
        roles_of = {}
        for root, members in trees.members.items():
            counted = Counter(origins[name] for name in members)
            kind, driver = driver_class(layout, root)
            sinks = trees.sinks(root)
            pins = Counter(sink_class(layout, inst, pin) for inst, pin in sinks)
            purpose = carries(root, kind, driver.split("/")[0], pins, frame_nets)
            wire = sum(layout.wire[net] for net in trees.nets(root))
            area = sum(layout.areas[name] for name in members)
            driver_kinds[kind]["trees"] += 1
            driver_kinds[kind]["cells"] += len(members)
            entry = purposes[purpose]
            entry["trees"] += 1
            entry["cells"] += len(members)
            entry["sinks"] += len(sinks)
            entry["wire"] += wire
            entry["area"] += area
            for origin in repair:
                driver_kinds[kind][origin] += counted[origin]
                entry[origin] += counted[origin]
            for name in members:
                roles_of[name] = (root, purpose)
            if not any(counted[origin] for origin in repair):
                continue
            sink_units = Counter("port" if inst == "PIN" else units[inst][0] for inst, _ in sinks)
            tree_rows.append((len(members), root, kind, driver, counted, len(sinks), sink_units, pins, wire,
                              trees.depth(root), area, purpose))
        tree_rows.sort(key=lambda row: (-row[0], row[1]))

        # Describe each repair buffer by the load and wire of its output
        roles = defaultdict(Counter)
        wires = defaultdict(list)
        for name in cells:
            origin = origins[name]
            if origin not in repair or not (layout.is_buffer(name) or layout.is_inverter(name)):
                continue
            out = next(iter(layout.outputs(name).values()))
            loads = len(layout.loads[out])
            wire = layout.wire[out]
            roles[origin]["cells"] += 1
            roles[origin]["inverters" if layout.is_inverter(name) else "buffers"] += 1
            roles[origin]["one load" if loads == 1 else "two loads or more"] += 1
            if loads == 1 and wire >= 200.0:
                roles[origin]["one load, 200 um or more"] += 1
            roles[origin]["loads"] += loads
            wires[origin].append(wire)

        # Follow each hold cell to the pin it delays
        print("repair cells: following the hold cells to their pins", flush=True)
        hold_sinks = Counter()
        hold_units = Counter()
        hold_chains = Counter()
        hold_drivers = Counter()
        for name in cells:
            if origins[name] != "hold repair":
                continue
            source = next(iter(layout.inputs(name).values()))
            if origins.get(layout.driver.get(source, ("PIN", ""))[0]) == "hold repair":
                continue
            length, frontier, ends = 0, [name], []
            while frontier:
                length += 1
                following = []
                for cell in frontier:
                    for inst, pin in layout.loads[next(iter(layout.outputs(cell).values()))]:
                        if inst != "PIN" and origins.get(inst) == "hold repair":
                            following.append(inst)
                        else:
                            ends.append((inst, pin))
                frontier = following
            hold_chains[length] += 1
            root, _ = layout.root(source)
            hold_drivers[driver_class(layout, root)[0]] += 1
            for inst, pin in ends:
                hold_sinks[sink_class(layout, inst, pin)] += 1
                hold_units["port" if inst == "PIN" else units[inst][0]] += 1

    except Fault as fault:
        print(f"repair cells: FAIL {fault}")
        return 1

    order = ["synthesis", "setup repair", "logic rebuilt", "design-rule repair", "port buffer", "hold repair",
             "tie cell", "clock buffer"]
    origin_rows = []
    for origin in order:
        if origin not in by_origin:
            continue
        masters = by_origin[origin]
        shown_masters = 6 if origin == "synthesis" else 12
        listed = ", ".join(f"{master.replace('sg13g2_', '')} {count}"
                           for master, count in masters.most_common(shown_masters))
        if len(masters) > shown_masters:
            listed += f" and {len(masters) - shown_masters} more"
        origin_rows.append([origin, sum(masters.values()), f"{area_origin[origin]:,.1f}", listed])
    origin_rows.append(["total", sum(sum(masters.values()) for masters in by_origin.values()),
                        f"{sum(area_origin.values()):,.1f}", ""])

    units_present = unit_order({unit for counter in by_origin_unit.values() for unit in counter})
    shown = [origin for origin in order[1:] if origin in by_origin_unit]
    unit_rows = [[unit] + [by_origin_unit[origin][unit] for origin in shown] for unit in units_present]
    unit_rows.append(["total"] + [sum(by_origin_unit[origin].values()) for origin in shown])

    role_rows = []
    for origin in ["setup repair", "design-rule repair", "port buffer", "hold repair"]:
        if origin not in roles:
            continue
        role = roles[origin]
        values = wires[origin]
        role_rows.append([origin, role["cells"], role["buffers"], role["inverters"], role["one load"],
                          role["two loads or more"], f"{role['loads'] / role['cells']:.2f}",
                          f"{statistics.median(values):.1f}", role["one load, 200 um or more"],
                          f"{sum(values):,.0f}"])

    driver_rows = []
    for kind, count in sorted(driver_kinds.items(), key=lambda item: -item[1]["cells"]):
        driver_rows.append([kind, count["trees"], count["cells"], count["setup repair"], count["design-rule repair"],
                            count["port buffer"], count["hold repair"]])

    purpose_rows = []
    for purpose, entry in sorted(purposes.items(), key=lambda item: -item[1]["cells"]):
        purpose_rows.append([purpose, entry["trees"], entry["cells"], entry["setup repair"],
                             entry["design-rule repair"], entry["port buffer"], entry["hold repair"],
                             f"{entry['area']:,.0f}", entry["sinks"], f"{entry['wire']:,.0f}"])
    purpose_rows.append(["total", sum(entry["trees"] for entry in purposes.values()),
                         sum(entry["cells"] for entry in purposes.values()),
                         sum(entry["setup repair"] for entry in purposes.values()),
                         sum(entry["design-rule repair"] for entry in purposes.values()),
                         sum(entry["port buffer"] for entry in purposes.values()),
                         sum(entry["hold repair"] for entry in purposes.values()),
                         f"{sum(entry['area'] for entry in purposes.values()):,.0f}",
                         sum(entry["sinks"] for entry in purposes.values()),
                         f"{sum(entry['wire'] for entry in purposes.values()):,.0f}"])
    largest_rows = []
    for members, root, kind, driver, counted, sinks, sink_units, pins, wire, depth, area, purpose in \
            tree_rows[:LARGEST]:
        spread = ", ".join(f"{unit} {count}" for unit, count in sink_units.most_common(4))
        if len(sink_units) > 4:
            spread += f" and {len(sink_units) - 4} more"
        pin_kinds = ", ".join(f"{pin} {count}" for pin, count in pins.most_common(2))
        largest_rows.append([driver, purpose, members, counted["setup repair"], counted["design-rule repair"],
                             counted["hold repair"], f"{area:,.0f}", sinks, depth, f"{wire:,.0f}", spread, pin_kinds])

    hold_rows = [[kind, count] for kind, count in hold_sinks.most_common()]
    hold_unit_rows = [[unit, hold_units[unit]] for unit in unit_order(hold_units)]
    chain_rows = [[length, count, length * count] for length, count in sorted(hold_chains.items())]
    hold_driver_rows = [[kind, count] for kind, count in hold_drivers.most_common()]

    frame_units = Counter("port" if inst == "PIN" else units[inst][0] for inst, _ in frame_sinks)
    frame_pins = Counter(sink_class(layout, inst, pin) for inst, pin in frame_sinks)
    frame_kinds = Counter()
    for cell in frame_cells:
        shape = "inverter" if layout.is_inverter(cell) else "buffer" if layout.is_buffer(cell) else "decode gate"
        frame_kinds[(shape, origins[cell])] += 1
    frame_wire = sum(layout.wire[net] for net in frame_nets)
    frame_rows = [[unit, frame_units[unit]] for unit in unit_order(frame_units)]
    frame_rows.append(["total", sum(frame_units.values())])
    frame_cell_rows = [[shape, origin, count] for (shape, origin), count in sorted(frame_kinds.items())]
    frame_cell_rows.append(["total", "", len(frame_cells)])
    frame_area = sum(layout.areas[cell] for cell in frame_cells)
    start_rows = []
    for start in starts:
        q_net = layout.pins_of[start]["Q"]
        reached_nets, reached_cells = {q_net}, set()
        frontier = [q_net]
        while frontier:
            net = frontier.pop()
            for inst, _ in layout.loads[net]:
                if inst in frame_cells and inst not in reached_cells:
                    reached_cells.add(inst)
                    for out in layout.outputs(inst).values():
                        if out not in reached_nets:
                            reached_nets.add(out)
                            frontier.append(out)
        reached_sinks = sum(1 for net in reached_nets for inst, _ in layout.loads[net] if inst not in frame_cells)
        repeaters = sum(1 for cell in reached_cells if layout.is_buffer(cell) or layout.is_inverter(cell))
        start_rows.append([start.split("$")[0], len(layout.loads[q_net]), f"{layout.wire[q_net]:.1f}",
                           len(reached_cells), repeaters, reached_sinks,
                           f"{sum(layout.wire[net] for net in reached_nets):,.0f}"])

    resized_total = sum(resized.values())
    text = (table(origin_rows, ["origin", "cells", "area um2", "masters"], "Cells by origin")
            + "\nA cell absent from the synthesized netlist takes the origin that its name gives "
              "(rebuffer: setup repair, remap: logic rebuilt by the repair, fanout, load_slew and max_cap: design-rule "
              "repair, input and output: port buffers, hold: hold repair, clkbuf, sram_clock and sram_feed: clock tree), "
              "and tie cells by their master.\n\n"
            + table(unit_rows, ["unit"] + shown, "Inserted cells by unit")
            + "\n"
            + table([[f"{before.replace('sg13g2_', '')} to {after.replace('sg13g2_', '')}", count]
                     for (before, after), count in swapped.most_common()]
                    + [["other synthesized cells resized", resized_total],
                       ["area change of those, um2", f"{resized_area:+,.1f}"],
                       ["synthesized cells removed", sum(removed.values())],
                       ["area of those, um2", f"{removed_area:,.1f}"]],
                    ["change to the synthesized netlist", "cells"], "Synthesized cells changed by the layout flow")
            + "\nRemoved cells by master: "
            + ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in removed.most_common(8)) + ".\n\n"
            + table(role_rows, ["origin", "cells", "buffers", "inverters", "one load", "two loads or more",
                                "loads per cell", "median output wire um", "one load, 200 um or more",
                                "output wire um"], "Repair buffers by load")
            + "\n"
            + table(driver_rows, ["tree driver", "trees", "buffers and inverters", "setup repair", "design-rule repair",
                                  "port buffer", "hold repair"], "Buffer trees by their driver")
            + "\nA tree is every buffer and inverter outside the clock network behind one net with another driver.\n\n"
            + table(purpose_rows, ["tree carries", "trees", "cells", "setup repair", "design-rule repair",
                                   "port buffer", "hold repair", "area um2", "sinks", "wire um"],
                    "Buffer trees by what they carry")
            + "\n"
            + table(largest_rows, ["driver", "carries", "cells", "setup", "design rule", "hold", "area um2", "sinks",
                                   "depth", "wire um", "sinks by unit", "sink pins"],
                    f"The {LARGEST} largest trees with repair cells")
            + "\n"
            + table(hold_driver_rows, ["driver of the delayed net", "hold chains"], "Hold chains by driver")
            + "\n"
            + table(chain_rows, ["cells in the chain", "chains", "cells"], "Hold chain lengths")
            + "\n"
            + table(hold_rows, ["pin at the end of the chain", "pins"], "Pins behind hold cells")
            + "\n"
            + table(hold_unit_rows, ["unit", "pins"], "Pins behind hold cells by unit")
            + "\n"
            + table(start_rows, ["frame flop", "loads on Q", "Q wire um", "cells reached", "buffers and inverters",
                                 "sink pins", "wire um"], "Frame counter flops and the part of the fan-out each reaches")
            + "\n"
            + table(frame_rows, ["unit", "sink pins"], "Fan-out of the frame counter")
            + "\n"
            + table(frame_cell_rows, ["cell", "origin", "cells"], "Cells of the frame counter's fan-out")
            + f"\nThe fan-out holds {len(frame_nets)} nets with {frame_wire:,.0f} um of routed wire and "
              f"{len(frame_cells)} cells of {frame_area:,.1f} um2. It is the logic that depends on nothing but "
              f"{', '.join(start.split('$')[0] for start in starts)}; a sink is the first pin of a cell that "
              f"also takes another signal.\n"
            + "\n"
            + table([[pin, count] for pin, count in frame_pins.most_common()], ["sink pin", "pins"],
                    "Sink pins of the frame counter's fan-out"))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "repair_cells.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "buffer_trees.tsv"), "w") as handle:
        handle.write("root_net\tdriver_kind\tdriver\tcells\tsetup_repair\tdesign_rule\tport_buffer\thold\tsinks\t"
                     "depth\twire_um\tsink_units\n")
        for members, root, kind, driver, counted, sinks, sink_units, pins, wire, depth, area, purpose in tree_rows:
            handle.write(f"{root}\t{kind}\t{driver}\t{members}\t{counted['setup repair']}\t"
                         f"{counted['design-rule repair']}\t{counted['port buffer']}\t{counted['hold repair']}\t"
                         f"{sinks}\t{depth}\t{wire:.1f}\t"
                         + " ".join(f"{unit}:{count}" for unit, count in sorted(sink_units.items())) + "\n")
    with open(os.path.join(args.out, "cell_roles.tsv"), "w") as handle:
        handle.write("cell\tmaster\torigin\tunit\ttree_root\ttree_carries\n")
        for name in sorted(cells):
            root, purpose = roles_of.get(name, ("", ""))
            handle.write(f"{name}\t{layout.masters[name]}\t{origins[name]}\t{units[name][0]}\t{root}\t{purpose}\n")
    with open(os.path.join(args.out, "frame_network.tsv"), "w") as handle:
        handle.write("cell\tmaster\torigin\tunit_by_attribution\toutput_net\twire_um\tloads\n")
        for cell in sorted(frame_cells):
            out = next(iter(layout.outputs(cell).values()))
            handle.write(f"{cell}\t{layout.masters[cell]}\t{origins[cell]}\t{units[cell][0]}\t{out}\t"
                         f"{layout.wire[out]:.1f}\t{len(layout.loads[out])}\n")
    print(text)
    print(f"repair cells: {args.out}/repair_cells.rst, buffer_trees.tsv, cell_roles.tsv and frame_network.tsv written")
    print("REPAIR CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
