# Flops behind each clock gate

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from layout_model import (Fault, Layout, Liberty, clock_network, pin_activity, read_activity, register_base, table,
                          unit_order, unit_rank, units_of)


def main():
    parser = argparse.ArgumentParser(description="Flops behind each clock gate and the share of cycles it is open")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--activity", required=True, help="activity script of the workload run")
    parser.add_argument("--clock", action="append", default=[], help="clock port, first the one the shares count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    clocks = args.clock or ["clk_dsp", "pclk"]

    try:
        print("clock gates: reading the Liberty and the layout", flush=True)
        layout = Layout(args.layout, Liberty(args.liberty))
        print("clock gates: tracing the clock trees", flush=True)
        clock_nets, clock_cells, behind = clock_network(layout, clocks)
        units, _ = units_of(layout, clock_nets, clock_cells)
        print("clock gates: reading the activity of the workload", flush=True)
        activity = read_activity(args.activity)
        reference = clocks[0]
        if reference not in activity:
            raise Fault(f"the power run has no activity on the port {reference}")
        clock_toggles = activity[reference][0]
        if clock_toggles <= 0:
            raise Fault(f"the port {reference} does not toggle in the power run")

        # Hang every flop on the gate above it
        registers = [name for name in layout.masters if layout.is_register(name)]
        gates = sorted(name for name in layout.masters if layout.is_gate(name))
        unclocked = [name for name in registers if name not in behind]
        if unclocked:
            raise Fault(f"{len(unclocked)} flops hang on no clock port, the first {unclocked[0]}")
        flops = defaultdict(list)
        for name in registers:
            flops[behind[name]].append(name)
        parents = {gate: behind.get(gate) for gate in gates}

        # Count the open cycles of each gate by the edges it passes
        records = []
        for gate in gates:
            clock_rate, _ = pin_activity(activity, gate, "CLK")
            gated_rate, _ = pin_activity(activity, gate, "GCLK")
            _, enable_high = pin_activity(activity, gate, "GATE")
            _, test_high = pin_activity(activity, gate, "SCE")
            if test_high > 0:
                raise Fault(f"the test enable of {gate} is high in the workload, so GCLK does not follow the enable")
            share = gated_rate / clock_toggles
            bases = Counter(register_base(name) for name in flops[gate])
            macros = sum(1 for inst, gate_above in behind.items() if gate_above == gate and layout.is_macro(inst))
            records.append((gate, units[gate][0], clock_cells[gate], len(flops[gate]), macros, parents[gate] or "",
                            share, enable_high, clock_rate / clock_toggles, bases))
        print(f"clock gates: {len(gates)} gates, {len(registers) - len(flops[None])} of {len(registers)} flops "
              "behind one", flush=True)

        # Sum the flops by unit
        shares = {record[0]: record[6] for record in records}
        by_unit = defaultdict(Counter)
        weighted = defaultdict(float)
        for name in registers:
            unit = units[name][0]
            by_unit[unit]["flops"] += 1
            gate = behind[name]
            if gate is None:
                by_unit[unit]["free"] += 1
                weighted[unit] += 1.0
            else:
                by_unit[unit]["gated"] += 1
                weighted[unit] += shares[gate]
        for record in records:
            by_unit[record[1]]["gates"] += 1
        free_clock = Counter((units[name][0], clock_of(layout, name)) for name in flops[None])
    except Fault as fault:
        print(f"clock gates: FAIL {fault}")
        return 1

    # Write the gates, then the tables
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_gates.tsv"), "w") as handle:
        handle.write("gate\tunit\tclock\tflops\tmacros\tparent_gate\topen_share_gclk\tenable_high_share\t"
                     "clock_share_at_clk\tregisters\n")
        for gate, unit, clock, count, macros, parent, share, enable, clock_share, bases in records:
            names = " ".join(f"{base}:{amount}" for base, amount in sorted(bases.items()))
            handle.write(f"{gate}\t{unit}\t{clock}\t{count}\t{macros}\t{parent}\t{share:.6f}\t{enable:.6f}\t"
                         f"{clock_share:.6f}\t{names}\n")

    unit_rows = []
    totals = Counter()
    for unit in unit_order(by_unit):
        count = by_unit[unit]
        if not count["flops"] and not count["gates"]:
            continue
        totals.update(count)
        effective = weighted[unit] / count["flops"] if count["flops"] else 0.0
        unit_rows.append([unit, count["flops"], count["gated"], count["free"], count["gates"],
                          f"{100.0 * effective:.1f}"])
    total_weight = sum(weighted.values())
    unit_rows.append(["total", totals["flops"], totals["gated"], totals["free"], totals["gates"],
                      f"{100.0 * total_weight / totals['flops']:.1f}"])

    gate_rows = []
    rank = unit_rank([record[1] for record in records])
    for gate, unit, clock, count, macros, parent, share, enable, clock_share, bases in sorted(
            records, key=lambda record: (rank[record[1]], -record[3], record[0])):
        listed = ", ".join(f"{base} ({amount})" for base, amount in bases.most_common(2))
        more = len(bases) - 2
        gate_rows.append([gate.replace(".u_cell", ""), clock, count, macros, f"{100.0 * share:.2f}",
                          f"{100.0 * enable:.2f}", parent.replace(".u_cell", "") or "--",
                          listed + (f" and {more} more" if more > 0 else "")])
    # Merge the gates of one kind over lanes, slots and bands
    kinds = defaultdict(list)
    for gate, unit, clock, count, macros, parent, share, enable, clock_share, bases in records:
        kind = re.sub(r"\[\d+\]", "[*]", gate.replace(".u_cell", ""))
        kind = re.sub(r"^u_(lane|la_l)\d", r"u_\1*", kind)
        kinds[kind].append((count, share))
    kind_rows = []
    for kind, members in sorted(kinds.items(), key=lambda item: -sum(count for count, _ in item[1])):
        counts = sorted({count for count, _ in members})
        shares = [share for _, share in members]
        low, high = 100.0 * min(shares), 100.0 * max(shares)
        kind_rows.append([kind, len(members), " or ".join(str(count) for count in counts),
                          sum(count for count, _ in members),
                          f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"])
    kind_rows.append(["total", len(records), "", sum(record[3] for record in records), ""])
    rank = unit_rank([unit for unit, _ in free_clock])
    free_rows = [[unit, clock, amount] for (unit, clock), amount in sorted(free_clock.items(),
                                                                         key=lambda item: (rank[item[0][0]], item[0][1]))]

    text = (table(unit_rows, ["unit", "flops", "gated", "free-running", "gates",
                              "clock edges used %"], "Flops by unit")
            + "\nClock edges used: the share of clk_dsp cycles in which the unit's flops receive an edge, "
              "averaged over its flops. A free-running flop counts 100% of its own clock.\n\n"
            + table(kind_rows, ["gates", "count", "flops each", "flops", "open %"], "Clock gates by kind")
            + "\n"
            + table(gate_rows, ["gate", "clock", "flops", "macros", "open %", "enable high %", "above",
                                "registers behind it (flops)"], "Clock gates")
            + "\nOpen: GCLK toggles over twice the clk_dsp cycles of the run. Enable high: time share of GATE at 1.\n\n"
            + table(free_rows, ["unit", "clock", "flops"], "Free-running flops"))
    with open(os.path.join(args.out, "clock_gates.rst"), "w") as handle:
        handle.write(text)
    print(text)
    print(f"clock gates: {args.out}/clock_gates.rst and clock_gates.tsv written")
    print("CLOCK GATES PASS")
    return 0


def clock_of(layout, name):
    """Clock port that reaches a register without a clock gate"""
    net = layout.pins_of[name].get("CLK")
    if net is None:
        raise Fault(f"the flop {name} has no clock net")
    while True:
        driver, pin = layout.driver.get(net, (None, None))
        if driver == "PIN":
            return pin
        if driver is None:
            raise Fault(f"the clock net {net} of {name} has no driver")
        net = next(iter(layout.inputs(driver).values()))


if __name__ == "__main__":
    sys.exit(main())
