# Hold cells by the endpoint they pad

import argparse
import os
import sys
from collections import Counter, defaultdict

from layout_model import Fault, Layout, Liberty, need, number, read_ends, read_pin_slacks, table, write_figures

# Hold margin of the flow's repair, ns
HOLD_MARGIN = 0.05
SKEW_BINS = [(0.0, "under 0"), (0.1, "0 to 0.1"), (0.2, "0.1 to 0.2"), (0.4, "0.2 to 0.4"),
             (float("inf"), "0.4 or more")]
BEFORE_BINS = [(0.0, "under 0"), (HOLD_MARGIN, f"0 to {HOLD_MARGIN}"), (0.1, f"{HOLD_MARGIN} to 0.1"),
               (0.2, "0.1 to 0.2"), (float("inf"), "0.2 or more")]
KINDS = ["functional D", "scan data SCD", "SRAM input", "reset/recovery", "output port", "logic", "spare flop"]


def binned(value, bins):
    if value is None:
        return "unknown"
    for bound, label in bins:
        if value < bound:
            return label
    return bins[-1][1]


def end_kind(layout, inst, pin):
    if inst == "PIN":
        return "output port"
    if inst.startswith("spare_"):
        return "spare flop"
    if layout.is_macro(inst):
        return "SRAM input"
    if layout.is_register(inst):
        return {"D": "functional D", "SCD": "scan data SCD", "RESET_B": "reset/recovery"}.get(pin, "logic")
    return "logic"


def mode_of(kind):
    return {"scan data SCD": "scan shift", "output port": "port"}.get(kind, "functional")


def read_reasons(path):
    found = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            record = dict(zip(header, line.rstrip("\n").split("\t")))
            found[record["cell"]] = record
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold cells by the endpoint they pad, with its skew and slack")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--timing", required=True, help="folder of the timing sessions")
    parser.add_argument("--reasons", required=True, help="repair_reasons.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("hold ends: reading the layout, the reasons and the fast-corner timing", flush=True)
        layout = Layout(args.layout, Liberty(args.liberty))
        reasons = read_reasons(args.reasons)
        holds = {name for name, record in reasons.items() if record["reason"] == "hold"}
        if not holds:
            raise Fault("the reasons table holds no hold cell")
        ends = read_ends(os.path.join(args.timing, "ends_min.tsv"))
        slacks = read_pin_slacks(os.path.join(args.timing, "pins_min.tsv"))

        # Index the worst hold path through each pin
        through = {}
        for end in ends.values():
            for pin, arrival in end.points:
                if pin not in through or end.slack < through[pin][0].slack:
                    through[pin] = (end, dict(end.points))

        def single(mapping, inst):
            values = list(mapping.values())
            if len(values) != 1:
                raise Fault(f"hold cell {inst} has {len(values)} pins where one was expected")
            return values[0]

        # Walk back from each padded pin
        padded = []
        for name in sorted(holds):
            out = single(layout.outputs(name), name)
            for inst, pin in layout.loads[out]:
                if inst != "PIN" and inst in holds:
                    continue
                chain = [name]
                while True:
                    source = single(layout.inputs(chain[0]), chain[0])
                    driver = layout.driver.get(source, (None, None))[0]
                    if driver in holds:
                        chain.insert(0, driver)
                    else:
                        break
                padded.append((inst, pin, chain))
        print(f"hold ends: {len(holds)} hold cells pad {len(padded)} pins", flush=True)

        rows = []
        for inst, pin, chain in padded:
            key = pin if inst == "PIN" else f"{inst}/{pin}"
            kind = end_kind(layout, inst, pin)
            first_input = f"{chain[0]}/{next(iter(layout.inputs(chain[0])))}"
            last_output = f"{chain[-1]}/{next(iter(layout.outputs(chain[-1])))}"
            found = through.get(last_output)
            slack = ends[key].slack if key in ends else slacks.get(key)
            delay = skew = start = None
            if found:
                end, arrivals = found
                if first_input in arrivals and last_output in arrivals:
                    delay = arrivals[last_output] - arrivals[first_input]
                if end.launch is not None and end.capture is not None:
                    skew = end.capture - end.launch
                start = end.start
                if slack is None:
                    slack = end.slack
            before = slack - delay if slack is not None and delay is not None else None
            stages = Counter(reasons[cell]["stage"] for cell in chain)
            area = sum(layout.areas[cell] for cell in chain)
            rows.append(dict(end=key, kind=kind, mode=mode_of(kind), chain=chain, cells=len(chain), area=area,
                             slack=slack, delay=delay, skew=skew, before=before, start=start or "",
                             stage=stages.most_common(1)[0][0]))
    except Fault as fault:
        print(f"hold ends: FAIL {fault}")
        return 1

    # Give each hold cell to one pin
    owner = {}
    for index, row in enumerate(rows):
        for cell in row["chain"]:
            current = owner.get(cell)
            value = row["before"] if row["before"] is not None else float("inf")
            if current is None or value < (rows[current]["before"] if rows[current]["before"] is not None
                                           else float("inf")):
                owner[cell] = index
    cells_of = defaultdict(list)
    for cell, index in owner.items():
        cells_of[index].append(cell)

    def summary(select, label_of, labels):
        grouped = defaultdict(lambda: Counter())
        for index, row in enumerate(rows):
            if not select(row):
                continue
            label = label_of(row)
            grouped[label]["pins"] += 1
            grouped[label]["cells"] += len(cells_of[index])
            grouped[label]["area"] += sum(layout.areas[cell] for cell in cells_of[index])
            grouped[label]["met"] += row["before"] is not None and row["before"] >= HOLD_MARGIN
        result = []
        for label in labels + sorted(set(grouped) - set(labels)):
            if label in grouped:
                entry = grouped[label]
                result.append([label, entry["pins"], entry["cells"], number(entry["area"]), entry["met"]])
        result.append(["total", sum(entry["pins"] for entry in grouped.values()),
                       sum(entry["cells"] for entry in grouped.values()),
                       number(sum(entry["area"] for entry in grouped.values())),
                       sum(entry["met"] for entry in grouped.values())])
        return result

    columns = ["pins", "hold cells", "area um2", f"met {HOLD_MARGIN} ns before"]
    kind_rows = summary(lambda row: True, lambda row: row["kind"], KINDS)
    mode_rows = summary(lambda row: True, lambda row: row["mode"], ["functional", "scan shift", "port"])
    stage_rows = summary(lambda row: True, lambda row: row["stage"], [])
    before_rows = summary(lambda row: True, lambda row: binned(row["before"], BEFORE_BINS),
                          [label for _, label in BEFORE_BINS])
    skew_rows = summary(lambda row: True, lambda row: binned(row["skew"], SKEW_BINS), [label for _, label in SKEW_BINS])
    chain_rows = [[length, count] for length, count in sorted(Counter(row["cells"] for row in rows).items())]
    met = [row for row in rows if row["before"] is not None and row["before"] >= HOLD_MARGIN]
    missed = [row for row in rows if row["before"] is not None and row["before"] < HOLD_MARGIN]
    unknown = [row for row in rows if row["before"] is None]

    # Weigh the padding beyond the margin
    excess = defaultdict(float)
    for index, row in enumerate(rows):
        if row["before"] is None or row["before"] >= HOLD_MARGIN or not row["delay"]:
            continue
        share = min(1.0, max(0.0, (row["slack"] - HOLD_MARGIN) / row["delay"]))
        for cell in cells_of[index]:
            excess[cell] = max(excess[cell], share)
    met_cells = [cell for index, row in enumerate(rows) if row["before"] is not None and row["before"] >= HOLD_MARGIN
                 for cell in cells_of[index]]
    spare_cells = len(met_cells)
    spare_area = sum(layout.areas[cell] for cell in met_cells)
    spare_power = sum(float(reasons[cell]["power_mw"]) for cell in met_cells)
    over_area = sum(layout.areas[cell] * share for cell, share in excess.items())
    over_cells = sum(excess.values())

    worst = sorted((row for row in rows if row["before"] is not None), key=lambda row: row["before"])[:12]
    worst_rows = [[row["end"], row["kind"], row["start"], f"{row['slack']:.3f}", f"{row['delay']:.3f}",
                   f"{row['before']:.3f}", "--" if row["skew"] is None else f"{row['skew']:.3f}", row["cells"]]
                  for row in worst]

    text = ("Hold cells by endpoint\n======================\n\n"
            + f"{len(owner)} hold cells pad {len(rows)} pins. The slack before padding is the hold slack now at "
              f"the fast corner less the delay of the chain, taken from the worst hold path through it. Skew is the "
              f"capture clock arrival less the launch clock arrival on that path. A hold cell counts once, with the "
              f"pin of least slack before padding.\n\n"
            + table(kind_rows, ["pin kind"] + columns, "Padded pins by kind")
            + "\n" + table(mode_rows, ["mode"] + columns, "Padded pins by mode")
            + "\n" + table(stage_rows, ["stage of most of the chain"] + columns, "Padded pins by stage")
            + "\n" + table(before_rows, ["slack before padding ns"] + columns, "Padded pins by slack before padding")
            + "\n" + table(skew_rows, ["clock skew ns"] + columns, "Padded pins by clock skew")
            + "\n" + table(chain_rows, ["cells in the chain", "pins"], "Chain lengths")
            + "\n" + table(worst_rows, ["pin", "kind", "launched by", "slack ns", "chain ns", "before ns", "skew ns",
                                        "cells"], "Pins of least slack before padding")
            + f"\n{len(met)} padded pins met the {HOLD_MARGIN} ns margin before their padding ({spare_cells} hold "
              f"cells, {spare_area:,.0f} um2, {spare_power:.3f} mW), {len(missed)} did not, and {len(unknown)} have "
              f"no timed path through their chain. On the pins that missed it, the padding beyond the margin is worth "
              f"{over_cells:,.0f} cells ({over_area:,.0f} um2), a chain's cells counted by the share of its delay "
              f"above the margin.\n")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hold_ends.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "hold_ends.tsv"), "w") as handle:
        handle.write("pin\tkind\tmode\tstage\tcells\tarea_um2\tslack_ns\tchain_ns\tbefore_ns\tskew_ns\tlaunched_by\t"
                     "chain\n")
        for row in rows:
            values = ["" if row[key] is None else f"{row[key]:.4f}" for key in ("slack", "delay", "before", "skew")]
            handle.write(f"{row['end']}\t{row['kind']}\t{row['mode']}\t{row['stage']}\t{row['cells']}\t"
                         f"{row['area']:.3f}\t" + "\t".join(values) + f"\t{row['start']}\t{' '.join(row['chain'])}\n")
    write_figures(os.path.join(args.out, "hold_ends_figures.tsv"), [
        ("hold.cells", len(owner)), ("hold.pins", len(rows)), ("hold.pins_met_margin_before", len(met)),
        ("hold.cells_on_pins_met_before", spare_cells), ("hold.area_on_pins_met_before_um2", f"{spare_area:.1f}"),
        ("hold.power_on_pins_met_before_mw", f"{spare_power:.4f}"),
        ("hold.pins_missed_margin_before", len(missed)), ("hold.excess_cells_on_missed", f"{over_cells:.1f}"),
        ("hold.excess_area_on_missed_um2", f"{over_area:.1f}")])
    print(text)
    print(f"hold ends: {args.out}/hold_ends.rst and hold_ends.tsv written")
    print("HOLD ENDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
