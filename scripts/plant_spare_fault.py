#!/usr/bin/env python3
"""Copy of a routed DEF with spare cell faults planted"""

import argparse
import re
import sys


def net_span(text, name):
    """Start and end of one net's statement in the NETS section"""
    nets = text.index("\nNETS ")
    match = re.compile(r"\n\s*- " + re.escape(name) + r"\s").search(text, nets)
    if not match:
        sys.exit(f"plant: net {name} not found")
    return match.start(), text.index(";", match.start())


def move_pin(text, inst, pin, target):
    """Take a pin off its net, if it has one, and put it on another"""
    token = f"( {inst} {pin} )"
    at = text.find(token, text.index("\nNETS "))
    if at >= 0:
        text = text[:at] + text[at + len(token):]
    start, end = net_span(text, target)
    head = text.index(target, start) + len(target)
    return text[:head] + f" {token}" + text[head:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.source).read()

    # Take the first spare gate's input off its tie, onto a signal net
    signal = re.search(r"\n\s*- (_\d+_) \( \S+ \S+ \)", text[text.index("\nNETS "):]).group(1)
    text = move_pin(text, "spare_001_nand2_0", "A", signal)
    print(f"plant: spare_001_nand2_0/A moved onto {signal}")

    # Give a spare inverter's output a load
    text = move_pin(text, "spare_002_inv_0", "Y", signal)
    print(f"plant: spare_002_inv_0/Y joined to {signal}")

    # Make one spare a barred cell
    text = re.sub(r"(- spare_003_nor2_0 )sg13g2_nor2_1", r"\1sg13g2_a22oi_1", text, count=1)
    print("plant: spare_003_nor2_0 made a sg13g2_a22oi_1")

    # Leave a spare flop without its scan enable
    token = "( spare_004_flop_0 SCE )"
    at = text.index(token, text.index("\nNETS "))
    text = text[:at] + text[at + len(token):]
    print("plant: spare_004_flop_0/SCE left open")

    # Remove every group within 400 um of the first register in the component list, so it is out of reach
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    register = re.search(r"\n\s*- (u_\S+) sg13g2_sdfrbpq_1 .*?PLACED \( (\d+) (\d+) \)", text)
    name, x, y = register.group(1), int(register.group(2)), int(register.group(3))
    removed = set()
    for match in re.finditer(r"\n\s*- (spare_(\d+)_\S+) \S+ .*?PLACED \( (\d+) (\d+) \)[^;]*;", text):
        if abs(int(match.group(3)) - x) + abs(int(match.group(4)) - y) < 400 * units:
            removed.add(match.group(2))
    for group in sorted(removed):
        text = re.sub(r"\n\s*- spare_" + group + r"_\S+ \S+ [^;]*;", "", text)
    print(f"plant: groups {', '.join(sorted(removed))} removed around {name.replace(chr(92), '')}")

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
