#!/usr/bin/env python3
"""RLS reservation table from the stage decode"""

import argparse
import re
import sys
from collections import defaultdict

STAGES = ["deliver", "issue", "recip", "gain", "update", "weight", "write"]
STAGE_NAMES = {"recip": "reciprocal"}

# Resources claimed at each stage, the reciprocal units apart
CLAIMS = {
    "deliver": ["c read"],
    "issue": ["multipliers 0 and 1", "multiplier 2", "p read", "w read"],
    "gain": ["multiplier 2", "p read"],
    "update": ["multipliers 0 and 1", "p write"],
    "weight": ["multipliers 0 and 1", "w read", "w write"],
    "write": ["c read", "c write"],
}
RECIPROCAL = "reciprocal"
COLUMNS = [("Multipliers 0, 1", "multipliers 0 and 1"), ("Multiplier 2", "multiplier 2"), ("Reciprocal", RECIPROCAL),
           ("p read", "p read"), ("w read", "w read"), ("c read", "c read"), ("p write", "p write"),
           ("w write", "w write"), ("c write", "c write")]

HEADER = re.compile(r"lanes=(\d+) spurs=(\d+) block=(\d+)")
LINE = re.compile(r"cycle=(\d+)" + "".join(rf" {name}=([01]):(\d+)" for name in STAGES) + r" load=([01]),([01]) read=([01])")


class Fault(Exception):
    pass


def read_dump(path):
    """Header numbers and the decode of each block cycle"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise Fault(f"{path} is empty")
    match = HEADER.fullmatch(lines[0])
    if not match:
        raise Fault(f"{path}:1: cannot read: {lines[0]}")
    lanes, spurs, block = (int(value) for value in match.groups())

    decode = {}
    for number, line in enumerate(lines[1:], 2):
        match = LINE.fullmatch(line)
        if not match:
            raise Fault(f"{path}:{number}: cannot read: {line}")
        values = [int(value) for value in match.groups()]
        cycle = values[0]
        stages = {name: (values[1 + 2 * index], values[2 + 2 * index]) for index, name in enumerate(STAGES)}
        entry = {
            "stages": {name: spur for name, (hit, spur) in stages.items() if hit},
            "load": [unit for unit in (0, 1) if values[15 + unit]],
            "read": values[17],
        }
        if cycle >= block or any(spur >= spurs for spur in entry["stages"].values()):
            raise Fault(f"{path}:{number}: cycle or spur out of range: {line}")
        if cycle in decode and decode[cycle] != entry:
            raise Fault(f"{path}:{number}: block cycle {cycle} decodes otherwise than before")
        decode[cycle] = entry
    missing = [cycle for cycle in range(block) if cycle not in decode]
    if missing:
        raise Fault(f"{path}: {len(lines) - 1} cycles dumped, block cycles {missing[0]} to {missing[-1]} "
                    f"({len(missing)} in all) missing from a block of {block}")
    return lanes, spurs, block, decode


def stage_faults(spurs, block, decode):
    """A stage that names fewer spurs than it holds has two spurs in one of its cycles"""
    faults = []
    for name in STAGES:
        seen = defaultdict(list)
        for cycle in range(block):
            if name in decode[cycle]["stages"]:
                seen[decode[cycle]["stages"][name]].append(cycle)
        never = [spur for spur in range(spurs) if spur not in seen]
        twice = [spur for spur, cycles in seen.items() if len(cycles) > 1]
        if never:
            faults.append(f"the {STAGE_NAMES.get(name, name)} stage claimed twice: spurs {', '.join(map(str, never))} "
                          f"never reach it, because another spur holds the same cycle and the decode names only one")
        if twice:
            faults.append(f"the {STAGE_NAMES.get(name, name)} stage takes spurs {', '.join(map(str, sorted(twice)))} more than once a block")
    return faults


def claims_of(block, decode):
    """Claims of each cycle by resource, as (stage, spur) pairs"""
    claims = {}
    for cycle in range(block):
        entry = decode[cycle]
        held = defaultdict(list)
        for name, spur in entry["stages"].items():
            for resource in CLAIMS.get(name, []):
                held[resource].append((name, spur))
        claims[cycle] = held
    return claims


def follow_reciprocal(block, decode, claims, latency):
    """Loads and reads of the two units over two laps of the block, and the faults of the second lap"""
    faults, holds = [], []
    holder = {0: None, 1: None}
    for lap in (0, 1):
        for cycle in range(block):
            entry = decode[cycle]
            entries = []

            # Read the quotient before a load of the same cycle replaces it
            if "gain" in entry["stages"]:
                spur, unit = entry["stages"]["gain"], entry["read"]
                if lap and (holder[unit] is None or holder[unit][0] != spur):
                    held = "nothing" if holder[unit] is None else f"spur {holder[unit][0]}"
                    faults.append(f"reciprocal unit {unit} claimed twice: the gain of spur {spur} reads it at cycle "
                                  f"{cycle} while it holds {held}")
                if lap and holder[unit] is not None:
                    hold = (cycle - holder[unit][1]) % block
                    holds.append(hold)
                    if hold < latency:
                        faults.append(f"reciprocal unit {unit} read by the gain of spur {spur} at cycle {cycle}, "
                                      f"{hold} cycles after its load, before its {latency}-cycle division ends")
                holder[unit] = None
                entries.append(("read", spur, unit))

            # Load the unit that the engine selects
            if "recip" in entry["stages"]:
                spur = entry["stages"]["recip"]
                if len(entry["load"]) != 1:
                    faults.append(f"reciprocal unit claimed twice: spur {spur} loads {len(entry['load'])} units "
                                  f"at cycle {cycle}")
                for unit in entry["load"]:
                    if lap and holder[unit] is not None:
                        faults.append(f"reciprocal unit {unit} claimed twice: spur {spur} loads it at cycle {cycle} "
                                      f"while it holds spur {holder[unit][0]}, loaded at cycle {holder[unit][1]}")
                    holder[unit] = (spur, cycle)
                    entries.append(("load", spur, unit))
            elif entry["load"]:
                faults.append(f"reciprocal unit {entry['load'][0]} loads at cycle {cycle} with no spur at the stage")
            if lap:
                claims[cycle][RECIPROCAL] = entries
    return sorted(set(faults)), holds


def resource_faults(block, claims):
    faults = []
    for cycle in range(block):
        for resource, held in claims[cycle].items():
            if resource != RECIPROCAL and len(held) > 1:
                names = " and ".join(f"{stage} {spur}" for stage, spur in held)
                faults.append(f"{resource} claimed twice at cycle {cycle}: {names}")
    return faults


def text_of(resource, held):
    if resource == RECIPROCAL:
        return " and ".join(f"{what} {spur}, unit {unit}" for what, spur, unit in held)
    return " and ".join(f"{stage} {spur}" for stage, spur in held)


def shifted(claims, spurs, advance, swap):
    """Claims with every spur advanced and, if asked, the units exchanged"""
    result = {}
    for resource, held in claims.items():
        if resource == RECIPROCAL:
            result[resource] = [(what, (spur + advance) % spurs, unit ^ swap) for what, spur, unit in held]
        else:
            result[resource] = [(stage, (spur + advance) % spurs) for stage, spur in held]
    return result


def repeat_period(spurs, block, claims):
    """Shortest period of the claims, with the spur advance and unit exchange that it takes"""
    def same(left, right):
        keys = set(left) | set(right)
        return all(sorted(left.get(key, [])) == sorted(right.get(key, [])) for key in keys)

    for period in range(1, block):
        if block % period or (spurs * period) % block:
            continue
        advance = spurs * period // block
        for swap in (0, 1):
            if all(same(claims[(cycle + period) % block], shifted(claims[cycle], spurs, advance, swap))
                   for cycle in range(block)):
                return period, advance, swap
    return block, 0, 0


def render(cycles, claims, rst):
    header = ["Cycle"] + [title for title, _ in COLUMNS]
    rows = [[str(cycle)] + [text_of(resource, claims[cycle].get(resource, [])) for _, resource in COLUMNS]
            for cycle in cycles]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    if rst:
        return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])
    return "\n".join([line(header), rule] + [line(row) for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="decode dump of the harness")
    parser.add_argument("--first", type=int, default=32, help="first block cycle of the printed table")
    parser.add_argument("--table", required=True, help="reStructuredText table of one period")
    parser.add_argument("--block", required=True, help="text table of the whole block")
    parser.add_argument("--latency", type=int, default=9, help="cycles from a divider's load to its quotient")
    args = parser.parse_args()

    try:
        lanes, spurs, block, decode = read_dump(args.dump)
    except Fault as error:
        print(f"rls table: FAIL {error}")
        return 1
    print(f"rls table: {lanes} lanes, {spurs} spurs, a block of {block} cycles read from {args.dump}")

    # Give the issue schedule as the decode shows it
    issues = sorted(cycle for cycle in range(block) if "issue" in decode[cycle]["stages"])
    spacing = [(issues[(index + 1) % len(issues)] - issue) % block for index, issue in enumerate(issues)]
    print(f"rls table: issues at cycles {', '.join(map(str, issues))}")
    print(f"rls table: issue spacing {', '.join(map(str, spacing))} cycles")
    for unit in (0, 1):
        loads = [cycle for cycle in range(block) if unit in decode[cycle]["load"]]
        gaps = [(loads[(index + 1) % len(loads)] - load) % block or block for index, load in enumerate(loads)]
        if gaps:
            print(f"rls table: reciprocal unit {unit} loaded at cycles {', '.join(map(str, loads))}, "
                  f"at least {min(gaps)} cycles apart")

    # Check the stages and the resources for double claims
    claims = claims_of(block, decode)
    faults = stage_faults(spurs, block, decode)
    recip_faults, holds = follow_reciprocal(block, decode, claims, args.latency)
    faults += recip_faults + resource_faults(block, claims)
    if holds:
        print(f"rls table: a reciprocal unit is held {min(holds)} to {max(holds)} cycles from its load to its read")

    # Print one period from the first cycle asked for
    period, advance, swap = repeat_period(spurs, block, claims)
    if period < block:
        print(f"rls table: the claims repeat every {period} cycles with the spur numbers advanced by {advance} "
              f"(modulo {spurs})" + (", the reciprocal units exchanged" if swap else ""))
    else:
        print(f"rls table: the claims do not repeat within the block, so the table covers all {block} cycles")
    cycles = [(args.first + offset) % block for offset in range(period)]
    table = render(cycles, claims, True)
    with open(args.table, "w") as handle:
        handle.write(table + "\n")
    with open(args.block, "w") as handle:
        handle.write(render(range(block), claims, False) + "\n")
    print(table)
    print(f"rls table: written to {args.table}, the whole block to {args.block}")

    if faults:
        for fault in faults:
            print(f"rls table: FAIL {fault}")
        print("RLS TABLE FAIL")
        return 1
    print("RLS TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
