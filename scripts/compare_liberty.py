#!/usr/bin/env python3
"""Liberty comparison by cell, pin and arc"""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CAPACITANCE_SIMPLE = {"capacitance", "rise_capacitance", "fall_capacitance"}
CAPACITANCE_RANGE = {"rise_capacitance_range", "fall_capacitance_range"}
PIN_GROUPS = {"pin", "bus", "bundle"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when")
POWER_KEYS = ("related_pin", "when", "related_pg_pin")
QUIET_LIBRARY = {"date", "revision", "comment"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word == "\n" or word == "\\\n":
            line += 1
            continue
        if word.startswith("/*") or word.startswith("//"):
            line += word.count("\n")
            continue
        yield word, line


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}") from error
    words = list(tokens(text))
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position][0] != word:
            found = words[position] if position < len(words) else ("end of file", words[-1][1] if words else 0)
            raise LibertyError(f"{path}:{found[1]}: expected '{word}', found '{found[0]}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position][0] != ")":
            word = words[position][0]
            if word != ",":
                values.append(word.strip('"'))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(words):
                raise LibertyError(f"{path}: group {group.kind} from line {group.line} is not closed")
            word, line = words[position]
            if word == "}":
                position += 1
                return
            if word == ";":
                position += 1
                continue
            position += 1
            if position >= len(words):
                raise LibertyError(f"{path}:{line}: statement '{word}' is cut off")
            following = words[position][0]
            if following == ":":
                position += 1
                parts = []
                while position < len(words) and words[position][0] not in (";", "}") and words[position][1] == line:
                    parts.append(words[position][0])
                    position += 1
                if not parts:
                    raise LibertyError(f"{path}:{line}: attribute {word} has no value")
                group.simple[word] = " ".join(parts).strip('"')
            elif following == "(":
                values = arguments()
                if position < len(words) and words[position][0] == "{":
                    position += 1
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(word, []).append(values)
            else:
                raise LibertyError(f"{path}:{line}: cannot read '{word} {following}'")

    if not words or words[0][0] != "library":
        raise LibertyError(f"{path}: no library group")
    position = 1
    top = Group("library", arguments(), words[0][1])
    expect("{")
    body(top)
    cells = [group for group in top.groups if group.kind == "cell"]
    if not cells:
        raise LibertyError(f"{path}: the library holds no cell")
    return top


def read_masters(path):
    """Instance count of each master in a DEF or a flat Verilog netlist"""
    masters = Counter()
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}") from error
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise LibertyError(f"{path}: no COMPONENTS section")
        masters.update(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    else:
        masters.update(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))
    if not masters:
        raise LibertyError(f"{path}: no instance found")
    return masters


def numbers(rows):
    values = []
    for row in rows:
        for item in row.replace("\\", " ").split(","):
            item = item.strip()
            if item:
                values.append(float(item))
    return values


def as_number(text):
    try:
        return float(text.strip('"'))
    except ValueError:
        return None


def group_key(group, seen):
    if group.args and group.args[0] and group.kind not in {"timing", "internal_power", "leakage_power"}:
        base = f"{group.kind}({','.join(group.args)})"
    else:
        keys = ARC_KEYS if group.kind == "timing" else POWER_KEYS
        # Spaces and the two Boolean spellings are folded, because revisions write the same condition either way
        labels = []
        for key in keys:
            if key in group.simple:
                value = re.sub(r"\s+", "", group.simple[key]).replace("&&", "&")
                labels.append(f"{key}={value}")
        base = f"{group.kind}[{' '.join(labels)}]" if labels else group.kind
    seen[base] += 1
    return base if seen[base] == 1 else f"{base}#{seen[base]}"


def flatten(group, prefix, out):
    seen = Counter()
    for child in group.groups:
        path = prefix + (group_key(child, seen),)
        out[path] = child
        flatten(child, path, out)
    return out


def table_difference(new, old):
    """Largest absolute and relative difference of two tables, or None where their axes differ"""
    for axis in ("index_1", "index_2", "index_3"):
        if numbers(new.complex.get(axis, [[]])[0]) != numbers(old.complex.get(axis, [[]])[0]):
            return None
    new_values = numbers(new.complex.get("values", [[]])[0])
    old_values = numbers(old.complex.get("values", [[]])[0])
    if len(new_values) != len(old_values):
        return None
    largest = max((abs(value) for value in old_values), default=0.0)
    absolute = relative = 0.0
    for value, reference in zip(new_values, old_values):
        absolute = max(absolute, abs(value - reference))
        # Entries near zero, common in constraint tables, would give meaningless ratios
        if abs(reference) >= 0.01 * largest and reference != 0.0:
            relative = max(relative, abs(value - reference) / abs(reference))
    return absolute, relative


def cell_of(path):
    return path[0][5:-1] if path and path[0].startswith("cell(") else ""


def pin_of(path):
    names = [part for part in path if part.split("(")[0] in PIN_GROUPS]
    return names[-1] if names else ""


def pin_capacitance(group):
    """Each edge's value, and the bottom and top of its range, which a timer takes for min and max analysis"""
    edges = {}
    base = as_number(group.simple.get("capacitance", "")) if "capacitance" in group.simple else None
    for edge in ("rise", "fall"):
        value = as_number(group.simple.get(f"{edge}_capacitance", "")) if f"{edge}_capacitance" in group.simple else base
        low = high = value
        ranges = group.complex.get(f"{edge}_capacitance_range")
        if ranges:
            low, high = (float(item) for item in ranges[0][:2])
        edges[edge] = (value, low, high)
    return edges


def compare(new_path, old_path):
    new_top = parse(new_path)
    old_top = parse(old_path)
    result = {
        "new": new_path,
        "old": old_path,
        "new_revision": new_top.simple.get("revision", ""),
        "old_revision": old_top.simple.get("revision", ""),
        "library": [],
        "only_new": [],
        "only_old": [],
        "cells": 0,
        "pins": 0,
        "arcs": 0,
        "tables": Counter(),
        "tables_differ": [],
        "axes_differ": [],
        "power_tables": 0,
        "power_differ": 0,
        "power_largest": 0.0,
        "capacitance": [],
        "input_pins": [],
        "attributes": defaultdict(list),
    }

    # Library attributes
    for name in sorted(set(new_top.simple) | set(old_top.simple)):
        if name in QUIET_LIBRARY:
            continue
        if new_top.simple.get(name) != old_top.simple.get(name):
            result["library"].append((name, new_top.simple.get(name), old_top.simple.get(name)))
    for name in sorted(set(new_top.complex) | set(old_top.complex)):
        if new_top.complex.get(name) != old_top.complex.get(name):
            result["library"].append((name, new_top.complex.get(name), old_top.complex.get(name)))

    new_groups = flatten(new_top, (), {})
    old_groups = flatten(old_top, (), {})
    result["cells"] = sum(1 for path in new_groups if len(path) == 1 and path[0].startswith("cell("))
    for path in sorted(set(new_groups) - set(old_groups)):
        if path[:-1] in new_groups and path[:-1] not in old_groups:
            continue
        result["only_new"].append("/".join(path))
    for path in sorted(set(old_groups) - set(new_groups)):
        if path[:-1] in old_groups and path[:-1] not in new_groups:
            continue
        result["only_old"].append("/".join(path))

    for path in sorted(set(new_groups) & set(old_groups)):
        new = new_groups[path]
        old = old_groups[path]
        kind = new.kind
        inside = {part.split("[")[0].split("(")[0] for part in path[:-1]}

        # Timing tables
        if "values" in new.complex and "timing" in inside:
            result["tables"][kind] += 1
            difference = table_difference(new, old)
            if difference is None:
                result["axes_differ"].append("/".join(path))
            elif difference[0] > 0.0:
                result["tables_differ"].append(("/".join(path), kind, difference[0], difference[1]))
            continue

        # Power tables
        if "values" in new.complex and ("internal_power" in inside or kind == "leakage_power"):
            result["power_tables"] += 1
            difference = table_difference(new, old)
            if difference is None or difference[0] > 0.0:
                result["power_differ"] += 1
                if difference:
                    result["power_largest"] = max(result["power_largest"], difference[1])
            continue

        if kind == "timing":
            result["arcs"] += 1
        if kind in PIN_GROUPS and not any(part.startswith("test_cell") for part in path):
            result["pins"] += 1
            new_edges = pin_capacitance(new)
            old_edges = pin_capacitance(old)
            known = all(new_edges[edge][2] and old_edges[edge][2] for edge in ("rise", "fall"))
            if new.simple.get("direction", "").strip('"') == "input" and known:
                result["input_pins"].append((cell_of(path), pin_of(path), tuple(
                    new_edges[edge][2] / old_edges[edge][2] for edge in ("rise", "fall"))))
            if new_edges != old_edges and known:
                entry = {"cell": cell_of(path), "pin": pin_of(path), "edges": {}}
                for edge in ("rise", "fall"):
                    value, low, high = new_edges[edge]
                    reference = old_edges[edge][2]
                    entry["edges"][edge] = {
                        "new": [value, low, high],
                        "old": list(old_edges[edge]),
                        "top_ratio": high / reference if reference else None,
                        "bottom_ratio": low / old_edges[edge][1] if old_edges[edge][1] else None,
                    }
                result["capacitance"].append(entry)

        # Remaining attributes, capacitance aside
        for name in sorted(set(new.simple) | set(old.simple)):
            if kind in PIN_GROUPS and name in CAPACITANCE_SIMPLE:
                continue
            first, second = new.simple.get(name), old.simple.get(name)
            if first == second:
                continue
            if first is not None and second is not None and as_number(first) is not None \
                    and as_number(first) == as_number(second):
                continue
            result["attributes"][f"{kind}.{name}"].append(("/".join(path), first, second))
        for name in sorted(set(new.complex) | set(old.complex)):
            if kind in PIN_GROUPS and name in CAPACITANCE_RANGE:
                continue
            if name in {"values", "index_1", "index_2", "index_3"}:
                continue
            if new.complex.get(name) != old.complex.get(name):
                result["attributes"][f"{kind}.{name}"].append(
                    ("/".join(path), str(new.complex.get(name)), str(old.complex.get(name))))
    return result


def weighted_ratio(result, masters):
    """Mean top-of-range ratio over the input pins of the layout's instances, both edges alike"""
    total = weight = 0.0
    for cell, _, ratios in result["input_pins"]:
        count = masters.get(cell, 0)
        total += count * sum(ratios) / len(ratios)
        weight += count
    return total / weight if weight else 1.0


def summary(result, masters=None):
    if masters is not None:
        used = dict(result)
        used["capacitance"] = [entry for entry in result["capacitance"] if masters.get(entry["cell"])]
        used["tables_differ"] = [item for item in result["tables_differ"] if masters.get(cell_of(item[0].split("/")))]
        figures = summary(used)
        return {name: figures[name] for name in (
            "pins_capacitance_differ", "cells_capacitance_differ", "largest_top_ratio", "largest_top_pin", "median_top_ratio",
            "smallest_bottom_ratio", "delay_tables_differ", "transition_tables_differ", "constraint_tables_differ",
            "largest_table_change_pct", "largest_table_change_ns", "edges_over", "delay_largest_pct",
            "transition_largest_pct", "constraint_largest_ps")} | {"weighted_top_ratio": weighted_ratio(result, masters)}
    ratios = [edge["top_ratio"] for entry in result["capacitance"] for edge in entry["edges"].values()
              if edge["top_ratio"] is not None]
    bottoms = [edge["bottom_ratio"] for entry in result["capacitance"] for edge in entry["edges"].values()
               if edge["bottom_ratio"] is not None]
    worst = max(result["capacitance"], key=lambda entry: max(
        edge["top_ratio"] or 0.0 for edge in entry["edges"].values()), default=None)
    delay = [item for item in result["tables_differ"] if item[1] in {"cell_rise", "cell_fall"}]
    transition = [item for item in result["tables_differ"] if item[1] in {"rise_transition", "fall_transition"}]
    constraint = [item for item in result["tables_differ"] if item[1] not in {
        "cell_rise", "cell_fall", "rise_transition", "fall_transition"}]
    ranged = [entry for entry in result["capacitance"]
              if any(edge["new"][1] != edge["new"][2] for edge in entry["edges"].values())]
    return {
        "new_revision": result["new_revision"],
        "old_revision": result["old_revision"],
        "cells": result["cells"],
        "pins": result["pins"],
        "arcs": result["arcs"],
        "tables": sum(result["tables"].values()),
        "delay_tables": result["tables"]["cell_rise"] + result["tables"]["cell_fall"],
        "transition_tables": result["tables"]["rise_transition"] + result["tables"]["fall_transition"],
        "constraint_tables": sum(count for kind, count in result["tables"].items() if kind not in {
            "cell_rise", "cell_fall", "rise_transition", "fall_transition"}),
        "delay_tables_differ": len(delay),
        "transition_tables_differ": len(transition),
        "constraint_tables_differ": len(constraint),
        "table_axes_differ": len(result["axes_differ"]),
        "largest_table_change_pct": 100.0 * max((item[3] for item in result["tables_differ"]), default=0.0),
        "largest_table_change_ns": max((item[2] for item in result["tables_differ"]), default=0.0),
        "delay_largest_pct": 100.0 * max((item[3] for item in delay), default=0.0),
        "transition_largest_pct": 100.0 * max((item[3] for item in transition), default=0.0),
        "constraint_largest_ps": 1000.0 * max((item[2] for item in constraint), default=0.0),
        "input_pins": len(result["input_pins"]),
        "pins_capacitance_differ": len(result["capacitance"]),
        "edges_over": {f"{limit:.2f}": sum(1 for ratio in ratios if ratio > limit) for limit in (1.0, 1.05, 1.10, 1.13, 1.20)},
        "pins_with_range": len(ranged),
        "cells_capacitance_differ": len({entry["cell"] for entry in result["capacitance"]}),
        "largest_top_ratio": max(ratios, default=1.0),
        "median_top_ratio": statistics.median(ratios) if ratios else 1.0,
        "smallest_bottom_ratio": min(bottoms, default=1.0),
        "largest_top_pin": f"{worst['cell']}/{worst['pin']}" if worst else "",
        "power_tables_differ": result["power_differ"],
        "power_largest_pct": 100.0 * result["power_largest"],
        "groups_only_new": len(result["only_new"]),
        "groups_only_old": len(result["only_old"]),
        "attributes_differ": {name: len(items) for name, items in sorted(result["attributes"].items())},
    }


def write_report(result, handle, limit, masters=None):
    figures = summary(result)
    print(f"new: {result['new']} (revision {result['new_revision']})", file=handle)
    print(f"old: {result['old']} (revision {result['old_revision']})", file=handle)
    print(f"cells {figures['cells']}, pins {figures['pins']}, timing arcs {figures['arcs']}, "
          f"timing tables {figures['tables']}", file=handle)
    print(file=handle)

    print("Library attributes that differ", file=handle)
    for name, new, old in result["library"] or [("none", "", "")]:
        print(f"  {name}: {new} (old {old})" if name != "none" else "  none", file=handle)
    print(file=handle)

    print(f"Groups in one file only: {len(result['only_new'])} new, {len(result['only_old'])} old", file=handle)
    for path in result["only_new"][:limit]:
        print(f"  new only: {path}", file=handle)
    for path in result["only_old"][:limit]:
        print(f"  old only: {path}", file=handle)
    print(file=handle)

    print(f"Timing tables that differ: {len(result['tables_differ'])} of {figures['tables']}, "
          f"{len(result['axes_differ'])} with other axes", file=handle)
    for kind, count in sorted(result["tables"].items()):
        changed = [item for item in result["tables_differ"] if item[1] == kind]
        absolute = max((item[2] for item in changed), default=0.0)
        relative = max((item[3] for item in changed), default=0.0)
        print(f"  {kind}: {len(changed)} of {count}, largest {absolute:.6g} ns, {100.0 * relative:.3f}%", file=handle)
    for path, kind, absolute, relative in sorted(result["tables_differ"], key=lambda item: -item[3])[:limit]:
        print(f"  {path}: largest {absolute:.6g} ns, {100.0 * relative:.3f}%", file=handle)
    for path in result["axes_differ"][:limit]:
        print(f"  {path}: axes differ", file=handle)
    print(file=handle)

    print(f"Pin capacitance that differs: {figures['pins_capacitance_differ']} pins of "
          f"{figures['cells_capacitance_differ']} cells, {figures['pins_with_range']} of them with a range in the new file",
          file=handle)
    print(f"  largest top of range over the old value: {figures['largest_top_ratio']:.4f} ({figures['largest_top_pin']})",
          file=handle)
    print(f"  median top of range over the old value: {figures['median_top_ratio']:.4f}", file=handle)
    print(f"  smallest bottom of range over the old value: {figures['smallest_bottom_ratio']:.4f}", file=handle)
    ordered = sorted(result["capacitance"], key=lambda entry: -max(
        edge["top_ratio"] or 0.0 for edge in entry["edges"].values()))
    print("  edges whose top of range lies over the old value by a factor of: " + ", ".join(
        f"{limit} {count}" for limit, count in figures["edges_over"].items()), file=handle)
    if masters is not None:
        used = summary(result, masters)
        print(f"  in the layout's cells: {used['pins_capacitance_differ']} pins of {used['cells_capacitance_differ']} "
              f"cells, largest top {used['largest_top_ratio']:.4f} ({used['largest_top_pin']}), edges over: " + ", ".join(
                  f"{limit} {count}" for limit, count in used["edges_over"].items()), file=handle)
        print(f"  mean top of range over the old value, input pins of the layout's instances: "
              f"{used['weighted_top_ratio']:.4f}", file=handle)
        ordered = [entry for entry in ordered if masters.get(entry["cell"])] + \
            [entry for entry in ordered if not masters.get(entry["cell"])]
    print("  cell/pin  instances  rise: value [low, high] old, top ratio  fall: value [low, high] old, top ratio",
          file=handle)
    for entry in ordered[:limit]:
        parts = []
        for edge in ("rise", "fall"):
            item = entry["edges"][edge]
            value, low, high = item["new"]
            parts.append(f"{edge} {value:.6g} [{low:.6g}, {high:.6g}] old {item['old'][2]:.6g}, "
                         f"{item['top_ratio']:.4f}" if item["top_ratio"] else f"{edge} -")
        count = masters.get(entry["cell"], 0) if masters is not None else "-"
        print(f"  {entry['cell']}/{entry['pin']}  {count}  " + "  ".join(parts), file=handle)
    if len(ordered) > limit:
        print(f"  ... {len(ordered) - limit} more", file=handle)
    print(file=handle)

    print(f"Power tables that differ: {result['power_differ']} of {result['power_tables']}, "
          f"largest {figures['power_largest_pct']:.3f}%", file=handle)
    print(file=handle)

    print("Other attributes that differ", file=handle)
    if not result["attributes"]:
        print("  none", file=handle)
    for name, items in sorted(result["attributes"].items()):
        print(f"  {name}: {len(items)}", file=handle)
        for path, new, old in items[:3]:
            print(f"    {path}: {new} (old {old})", file=handle)


def write_table(paths):
    """One row a comparison, from the JSON summaries"""
    rows = []
    for path in paths:
        try:
            with open(path) as handle:
                figures = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise LibertyError(f"{path}: {error}") from error
        used = figures.get("layout_cells", figures)
        name = re.sub(r"\.json$", "", path.rsplit("/", 1)[-1])
        rows.append([
            name,
            f"{figures['delay_tables_differ']} of {figures['delay_tables']}",
            f"{figures['delay_largest_pct']:.2f}%",
            f"{figures['transition_tables_differ']} of {figures['transition_tables']}",
            f"{figures['transition_largest_pct']:.2f}%",
            f"{figures['constraint_tables_differ']} of {figures['constraint_tables']}",
            f"{figures['constraint_largest_ps']:.1f} ps",
            f"{figures['pins_capacitance_differ']} of {figures['input_pins']} ({figures['cells_capacitance_differ']})",
            f"{100.0 * (figures['largest_top_ratio'] - 1.0):+.1f}%",
            f"{used['pins_capacitance_differ']} ({used['cells_capacitance_differ']})",
            f"{100.0 * (used.get('weighted_top_ratio', 1.0) - 1.0):+.1f}%",
        ])
    header = ["Comparison", "Delay tables differing", "Largest", "Slew tables", "Largest", "Check tables", "Largest",
              "Input pins (cells) with a range", "Largest top", "In the layout", "Mean top in the layout"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", nargs="?", help="Liberty file taken as the new revision")
    parser.add_argument("old", nargs="?", help="Liberty file taken as the reference")
    parser.add_argument("--table", nargs="+", help="print a table of these JSON summaries instead")
    parser.add_argument("--report", help="full report, else standard output")
    parser.add_argument("--json", help="summary figures as JSON")
    parser.add_argument("--limit", type=int, default=40, help="items listed in each section")
    parser.add_argument("--netlist", help="DEF or Verilog netlist whose cells are counted apart")
    args = parser.parse_args()

    if args.table:
        try:
            print(write_table(args.table))
        except (LibertyError, KeyError) as error:
            print(f"liberty: FAIL cannot tabulate: {error}", file=sys.stderr)
            return 1
        return 0
    if not args.new or not args.old:
        parser.error("two Liberty files are needed")

    print(f"liberty: comparing {args.new} with {args.old}", file=sys.stderr)
    try:
        masters = read_masters(args.netlist) if args.netlist else None
        result = compare(args.new, args.old)
    except LibertyError as error:
        print(f"liberty: FAIL {error}", file=sys.stderr)
        return 1
    except ValueError as error:
        print(f"liberty: FAIL a table holds something other than numbers ({error})", file=sys.stderr)
        return 1

    if args.report:
        with open(args.report, "w") as handle:
            write_report(result, handle, args.limit, masters)
    else:
        write_report(result, sys.stdout, args.limit, masters)
    figures = summary(result)
    if masters is not None:
        figures["layout_cells"] = summary(result, masters)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    print(f"liberty: {figures['cells']} cells, {figures['arcs']} arcs, "
          f"{figures['delay_tables_differ'] + figures['transition_tables_differ'] + figures['constraint_tables_differ']} "
          f"timing tables differ, {figures['pins_capacitance_differ']} pins differ in capacitance "
          f"(top of range up to {100.0 * (figures['largest_top_ratio'] - 1.0):+.2f}%)", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
