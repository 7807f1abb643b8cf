# Reset and scan-enable trees

import argparse
import math
import os
import statistics
import sys
from collections import Counter

from layout_model import (Fault, Layout, Liberty, clock_network, gather, milliwatts, need, number, read_ends,
                          read_power, table, write_figures)

PORTS = ["scan_en", "test_mode", "rst_dsp_n", "presetn"]
# A tree that placement would build: buf_2 leaves of up to 16 sinks within 200 um and buf_4 above, or one tie
# cell to each such group where the root is a tie. A buf_2 drives 16 reset pins and 215 um of wire in about
# 0.3 ns at the slow corner, which these untimed or relaxed nets allow
PLANNED_SINKS = 16
PLANNED_SPAN = 200.0
PLANNED_LEAF = "sg13g2_buf_2"
PLANNED_UPPER = "sg13g2_buf_4"
PLANNED_TIE = "sg13g2_tiehi"
DEPTH_BINS = [(1, "0"), (4, "1 to 3"), (8, "4 to 7"), (16, "8 to 15"), (24, "16 to 23"), (32, "24 to 31"),
              (float("inf"), "32 or more")]


def binned(value, bins):
    for bound, label in bins:
        if value < bound:
            return label
    return bins[-1][1]


def read_reasons(path):
    found = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            record = dict(zip(header, line.rstrip("\n").split("\t")))
            found[record["cell"]] = record["reason"]
    return found


def pin_kind(layout, inst, pin):
    if inst == "PIN":
        return "port"
    if layout.is_macro(inst):
        return "SRAM"
    if layout.is_register(inst):
        return ("spare " if inst.startswith("spare_") else "") + f"flop {pin}"
    if layout.is_gate(inst):
        return f"clock gate {pin}"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Buffer trees of the resets, scan enable and test mode")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--timing", required=True, help="folder of the timing sessions")
    parser.add_argument("--reasons", required=True, help="repair_reasons.tsv")
    parser.add_argument("--power", required=True, help="sign-off power table by instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("static trees: reading the layout, the reasons and the slow-corner ends", flush=True)
        layout = Layout(args.layout, Liberty(args.liberty))
        reasons = read_reasons(args.reasons)
        ends = read_ends(os.path.join(args.timing, "ends_max.tsv"))
        power = read_power(args.power)
        _, clock_cells, _ = clock_network(layout, ["clk_dsp", "pclk"])

        # Collect the roots
        roots = {}
        for port in PORTS:
            if port not in layout.ports:
                raise Fault(f"no port {port} in the layout")
            roots[layout.ports[port][1]] = f"port {port}"
        for inst in layout.masters:
            if layout.types.get(inst) == "CORE" and layout.is_register(inst) and "RESET_B" in layout.pins_of[inst]:
                root, _ = layout.root(layout.pins_of[inst]["RESET_B"])
                if root not in roots:
                    driver, pin = layout.driver.get(root, (None, None))
                    label = "port" if driver == "PIN" else layout.masters.get(driver, "none").replace("sg13g2_", "")
                    roots[root] = f"{driver}/{pin} ({label})" if driver != "PIN" else f"port {pin}"

        # Walk each tree to its sinks
        trees = []
        for root, label in roots.items():
            cells, sinks = [], []
            frontier = [(root, 0, [])]
            while frontier:
                net, depth, path = frontier.pop()
                for inst, pin in layout.loads[net]:
                    if inst != "PIN" and inst not in clock_cells and (layout.is_buffer(inst) or
                                                                      layout.is_inverter(inst)):
                        cells.append((inst, depth + 1))
                        for out in layout.outputs(inst).values():
                            frontier.append((out, depth + 1, path + [inst]))
                    else:
                        sinks.append((inst, pin, depth, path))
            if not cells and len(sinks) < 2:
                continue
            trees.append(dict(root=root, label=label, cells=cells, sinks=sinks))
        print(f"static trees: {len(trees)} trees", flush=True)
    except Fault as fault:
        print(f"static trees: FAIL {fault}")
        return 1

    # Keep the static trees
    kept = []
    for tree in trees:
        kinds = Counter(pin_kind(layout, inst, pin) for inst, pin, _, _ in tree["sinks"])
        static = sum(count for kind, count in kinds.items() if kind.endswith(("RESET_B", "SCE")))
        if tree["label"].startswith("port") or static * 2 > len(tree["sinks"]):
            tree["kinds"] = kinds
            kept.append(tree)
    kept.sort(key=lambda tree: -len(tree["cells"]))

    tree_rows = []
    depth_rows = []
    long_rows = []
    reason_rows = []
    figures = []
    for tree in kept:
        names = [inst for inst, _ in tree["cells"]]
        depths = [depth for _, _, depth, _ in tree["sinks"]]
        internal, switching = milliwatts(power, names)
        area = sum(layout.areas[inst] for inst in names)
        wire = sum(layout.wire[net] for net in {tree["root"]} | {next(iter(layout.outputs(inst).values()))
                                                                  for inst in names})
        top = ", ".join(f"{kind} {count}" for kind, count in tree["kinds"].most_common(3))
        tree_rows.append([tree["label"], len(tree["sinks"]), top, len(names), number(area), number(wire),
                          max(depths) if depths else 0, f"{statistics.mean(depths):.1f}" if depths else "--",
                          f"{internal + switching:.3f}"])
        counted = Counter(binned(depth, DEPTH_BINS) for depth in depths)
        depth_rows.append([tree["label"]] + [counted.get(label, "--") for _, label in DEPTH_BINS])
        by_reason = Counter(reasons.get(inst, "synthesis") for inst in names)
        if names:
            reason_rows.append([tree["label"], ", ".join(f"{reason} {count}" for reason, count
                                                         in by_reason.most_common())])
        figures += [(f"static.{tree['label']}.buffers", len(names)), (f"static.{tree['label']}.area_um2",
                                                                      f"{area:.1f}"),
                    (f"static.{tree['label']}.deepest", max(depths) if depths else 0)]

        # List the deepest sinks
        for inst, pin, depth, path in sorted(tree["sinks"], key=lambda sink: -sink[2])[:5]:
            if depth < 8:
                break
            key = pin if inst == "PIN" else f"{inst}/{pin}"
            slack = ends.get(key)
            steps = Counter(reasons.get(cell, "synthesis") for cell in path)
            long_rows.append([tree["label"], key, pin_kind(layout, inst, pin), depth,
                              "--" if slack is None else f"{slack.slack:.3f}",
                              ", ".join(f"{reason} {count}" for reason, count in steps.most_common(3))])

    # Size the planned trees
    planned_rows = []
    liberty = layout.liberty
    for tree in kept:
        names = [inst for inst, _ in tree["cells"]]
        if not names:
            continue
        points = [layout.centers[inst] if inst != "PIN" else (0.0, 0.0) for inst, _, _, _ in tree["sinks"]]
        leaves = len(gather(points, PLANNED_SPAN, PLANNED_SINKS))
        is_tie = "(tie" in tree["label"]
        upper, count = 0, leaves
        while not is_tie and count > PLANNED_SINKS:
            count = math.ceil(count / PLANNED_SINKS)
            upper += count
        if is_tie:
            area = (leaves - 1) * liberty.cell(PLANNED_TIE).area
        else:
            area = leaves * liberty.cell(PLANNED_LEAF).area + upper * liberty.cell(PLANNED_UPPER).area
        now = sum(layout.areas[inst] for inst in names)
        planned_rows.append([tree["label"], len(names), number(now), f"{leaves} ties" if is_tie else leaves + upper,
                             number(area), number(now - area)])
        figures.append((f"static.{tree['label']}.planned_saving_um2", f"{now - area:.1f}"))
    if planned_rows:
        planned_rows.append(["total", sum(row[1] for row in planned_rows),
                             number(sum(float(row[2].replace(",", "")) for row in planned_rows)), "",
                             number(sum(float(row[4].replace(",", "")) for row in planned_rows)),
                             number(sum(float(row[5].replace(",", "")) for row in planned_rows))])

    # Compare spare flops with the rest
    spare_rows = []
    for tree in kept:
        resets = [(inst, depth) for inst, pin, depth, _ in tree["sinks"] if pin == "RESET_B"]
        if not resets:
            continue
        spares = [depth for inst, depth in resets if inst.startswith("spare_")]
        others = [depth for inst, depth in resets if not inst.startswith("spare_")]
        spare_rows.append([tree["label"], len(others), max(others, default=0),
                           f"{statistics.mean(others):.1f}" if others else "--", len(spares), max(spares, default=0),
                           f"{statistics.mean(spares):.1f}" if spares else "--"])

    text = ("Reset and scan-enable trees\n===========================\n\n"
            + "A tree is every buffer and inverter behind one of the ports scan_en, test_mode, rst_dsp_n and presetn, "
              "or behind the net that reset pins come from (the synchronizers' test-mode multiplexers and ties). "
              "Depth is the count of buffers and inverters between the root net and a sink.\n\n"
            + table(tree_rows, ["root", "sinks", "sink pins", "buffers", "area um2", "wire um", "deepest",
                                "mean depth", "mW"], "Trees")
            + "\n" + table(depth_rows, ["root"] + [label for _, label in DEPTH_BINS], "Sinks by depth")
            + "\n" + table(reason_rows, ["root", "buffers by the step that made them"], "Buffers by reason")
            + "\n" + table(spare_rows, ["root", "reset pins", "deepest", "mean depth", "spare flops", "deepest",
                                        "mean depth"], "Reset pins of the spare flops against the others")
            + "\n" + table(planned_rows, ["root", "buffers now", "area now um2", "planned cells", "planned area um2",
                                           "saved um2"], "Trees as placement would build them")
            + f"\nA planned tree takes {PLANNED_LEAF.replace('sg13g2_', '')} leaves of up to {PLANNED_SINKS} sinks "
              f"within {PLANNED_SPAN:.0f} um and {PLANNED_UPPER.replace('sg13g2_', '')} buffers of the same fan-out "
              f"above them. A tree behind a tie cell takes one tie to each such group instead of buffers.\n"
            + "\n" + table(long_rows, ["root", "deepest sinks", "kind", "depth", "slow slack ns", "buffers by step"],
                           "Deepest sinks of each tree")
            + "\nSlack is that of the sink's own check at the slow corner (recovery for reset pins), none where "
              "case analysis holds the tree still.\n")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "static_trees.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "static_sinks.tsv"), "w") as handle:
        handle.write("root\tsink\tkind\tdepth\tpath\n")
        for tree in kept:
            for inst, pin, depth, path in tree["sinks"]:
                key = pin if inst == "PIN" else f"{inst}/{pin}"
                handle.write(f"{tree['label']}\t{key}\t{pin_kind(layout, inst, pin)}\t{depth}\t{' '.join(path)}\n")
    write_figures(os.path.join(args.out, "static_trees_figures.tsv"), figures)
    print(text)
    print(f"static trees: {args.out}/static_trees.rst and static_sinks.tsv written")
    print("STATIC TREES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
