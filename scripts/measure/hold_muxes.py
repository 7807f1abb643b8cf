# Registers that hold through a feedback mux

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from layout_model import (MUX2, Fault, Layout, Liberty, clock_network, evaluate, pin_activity, read_activity,
                          register_base, table, unit_order, unit_rank, units_of)

# Largest count of free inputs whose truth table is built
MOST_INPUTS = 14
# Enables shared by fewer flops are listed in the table file only
SMALL_GROUP = 8
AND_OR = re.compile(r"^sg13g2_(and|or|nand|nor|a21o|a21oi|o21ai|a22oi|a221oi|inv|buf|dlygate)")


class Cone:
    """Logic between a flop's Q and its D, with every other input taken as free"""

    def __init__(self, layout, flop, depth):
        self.layout = layout
        self.depth = depth
        self.flop = flop
        pins = layout.pins_of[flop]
        self.state = {}
        if "Q" in pins:
            self.state[pins["Q"]] = 0
        if "Q_N" in pins:
            self.state[pins["Q_N"]] = 1
        self.cells = {}
        self.leaves = {}
        self.reaches = {}
        self.tried = {}
        self.d_net = pins.get("D")

    def is_state(self, net):
        found, parity = self.layout.root(net)
        return found in self.state, (self.state.get(found, 0) ^ parity)

    def grow(self, net, depth):
        """Whether the flop's state reaches net within depth levels; cells on such paths are kept"""
        if self.reaches.get(net) or self.tried.get(net, -1) >= depth:
            return self.reaches.get(net, False)
        state, _ = self.is_state(net)
        if state:
            self.reaches[net] = True
            return True
        self.tried[net] = depth
        self.reaches.setdefault(net, False)
        layout = self.layout
        driver = layout.driver.get(net, (None, None))[0]
        if driver in (None, "PIN") or layout.types.get(driver) != "CORE":
            return False
        if layout.cell(driver).register or layout.cell(driver).gate:
            return False
        free = layout.is_buffer(driver) or layout.is_inverter(driver)
        if depth == 0 and not free:
            return False
        below = depth if free else depth - 1
        found = False
        for input_net in layout.inputs(driver).values():
            if self.grow(input_net, below):
                found = True
        if found:
            self.cells[driver] = net
            self.reaches[net] = True
        return found

    def build(self):
        if self.d_net is None or not self.grow(self.d_net, self.depth):
            return False
        for driver in self.cells:
            for input_net in self.layout.inputs(driver).values():
                if not self.reaches.get(input_net):
                    self.leaves[input_net] = self.layout.root(input_net)
        return True

    def truth(self):
        """Truth table of D over Q and the free inputs, the index of Q and the masks of the free inputs"""
        variables = sorted({found for found, _ in self.leaves.values()})
        names = ["Q"] + variables
        count = len(names)
        if count > MOST_INPUTS:
            return None
        size = 1 << count
        mask = (1 << size) - 1
        columns = []
        for index in range(count):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            columns.append(block * (mask // ((1 << period) - 1)))
        value = {}

        def of(net):
            if net in value:
                return value[net]
            state, parity = self.is_state(net)
            if state:
                result = columns[0] ^ (mask if parity else 0)
            elif net in self.leaves:
                found, parity = self.leaves[net]
                result = columns[names.index(found)] ^ (mask if parity else 0)
            else:
                driver = self.layout.driver[net][0]
                cell = self.layout.cell(driver)
                inputs = {pin: of(input_net) for pin, input_net in self.layout.inputs(driver).items()}
                pin = self.layout.driver[net][1]
                function = cell.pins[pin].function
                if function is None:
                    raise Fault(f"the Liberty gives no function for {cell.name}/{pin}")
                result = evaluate(function, inputs, mask)
            value[net] = result
            return result

        return of(self.d_net), columns, names, mask


def analyse(layout, flop, depth):
    """Kind of feedback of a flop, the muxes that hold it and its load condition"""
    cone = Cone(layout, flop, depth)
    if not cone.build():
        return None
    truth = cone.truth()
    muxes = []
    for cell in cone.cells:
        if not MUX2.match(layout.masters[cell]):
            continue
        inputs = layout.inputs(cell)
        for pin in ("A0", "A1"):
            state, parity = cone.is_state(inputs[pin])
            if state and parity == 0:
                muxes.append((cell, pin))
    d_root = layout.root(cone.d_net)
    d_driver = layout.driver.get(d_root[0], (None, None))[0]
    at_d = [mux for mux in muxes if mux[0] == d_driver and d_root[1] == 0]
    hold = toggle = None
    enable = None
    if truth is not None:
        table_d, columns, names, mask = truth
        low = ~columns[0] & mask
        zero = table_d & low
        one = (table_d >> 1) & low
        hold = ~zero & one & low
        toggle = zero & ~one & low
        enable = load_condition(hold, columns, names, low)
    plain_gates = all(AND_OR.match(layout.masters[cell]) for cell in cone.cells)
    if at_d:
        kind = "mux2 at D"
    elif muxes:
        kind = "mux2 behind gating"
    elif truth is None:
        kind = "unresolved"
    elif hold and not toggle and plain_gates:
        kind = "and-or"
    else:
        kind = "other feedback"
    return kind, (at_d or muxes), enable, len(cone.cells), len(cone.leaves)


def load_condition(hold, columns, names, low):
    """Signals whose values each make the flop load, where it holds only while none of them has that value"""
    if not hold:
        return None
    cube = low
    literals = []
    for index, name in enumerate(names[1:], 1):
        column = columns[index] & low
        if hold & ~column == 0:
            cube &= column
            literals.append((name, 0))
        elif hold & column == 0:
            cube &= ~column
            literals.append((name, 1))
    return tuple(literals) if cube == hold and literals else None


def describe(layout, net):
    """Name of a net with its driver, for nets that synthesis left unnamed"""
    driver, pin = layout.driver.get(net, ("--", ""))
    if driver == "PIN":
        return f"port {pin}"
    if re.match(r"^_\d+_$", net):
        return f"{net} ({driver}/{pin}, {layout.masters.get(driver, '?').replace('sg13g2_', '')})"
    return net


def main():
    parser = argparse.ArgumentParser(description="Registers that hold through a feedback mux")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--activity", required=True, help="activity script of the workload run")
    parser.add_argument("--depth", type=int, default=4,
                        help="logic levels searched back from D for the flop's own Q, buffers and inverters not counted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("hold muxes: reading the Liberty and the layout", flush=True)
        layout = Layout(args.layout, Liberty(args.liberty))
        clock_nets, clock_cells, behind = clock_network(layout, ["clk_dsp", "pclk"])
        units, _ = units_of(layout, clock_nets, clock_cells)
        print("hold muxes: reading the activity of the workload", flush=True)
        activity = read_activity(args.activity)

        registers = sorted(name for name in layout.masters if layout.is_register(name))
        print(f"hold muxes: tracing D back to Q over {args.depth} logic levels for {len(registers)} flops", flush=True)
        results = {}
        for count, flop in enumerate(registers, 1):
            results[flop] = analyse(layout, flop, args.depth)
            if count % 2000 == 0:
                print(f"hold muxes: {count} flops traced", flush=True)

        hold_muxes = set()
        gated_muxes = set()
        groups = defaultdict(lambda: {"flops": [], "shares": [], "gated": 0})
        kinds = defaultdict(Counter)
        conditions = {}
        for flop, result in results.items():
            unit = units[flop][0]
            kinds[unit]["flops"] += 1
            if "$_DFFE_" in flop:
                kinds[unit]["enable flops by name"] += 1
            if result is None:
                continue
            kind, muxes, enable, _, _ = result
            kinds[unit][kind] += 1
            if kind not in ("mux2 at D", "mux2 behind gating", "and-or"):
                continue
            kinds[unit]["holding"] += 1
            kinds[unit]["holding, gated" if behind.get(flop) else "holding, free"] += 1
            if muxes:
                mux, pin = muxes[0]
                hold_muxes.update(cell for cell, _ in muxes)
                if behind.get(flop):
                    gated_muxes.update(cell for cell, _ in muxes)
                found, parity = layout.root(layout.inputs(mux)["S"])
                literals = ((found, (1 if pin == "A0" else 0) ^ parity),)
            else:
                literals = enable
            share = None
            if literals:
                shares = [net_high(layout, activity, name) for name, _ in literals]
                shares = [high if level else 1.0 - high for high, (_, level) in zip(shares, literals)]
                share = (max(shares), min(1.0, sum(shares)))
            conditions[flop] = (literals, share)
            group = groups[(unit, literals)]
            group["flops"].append(flop)
            group["shares"].append(share)
            group["gated"] += 1 if behind.get(flop) else 0

        # Count the flops whose own state returns at their scan input
        scan_loops = 0
        for flop in registers:
            pins = layout.pins_of[flop]
            if "SCD" in pins and layout.root(pins["SCD"])[0] in (pins.get("Q"), pins.get("Q_N")):
                scan_loops += 1
        with_qn = sum(1 for flop in registers if layout.loads.get(layout.pins_of[flop].get("Q_N"), []))

        # Count the two-input muxes that hold no register
        mux_counts = defaultdict(Counter)
        for name, master in layout.masters.items():
            if MUX2.match(master):
                unit = units[name][0]
                mux_counts[unit][master] += 1
                if name in hold_muxes:
                    mux_counts[unit][master + " hold"] += 1
    except Fault as fault:
        print(f"hold muxes: FAIL {fault}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hold_muxes.tsv"), "w") as handle:
        handle.write("flop\tunit\tkind\tmuxes\tmux_pin_of_q\tload_when\tcone_cells\tfree_inputs\tclock_gate\n")
        for flop, result in results.items():
            if result is None:
                handle.write(f"{flop}\t{units[flop][0]}\tno feedback\t\t\t\t\t\t{behind.get(flop) or ''}\n")
                continue
            kind, muxes, enable, cells, leaves = result
            mux = " ".join(cell for cell, _ in muxes)
            pin = muxes[0][1] if muxes else ""
            literals = conditions.get(flop, (None, None))[0]
            condition = " or ".join(f"{name}={level}" for name, level in literals) if literals else ""
            handle.write(f"{flop}\t{units[flop][0]}\t{kind}\t{mux}\t{pin}\t{condition}\t{cells}\t"
                         f"{leaves}\t{behind.get(flop) or ''}\n")

    kind_rows = []
    totals = Counter()
    for unit in unit_order(kinds):
        count = kinds[unit]
        totals.update(count)
        kind_rows.append([unit, count["flops"], count["holding"], count["mux2 at D"], count["mux2 behind gating"],
                          count["and-or"], count["holding, gated"], count["other feedback"], count["unresolved"],
                          count["enable flops by name"]])
    kind_rows.append(["total", totals["flops"], totals["holding"], totals["mux2 at D"], totals["mux2 behind gating"],
                      totals["and-or"], totals["holding, gated"], totals["other feedback"], totals["unresolved"],
                      totals["enable flops by name"]])

    mux_rows = []
    mux_totals = Counter()
    for unit in unit_order(mux_counts):
        count = mux_counts[unit]
        mux_totals.update(count)
        mux_rows.append([unit, count["sg13g2_mux2_1"], count["sg13g2_mux2_1 hold"],
                         count["sg13g2_mux2_1"] - count["sg13g2_mux2_1 hold"], count["sg13g2_mux2_2"],
                         count["sg13g2_mux2_2 hold"], count["sg13g2_mux2_2"] - count["sg13g2_mux2_2 hold"]])
    mux_rows.append(["total", mux_totals["sg13g2_mux2_1"], mux_totals["sg13g2_mux2_1 hold"],
                     mux_totals["sg13g2_mux2_1"] - mux_totals["sg13g2_mux2_1 hold"], mux_totals["sg13g2_mux2_2"],
                     mux_totals["sg13g2_mux2_2 hold"], mux_totals["sg13g2_mux2_2"] - mux_totals["sg13g2_mux2_2 hold"]])

    free_muxes = hold_muxes - gated_muxes
    placement_rows = [["flop behind a clock gate", len(gated_muxes), f"{sum(layout.areas[m] for m in gated_muxes):,.1f}"],
                      ["flop free-running", len(free_muxes), f"{sum(layout.areas[m] for m in free_muxes):,.1f}"],
                      ["total", len(hold_muxes), f"{sum(layout.areas[m] for m in hold_muxes):,.1f}"]]

    group_rows = []
    group_lines = ["unit\tload_when\tflops\tbehind_gate\tload_percent\tregisters"]
    small = defaultdict(lambda: [0, 0])
    summary = defaultdict(Counter)
    rank = unit_rank([unit for unit, _ in groups])
    for (unit, literals), group in sorted(groups.items(), key=lambda item: (rank[item[0][0]], -len(item[1]["flops"]))):
        bases = Counter(register_base(flop) for flop in group["flops"])
        listed = ", ".join(f"{base} ({amount})" for base, amount in bases.most_common(3))
        if len(bases) > 3:
            listed += f" and {len(bases) - 3} more"
        if not literals:
            enable = "--"
        elif len(literals) > 2:
            enable = f"any of {len(literals)} signals"
        else:
            enable = " or ".join(f"{describe(layout, name)} = {level}" for name, level in literals)
        shares = [share for share in group["shares"] if share is not None]
        low = sum(share[0] for share in shares) / len(shares) if shares else None
        high = sum(share[1] for share in shares) / len(shares) if shares else None
        if len(group["flops"]) >= SMALL_GROUP:
            group_rows.append([unit, enable, len(group["flops"]), group["gated"], span(low, high), listed])
        else:
            small[unit][0] += 1
            small[unit][1] += len(group["flops"])
        group_lines.append("\t".join([unit, " or ".join(f"{name}={level}" for name, level in literals or ()),
                                      str(len(group["flops"])), str(group["gated"]), span(low, high),
                                      " ".join(f"{base}:{amount}" for base, amount in sorted(bases.items()))]))
        for flop, share in zip(group["flops"], group["shares"]):
            entry = summary[(unit, "gated" if behind.get(flop) else "free")]
            entry["flops"] += 1
            if share is not None:
                entry["known"] += 1
                entry["low"] += share[0]
                entry["high"] += share[1]
    for unit in unit_order(small):
        groups_left, flops_left = small[unit]
        group_rows.append([unit, f"{groups_left} smaller groups", flops_left, "", "", "see hold_enables.tsv"])
    rank = unit_rank([row[0] for row in group_rows])
    group_rows.sort(key=lambda row: rank[row[0]])
    share_rows = []
    for unit in unit_order({unit for unit, _ in summary} | {"total"}):
        row = [unit]
        for where in ("free", "gated"):
            if unit == "total":
                entry = Counter()
                for (_, other), value in summary.items():
                    if other == where:
                        entry.update(value)
            else:
                entry = summary[(unit, where)]
            known = entry["known"]
            row += [entry["flops"], known, span(entry["low"] / known, entry["high"] / known) if known else "--"]
        share_rows.append(row)
    share_rows.sort(key=lambda row: row[0] == "total")

    text = (table(kind_rows, ["unit", "flops", "holding", "mux2 at D", "mux2, gated after", "and-or",
                              "holding behind a clock gate", "other feedback", "unresolved", "named $_DFFE_"],
                  "Flops that hold through a feedback mux")
            + "\n"
            + table(mux_rows, ["unit", "mux2_1", "holding", "other", "mux2_2", "holding", "other"],
                    "Two-input muxes")
            + "\n"
            + f"\nThe search starts at the functional D pin. {with_qn} flops use their QN, and {scan_loops} take "
              "their own state back at the scan input SCD.\n\n"
            + table(placement_rows, ["hold muxes", "cells", "area um2"], "Hold muxes by the clock of their flop")
            + "\n"
            + table(share_rows, ["unit", "free-running", "known", "load %", "behind a gate", "known", "load %"],
                    "Load share of the holding flops, flop-weighted")
            + "\n"
            + table(group_rows, ["unit", "load when", "flops", "behind a gate", "load %", "registers"],
                    f"Enables shared by {SMALL_GROUP} flops or more"))
    with open(os.path.join(args.out, "hold_muxes.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "hold_enables.tsv"), "w") as handle:
        handle.write("\n".join(group_lines) + "\n")
    print(text)
    print(f"hold muxes: {args.out}/hold_muxes.rst, hold_muxes.tsv and hold_enables.tsv written")
    print("HOLD MUXES PASS")
    return 0


def span(low, high):
    """Percentage, or its bounds where a load condition has several terms"""
    if low is None:
        return "not known"
    if high - low < 5e-5:
        return f"{100.0 * low:.2f}"
    return f"{100.0 * low:.2f} to {100.0 * high:.2f}"


def net_high(layout, activity, net):
    """Share of time a net is high in the workload, from its driver pin"""
    driver, pin = layout.driver.get(net, (None, None))
    if driver is None:
        raise Fault(f"the net {net} has no driver")
    if driver == "PIN":
        if pin not in activity:
            raise Fault(f"the power run has no activity on the port {pin}")
        return activity[pin][1]
    return pin_activity(activity, driver, pin)[1]


if __name__ == "__main__":
    sys.exit(main())
