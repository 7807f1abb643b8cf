#!/usr/bin/env python3
"""Plain SDC of one mode and corner"""

import argparse
import re
import sys

# Commands that a plain SDC may hold, as statements or inside brackets
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_units", "current_design",
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "all_clocks", "all_inputs", "all_outputs",
    "all_registers",
}


def statements(text):
    """Each statement of an SDC with its first line number, continuation lines joined"""
    joined = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append((start, pending + line))
        pending = ""
    if pending:
        joined.append((start, pending))
    return joined


def command_words(line):
    """First word of a statement and of every bracketed command in it, with variables and expansions"""
    words = [line.split()[0]]
    depth = 0
    for at, char in enumerate(line):
        if char == "{" and line[at - 1:at] != "\\":
            depth += 1
        elif char == "}" and depth:
            depth -= 1
        elif depth == 0 and char == "[":
            words.append(re.match(r"\s*([^\s\]]*)", line[at + 1:]).group(1))
        elif depth == 0 and char == "$":
            words.append("$" + re.match(r"[\w:]*", line[at + 1:]).group(0))
    if "{*}" in line:
        words.append("{*}")
    return words


def foreign_calls(text):
    """Commands of an SDC that are not SDC commands, such as a source or a procedure of the session"""
    found = []
    for number, line in statements(text):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found += [(number, word) for word in command_words(line) if word not in SDC_COMMANDS]
    return found


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"plain sdc: cannot read the arrival line: {line.rstrip()}")
        arrivals[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--arrivals", required=True, help="clock, reference register, early and late arrival")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, help="name of the database the arrivals come from")
    parser.add_argument("--no-drivers", action="store_true", help="leave out set_driving_cell, as for a timing model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    text = open(args.sdc).read()

    # Drop the search for the sign-off helper, down to its source line
    text, count = re.subn(r"\n# Find the sign-off procedures[^\n]*\n.*?\nsource [^\n]*\n", "\n", text, flags=re.S)
    if count != 1:
        sys.exit(f"plain sdc: {args.sdc} has no block that sources the port-budget procedures")

    # Propagate the clocks, as on a routed layout
    text, count = re.subn(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*"
                          r"(set_propagated_clock \[all_clocks\])\n\}", r"\1", text)
    if count != 1:
        sys.exit(f"plain sdc: {args.sdc} has no conditional set_propagated_clock")

    variables = {}
    references = {}
    lines = []
    explained = set()
    for number, line in statements(text):
        found = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if found:
            if found.group(2) not in arrivals:
                sys.exit(f"plain sdc: no arrival of {found.group(2)} in {args.arrivals}")
            references[found.group(1)] = found.group(2)
            continue
        found = re.fullmatch(r"set (\w+) (\[get_ports .*\])", line)
        if found:
            variables[found.group(1)] = found.group(2)
            continue
        if args.no_drivers and line.startswith("set_driving_cell"):
            continue

        # Add the clock arrival to input budgets, and take it from output budgets
        found = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)", line)
        if found:
            command, name, side, value, rest = found.groups()
            clock = references.get(name)
            if clock is None:
                sys.exit(f"plain sdc: line {number} uses ${name}, which is no clock reference")
            register, early, late = arrivals[clock]
            arrival = late if side == "max" else early
            value = float(value) + (arrival if command == "set_input_delay" else -arrival)
            if clock not in explained:
                lines.append(f"# Budgets on {clock} hold its mean register arrival at {args.corner}, "
                             f"{early:.6f} ns early and {late:.6f} ns late ({register})")
                explained.add(clock)
            line = f"{command} -clock {clock} -{side} {value:.6f} {rest}"

        for name, value in variables.items():
            line = line.replace(f"${name}", value)
        lines.append(line)

    body = "\n".join(lines).strip("\n") + "\n"
    left = foreign_calls(body)
    if left:
        sys.exit("plain sdc: the result still calls " + ", ".join(f"{word} (line {number})" for number, word in left))

    head = [f"# Pauridia-SPC {args.mode} mode at {args.corner}, plain SDC of the {args.layout} layout",
            f"# Generated by scripts/plain_sdc.py from {args.sdc}, with every port budget resolved to the",
            f"# {args.layout} layout's mean clock arrival at this corner"
            + (", and without port drivers for the timing model" if args.no_drivers else ""), ""]
    body = re.sub(r"^# Pauridia-SPC [^\n]*\n\n?", "", body)
    with open(args.out, "w") as handle:
        handle.write("\n".join(head) + body)
    print(f"plain sdc: {args.out} written, {len(references)} clock references resolved")


if __name__ == "__main__":
    main()
