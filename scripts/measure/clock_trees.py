# Clock trees by level, gate and leaf

import argparse
import math
import os
import statistics
import sys
from collections import Counter, defaultdict

from layout_model import (Fault, Layout, Liberty, check_power, clock_network, gather, milliwatts, need, number,
                          plain, read_power, table, write_figures)

CLOCKS = ["clk_dsp", "pclk"]
# Clock-path slew that the leaves are sized for, and the sinks a leaf may take
LEAF_SLEW = 0.27
LEAF_SINKS = 8
DISTANCE_BINS = [(25.0, "under 25"), (50.0, "25 to 50"), (100.0, "50 to 100"), (200.0, "100 to 200"),
                 (float("inf"), "200 or more")]
SPAN_BINS = [(20.0, "under 20"), (40.0, "20 to 40"), (60.0, "40 to 60"), (100.0, "60 to 100"),
             (float("inf"), "100 or more")]
FLOP_BINS = [(8, "under 8"), (32, "8 to 31"), (128, "32 to 127"), (512, "128 to 511"), (float("inf"), "512 or more")]


def binned(value, bins):
    for bound, label in bins:
        if value < bound:
            return label
    return bins[-1][1]


def read_clock_pins(path):
    found = {}
    with open(need(path)) as handle:
        next(handle)
        for line in handle:
            pin, arrival, slew = line.rstrip("\n").split("\t")
            found[plain(pin)] = (float(arrival), float(slew))
    if not found:
        raise Fault(f"{path} holds no clock pin")
    return found


def fit(rows):
    """Least squares of y on the columns of x, with a constant"""
    size = len(rows[0][0]) + 1
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for x, y in rows:
        terms = [1.0] + list(x)
        for i in range(size):
            right[i] += terms[i] * y
            for j in range(size):
                normal[i][j] += terms[i] * terms[j]
    # Solve by Gaussian elimination
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        if abs(normal[column][column]) < 1e-12:
            raise Fault("the leaf nets do not determine the slew fit")
        for row in range(size):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                for j in range(column, size):
                    normal[row][j] -= factor * normal[column][j]
                right[row] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


def clock_of_sink(layout, inst, clock_nets):
    """Root port of a sink that hangs on no gate"""
    net = layout.pins_of[inst].get("CLK") or layout.pins_of[inst].get("A_CLK")
    while net is not None:
        driver, pin = layout.driver.get(net, (None, None))
        if driver == "PIN":
            return pin
        if driver is None:
            return None
        net = next(iter(layout.inputs(driver).values()))
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock trees by level, gate and leaf, with their wire and power")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--timing", required=True, help="folder of the timing sessions")
    parser.add_argument("--power", required=True, help="sign-off power table by instance")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("clock trees: reading the layout, the power and the slow-corner clock arrivals", flush=True)
        layout = Layout(args.layout, Liberty(args.liberty))
        power = read_power(args.power)
        check_power(power, args.report)
        arrivals = read_clock_pins(os.path.join(args.timing, "clock_pins_max.tsv"))
        clock_nets, clock_cells, behind = clock_network(layout, CLOCKS)

        # Count levels from the root ports, gates included
        level, root_of = {}, {}
        frontier = [(layout.ports[clock][1], 0, clock) for clock in CLOCKS]
        while frontier:
            following = []
            for net, depth, clock in frontier:
                for inst, _ in layout.loads[net]:
                    if inst in clock_cells and inst not in level:
                        level[inst] = depth + 1
                        root_of[inst] = clock
                        following += [(out, depth + 1, clock) for out in layout.outputs(inst).values()]
            frontier = following
        if set(level) != set(clock_cells):
            raise Fault(f"{len(set(clock_cells) - set(level))} clock cells are not reached from the ports")

        # Count loads and sinks of each clock cell
        info = {}
        for inst in clock_cells:
            out = next(iter(layout.outputs(inst).values()))
            loads = layout.loads[out]
            sinks = [(load, pin) for load, pin in loads if load == "PIN" or load not in clock_cells or
                     layout.is_gate(load)]
            info[inst] = dict(out=out, loads=len(loads), sinks=len(sinks), sink_list=sinks, wire=layout.wire[out],
                              gate=layout.is_gate(inst), leaf=bool(loads) and len(sinks) == len(loads))
        internal_of = {inst: milliwatts(power, [inst])[0] for inst in clock_cells}
        switching_of = {inst: milliwatts(power, [inst])[1] for inst in clock_cells}
    except Fault as fault:
        print(f"clock trees: FAIL {fault}")
        return 1

    # Sum the cells of each level
    level_rows = []
    for clock in CLOCKS:
        cells = [inst for inst in clock_cells if root_of[inst] == clock]
        for depth in range(1, max(level[inst] for inst in cells) + 1):
            members = [inst for inst in cells if level[inst] == depth]
            buffers = [inst for inst in members if not info[inst]["gate"]]
            gates = [inst for inst in members if info[inst]["gate"]]
            masters = Counter(layout.masters[inst].replace("sg13g2_", "") for inst in buffers)
            level_rows.append([clock, depth, len(buffers), masters["buf_4"], masters["buf_8"], masters["buf_16"],
                               len(gates), sum(info[inst]["loads"] for inst in members),
                               sum(1 for inst in buffers if info[inst]["leaf"]),
                               number(sum(info[inst]["wire"] for inst in members)),
                               number(sum(layout.areas[inst] for inst in members)),
                               f"{sum(internal_of[inst] for inst in members):.3f}",
                               f"{sum(switching_of[inst] for inst in members):.3f}"])
    totals = [sum(row[index] for row in level_rows) for index in (2, 3, 4, 5, 6, 7, 8)]
    all_cells = list(clock_cells)
    tree_wire = sum(info[inst]["wire"] for inst in all_cells) + sum(layout.wire[layout.ports[clock][1]]
                                                                   for clock in CLOCKS)
    level_rows.append(["total", ""] + totals + [number(tree_wire), number(sum(layout.areas[i] for i in all_cells)),
                       f"{sum(internal_of.values()):.3f}", f"{sum(switching_of.values()):.3f}"])

    # Count the buffers by fan-out
    fanout = Counter(info[inst]["loads"] for inst in clock_cells if not info[inst]["gate"]
                     and root_of[inst] == "clk_dsp")
    fanout_rows = [[loads, count] for loads, count in sorted(fanout.items())]

    # Find the latency range at the sinks
    latency_rows = []
    for clock in CLOCKS:
        values = defaultdict(list)
        for inst in clock_cells:
            if root_of[inst] != clock:
                continue
            for load, pin in info[inst]["sink_list"]:
                key = f"{load}/{pin}"
                if load != "PIN" and not layout.is_gate(load) and key in arrivals:
                    values["macros" if layout.is_macro(load) else "registers"].append(arrivals[key][0])
        for kind in ("registers", "macros"):
            if values[kind]:
                latency_rows.append([clock, kind, len(values[kind]), f"{min(values[kind]):.3f}",
                                     f"{max(values[kind]):.3f}", f"{max(values[kind]) - min(values[kind]):.3f}"])
    clock_wire = {clock: sum(info[inst]["wire"] for inst in clock_cells if root_of[inst] == clock)
                  + layout.wire[layout.ports[clock][1]] for clock in CLOCKS}

    # Place each gate against its flops
    below = defaultdict(list)
    for inst in clock_cells:
        if not info[inst]["gate"]:
            below[behind.get(inst)].append(inst)
    flops_of = defaultdict(list)
    for inst, gate in behind.items():
        if inst not in clock_cells and layout.is_register(inst):
            flops_of[gate].append(inst)
    gate_records = []
    for gate in sorted(inst for inst in clock_cells if info[inst]["gate"]):
        flops = flops_of[gate]
        if flops:
            xs = [layout.centers[flop][0] for flop in flops]
            ys = [layout.centers[flop][1] for flop in flops]
            centroid = (sum(xs) / len(xs), sum(ys) / len(ys))
            gx, gy = layout.centers[gate]
            distance = abs(gx - centroid[0]) + abs(gy - centroid[1])
            spread = statistics.mean(abs(x - centroid[0]) + abs(y - centroid[1]) for x, y in zip(xs, ys))
            inside = min(xs) <= gx <= max(xs) and min(ys) <= gy <= max(ys)
        else:
            distance = spread = 0.0
            inside = False
        members = below[gate]
        gate_records.append(dict(gate=gate, clock=root_of[gate], level=level[gate], flops=len(flops),
                                 buffers=len(members), distance=distance, spread=spread, inside=inside,
                                 wire=sum(info[inst]["wire"] for inst in members) + info[gate]["wire"],
                                 power=sum(internal_of[inst] + switching_of[inst] for inst in members + [gate]),
                                 depth=max([level[inst] for inst in members], default=level[gate]) - level[gate]))
    above = below[None]
    group_rows = [["above every gate", len(gate_records), len(flops_of[None]), len(above),
                   number(sum(info[inst]["wire"] for inst in above)),
                   f"{sum(internal_of[inst] + switching_of[inst] for inst in above):.3f}"]]
    for _, label in FLOP_BINS:
        chosen = [record for record in gate_records if binned(record["flops"], FLOP_BINS) == label]
        if chosen:
            group_rows.append([f"below gates of {label} flops", len(chosen), sum(record["flops"] for record in chosen),
                               sum(record["buffers"] for record in chosen),
                               number(sum(record["wire"] for record in chosen)),
                               f"{sum(record['power'] for record in chosen):.3f}"])
    distance_rows = []
    for _, label in DISTANCE_BINS:
        chosen = [record for record in gate_records if binned(record["distance"], DISTANCE_BINS) == label]
        if chosen:
            distance_rows.append([label, len(chosen), sum(record["flops"] for record in chosen),
                                  sum(record["inside"] for record in chosen),
                                  f"{statistics.mean(record['spread'] for record in chosen):.0f}",
                                  sum(record["buffers"] for record in chosen)])
    far_rows = [[record["gate"].replace(".u_cell", ""), record["flops"], f"{record['distance']:.0f}",
                 f"{record['spread']:.0f}", record["buffers"], record["depth"]]
                for record in sorted(gate_records, key=lambda record: -record["distance"])[:10]]

    # Measure the leaf nets
    leaves = [inst for inst in clock_cells if info[inst]["leaf"] and not info[inst]["gate"]]
    leaf_data = []
    for inst in leaves:
        points = [layout.centers[inst]] + [layout.centers[load] for load, _ in info[inst]["sink_list"]
                                           if load != "PIN"]
        span = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) -
                                                                           min(y for _, y in points))
        slews = [arrivals[f"{load}/{pin}"][1] for load, pin in info[inst]["sink_list"]
                 if f"{load}/{pin}" in arrivals]
        leaf_data.append(dict(inst=inst, sinks=info[inst]["sinks"], span=span, wire=info[inst]["wire"],
                              slew=max(slews) if slews else None, master=layout.masters[inst],
                              power=internal_of[inst] + switching_of[inst]))
    sink_rows = []
    for count in sorted({leaf["sinks"] for leaf in leaf_data}):
        chosen = [leaf for leaf in leaf_data if leaf["sinks"] == count]
        sink_rows.append([count, len(chosen), f"{statistics.mean(leaf['span'] for leaf in chosen):.1f}",
                          f"{statistics.mean(leaf['wire'] for leaf in chosen):.1f}",
                          f"{max(leaf['slew'] or 0 for leaf in chosen):.3f}"])
    span_rows = []
    for _, label in SPAN_BINS:
        chosen = [leaf for leaf in leaf_data if binned(leaf["span"], SPAN_BINS) == label]
        if chosen:
            span_rows.append([label, len(chosen), sum(leaf["sinks"] for leaf in chosen),
                              f"{statistics.mean(leaf['wire'] for leaf in chosen):.1f}"])

    # Fit the leaf slew to wire and sinks
    sample = [leaf for leaf in leaf_data if leaf["master"] == "sg13g2_buf_4" and leaf["slew"] is not None]
    estimate_lines = []
    leaf_estimate_rows = []
    if len(sample) > 20:
        constant, per_wire, per_sink = fit([((leaf["wire"], leaf["sinks"]), leaf["slew"]) for leaf in sample])
        ratio = sum(leaf["wire"] for leaf in sample) / max(1e-9, sum(leaf["span"] for leaf in sample))
        wire_limit = (LEAF_SLEW - constant - per_sink * LEAF_SINKS) / per_wire if per_wire > 0 else float("inf")
        span_limit = wire_limit / ratio

        # Group the sinks by gate or root
        groups_of = defaultdict(list)
        for sink, gate in behind.items():
            if layout.is_register(sink) or layout.is_macro(sink) or layout.is_gate(sink):
                groups_of[(root_of.get(gate) or clock_of_sink(layout, sink, clock_nets), gate)].append(sink)

        # Sum the power of each group now
        now = defaultdict(Counter)
        for inst in clock_cells:
            if info[inst]["gate"]:
                continue
            group = now[(root_of[inst], behind.get(inst))]
            group["buffers"] += 1
            group["internal"] += internal_of[inst]
            group["leaf switching" if info[inst]["leaf"] else "switching"] += switching_of[inst]
        leaf_internal = statistics.mean(internal_of[leaf["inst"]] for leaf in leaf_data)
        buffer_area = {size: layout.liberty.cell(f"sg13g2_buf_{size}").area for size in (4, 8)}

        # Internal power follows the buffer count of a group, the nets above the leaves its square root, and the
        # leaf nets stay, since they carry the same sinks over about the same wire
        def needed(span):
            leaves = upper = 0
            estimate = 0.0
            for key, sinks in groups_of.items():
                count = len(gather([layout.centers[inst] for inst in sinks], span, LEAF_SINKS))
                leaves += count
                buffers = count
                while count > LEAF_SINKS:
                    count = math.ceil(count / LEAF_SINKS)
                    upper += count
                    buffers += count
                group = now.get(key, Counter())
                if group["buffers"]:
                    share = buffers / group["buffers"]
                    estimate += group["internal"] * share + group["leaf switching"] + group["switching"] * share ** 0.5
                else:
                    estimate += leaf_internal * buffers
            return leaves, upper, estimate

        spans = sorted({40.0, 60.0, 100.0, 150.0, 200.0, round(min(span_limit, 300.0))})
        buffer_power = sum(group["internal"] + group["leaf switching"] + group["switching"] for group in now.values())
        buffer_count = sum(group["buffers"] for group in now.values())
        buffer_now = sum(layout.areas[inst] for inst in clock_cells if not info[inst]["gate"])
        leaf_estimate_rows.append(["now", len(leaves), buffer_count - len(leaves), buffer_count, number(buffer_now),
                                   f"{buffer_power:.3f}"])
        for span in spans:
            leaves_needed, upper_needed, estimate = needed(span)
            area = leaves_needed * buffer_area[4] + upper_needed * buffer_area[8]
            leaf_estimate_rows.append([f"{span:.0f}", leaves_needed, upper_needed, leaves_needed + upper_needed,
                                       number(area), f"{estimate:.3f}"])
        estimate_lines = [
            f"Leaf slew of the {len(sample)} buf_4 leaves at the slow corner: {constant:.4f} ns + "
            f"{per_wire * 1000:.3f} ps/um of wire + {per_sink * 1000:.2f} ps a sink, over leaf wires of up to "
            f"{max(leaf['wire'] for leaf in sample):.0f} um. Leaf wire is {ratio:.2f} times the span.",
            f"At {LEAF_SLEW} ns and {LEAF_SINKS} sinks this gives a buf_4 leaf {wire_limit:.0f} um of wire, a span of "
            f"{span_limit:.0f} um, far beyond the leaves measured, so the table below is taken up to 300 um."]
        figures_extra = [("clock.leaf_wire_limit_um", f"{wire_limit:.1f}"),
                         ("clock.leaf_span_limit_um", f"{span_limit:.1f}")]
        figures_extra += [(f"clock.buffers_span_{row[0]}", row[3]) for row in leaf_estimate_rows]
        figures_extra += [(f"clock.buffer_area_span_{row[0]}_um2", row[4].replace(",", ""))
                          for row in leaf_estimate_rows]
        figures_extra += [(f"clock.buffer_power_span_{row[0]}_mw", row[5]) for row in leaf_estimate_rows]
    else:
        figures_extra = []

    text = ("Clock trees\n===========\n\n"
            + "Level 1 is the cell the root port drives. A clock gate counts as a level. Leaf buffers drive sinks "
              "alone (registers, macros and gates' clock pins). Wire is the routed length of the nets each cell "
              "drives, power the sign-off's at the workload, switching booked to the driver.\n\n"
            + table(level_rows, ["clock", "level", "buffers", "buf_4", "buf_8", "buf_16", "gates", "loads", "leaves",
                                 "wire um", "area um2", "internal mW", "switching mW"], "Clock cells by level")
            + f"\nThe total wire includes the nets of the root ports, {tree_wire / 1000:,.1f} mm in all, of which "
              + ", ".join(f"{clock} {wire / 1000:,.1f} mm" for clock, wire in clock_wire.items()) + ".\n\n"
            + table(fanout_rows, ["loads", "buffers"], "Fan-out of the clk_dsp buffers")
            + "\n" + table(latency_rows, ["clock", "sinks", "count", "earliest ns", "latest ns", "spread ns"],
                           "Clock arrival at registers and macros, slow corner")
            + "\n" + table(group_rows, ["part of the tree", "gates", "flops", "buffers", "wire um", "mW"],
                           "Buffers by the clock gate above them")
            + "\n" + table(distance_rows, ["gate to flops' centroid um", "gates", "flops", "gate inside its flops' box",
                                           "mean flop to centroid um", "buffers below"], "Clock gates and their flops")
            + "\n" + table(far_rows, ["gate", "flops", "to centroid um", "flop spread um", "buffers below",
                                      "levels below"], "Gates farthest from their flops")
            + "\n" + table(sink_rows, ["sinks", "leaf buffers", "mean span um", "mean wire um", "worst slew ns"],
                           "Leaf buffers by sinks")
            + "\n" + table(span_rows, ["span um", "leaf buffers", "sinks", "mean wire um"], "Leaf nets by span")
            + "\nSpan is the half-perimeter of the box around the leaf buffer and its sinks.\n\n"
            + "\n\n".join(estimate_lines) + "\n\n"
            + table(leaf_estimate_rows, ["span um", "leaves", "buffers above", "buffers", "area um2", "mW"],
                    f"Buffers that leaves of up to {LEAF_SINKS} sinks would take, by span")
            + f"\nEach gate or root gathers its sinks from the west into leaves of up to {LEAF_SINKS} sinks whose box "
              f"keeps within the span, and buffers of fan-out {LEAF_SINKS} join the leaves up to the gate or root, as "
              "buf_4 leaves and buf_8 above. Repeaters on long wires are not counted. Power is estimated group by "
              "group: internal power follows the buffer count, the leaf nets keep their switching, and the nets "
              "above the leaves switch with the square root of the buffer count.\n")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_trees.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "clock_cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\tclock\tlevel\tgate_above\tloads\tsinks\tleaf\twire_um\tinternal_mw\t"
                     "switching_mw\n")
        for inst in sorted(clock_cells, key=lambda inst: (root_of[inst], level[inst], inst)):
            handle.write(f"{inst}\t{layout.masters[inst]}\t{root_of[inst]}\t{level[inst]}\t"
                         f"{behind.get(inst) or ''}\t{info[inst]['loads']}\t{info[inst]['sinks']}\t"
                         f"{int(info[inst]['leaf'])}\t{info[inst]['wire']:.1f}\t{internal_of[inst]:.5f}\t"
                         f"{switching_of[inst]:.5f}\n")
    with open(os.path.join(args.out, "clock_gates_m2.tsv"), "w") as handle:
        handle.write("gate\tclock\tlevel\tflops\tbuffers_below\tlevels_below\tto_centroid_um\tflop_spread_um\t"
                     "inside\twire_um\tpower_mw\n")
        for record in gate_records:
            handle.write(f"{record['gate']}\t{record['clock']}\t{record['level']}\t{record['flops']}\t"
                         f"{record['buffers']}\t{record['depth']}\t{record['distance']:.1f}\t{record['spread']:.1f}\t"
                         f"{int(record['inside'])}\t{record['wire']:.1f}\t{record['power']:.5f}\n")
    buffers = [inst for inst in clock_cells if not info[inst]["gate"]]
    write_figures(os.path.join(args.out, "clock_trees_figures.tsv"), [
        ("clock.buffers", len(buffers)), ("clock.gates", len(gate_records)),
        ("clock.buffer_area_um2", f"{sum(layout.areas[inst] for inst in buffers):.1f}"),
        ("clock.buffer_power_mw", f"{sum(internal_of[inst] + switching_of[inst] for inst in buffers):.4f}"),
        ("clock.gate_power_mw", f"{sum(internal_of[r['gate']] + switching_of[r['gate']] for r in gate_records):.4f}"),
        ("clock.wire_um", f"{tree_wire:.0f}"), ("clock.leaf_buffers", len(leaves)),
        ("clock.levels_clk_dsp", max(level[inst] for inst in clock_cells if root_of[inst] == "clk_dsp"))]
        + figures_extra)
    print(text)
    print(f"clock trees: {args.out}/clock_trees.rst, clock_cells.tsv and clock_gates_m2.tsv written")
    print("CLOCK TREES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
