#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, cell_directions  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")

# Model the clock gate's latch here, because Yosys leaves integrated clock gates out of its Liberty import
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1(CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def log(message):
    print(f"scan: {message}", flush=True)


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers, self.loads = netlist.connectivity(directions)

    def back(self, net, limit=200):
        """Walk a net back through buffers and inverters: (kind, name, pin, inverted, cells passed)"""
        inverted, passed = False, 0
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net, None, inverted, passed)
            name, pin = driver
            if name == "port":
                return ("port", pin, None, inverted, passed)
            if name == "assign":
                net = pin
                continue
            cell, pins = self.netlist.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                passed += 1
                net = pins.get("A")
                continue
            return ("cell", name, pin, inverted, passed)
        return ("loop", net, None, inverted, passed)

    def clock_root(self, net):
        """Port at the root of a clock net, through buffers, inverters and clock gates"""
        for _ in range(64):
            kind, name, pin, _, _ = self.back(net)
            if kind == "port":
                return name
            if kind != "cell":
                return None
            cell, pins = self.netlist.instances[name]
            if not CLOCK_GATE.match(cell):
                return None
            net = pins.get("CLK")
        return None


def trace_chains(netlist, directions, chains, enable_port, clocks):
    """Follow each scan output back over SCD pins to a scan input"""
    tracer = Tracer(netlist, directions)
    faults = []
    found = []
    flops = {name for name, (cell, pins) in netlist.instances.items() if FLOP.match(cell)}
    scan_flops = {name for name in flops if {"SCD", "SCE"} <= netlist.instances[name][1].keys()}
    for name in sorted(flops - scan_flops)[:10]:
        faults.append(f"flop {name} has no scan pins")
    on_chain = {}
    for chain in range(chains):
        members, inverted, net = [], False, f"scan_out[{chain}]"
        end = None
        while True:
            kind, name, pin, flipped, _ = tracer.back(net)
            inverted ^= flipped
            if kind == "port":
                end = name
                break
            if kind != "cell" or name not in scan_flops or pin not in ("Q", "Q_N"):
                faults.append(f"chain {chain}: {net} is driven by {kind} {name} {pin or ''}".rstrip())
                break
            if name in on_chain:
                faults.append(f"chain {chain}: {name} is reached again (it is on chain {on_chain[name]})")
                break
            on_chain[name] = chain
            members.append(name)
            inverted ^= pin == "Q_N"
            net = netlist.instances[name][1].get("SCD")
        members.reverse()
        if end is not None and end != f"scan_in[{chain}]":
            faults.append(f"chain {chain} starts at {end}, not at scan_in[{chain}]")
        roots = sorted({tracer.clock_root(netlist.instances[name][1].get("CLK")) or "none" for name in members})
        if roots != [clocks[chain]]:
            faults.append(f"chain {chain} is clocked by {', '.join(roots)}, not by {clocks[chain]} alone")
        found.append({"chain": chain, "length": len(members), "inverted": inverted, "start": end,
                      "clocks": roots, "first": members[0] if members else None,
                      "last": members[-1] if members else None, "complete": end == f"scan_in[{chain}]"})
        log(f"chain {chain}: {len(members)} flops on {', '.join(roots)}, from {end}"
            f"{', inverted' if inverted else ''}")

    # Check that every scan flop is on a chain and takes scan_en as its enable
    missing = sorted(scan_flops - on_chain.keys())
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    wrong_enable = []
    for name in sorted(scan_flops):
        kind, port, _, inverted, _ = tracer.back(netlist.instances[name][1].get("SCE"))
        if kind != "port" or port != enable_port or inverted:
            wrong_enable.append(name)
    if wrong_enable:
        faults.append(f"{len(wrong_enable)} scan flops do not take {enable_port} as their enable, such as {wrong_enable[0]}")
    log(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, "
        f"{sum(name.startswith('spare_') for name in on_chain)} of them spare flops")
    return found, faults


def write_bench(path, netlist, cycles, period_ns, holds, stream_file):
    inputs = [(name, width) for name, (kind, width) in netlist.ports.items() if kind == "input"]
    outputs = [(name, width) for name, (kind, width) in netlist.ports.items() if kind == "output"]

    def declare(kind, name, width):
        span = f"[{width[0]}:{width[1]}] " if width else ""
        return f"  {kind} {span}{name};"

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += [declare("reg", name, width) for name, width in inputs]
    lines += [declare("wire", name, width) for name, width in outputs]
    lines.append(f"  {netlist.top} dut (" + ", ".join(f".{name}({name})" for name, _ in inputs + outputs) + ");")
    lines.append("  integer cycle, stream, seed;")
    quarter = period_ns / 4
    lines.append("  initial begin")
    lines.append("    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;")
    lines.append(f"    stream = $fopen(\"{stream_file}\", \"w\");")
    for name, width in inputs:
        lines.append(f"    {name} = {holds.get(name, 0)};")
    # Change the scan data a quarter period ahead of each rising edge, and read the outputs a quarter period after it
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{quarter:g} scan_in = $random(seed);")
    lines.append(f"      #{quarter:g} clk_dsp = 1; pclk = 1;")
    lines.append("      $fdisplay(stream, \"%b\", scan_in);")
    lines.append(f"      #{quarter:g} $fdisplay(stream, \"o %b\", scan_out);")
    lines.append(f"      #{quarter:g} clk_dsp = 0; pclk = 0;")
    lines.append("    end")
    lines.append("    $fclose(stream);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_stream(path, chains):
    """Bits shifted in at each rising edge, and scan outputs read after it"""
    shifted, seen = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "o":
                seen.append(words[1][::-1])
            else:
                shifted.append(words[0][::-1])
    return shifted, seen


def judge(chain, shifted, seen, length, inverted):
    """Compare the output after each edge with the bit shifted in length edges earlier"""
    compared = mismatched = unknown = 0
    first_bad = None
    for edge in range(length - 1, min(len(shifted), len(seen))):
        bit_in = shifted[edge - length + 1][chain]
        bit_out = seen[edge][chain]
        if bit_out not in "01":
            unknown += 1
            first_bad = first_bad if first_bad is not None else edge
            continue
        expected = str(int(bit_in) ^ int(inverted))
        compared += 1
        if bit_out != expected:
            mismatched += 1
            first_bad = first_bad if first_bad is not None else edge
    return compared, mismatched, unknown, first_bad


def matching_delay(chain, shifted, seen, limit):
    """The delay, up to limit, at which the output follows the input bit for bit, if any"""
    for delay in range(1, limit + 1):
        for inverted in (False, True):
            compared, mismatched, unknown, _ = judge(chain, shifted, seen, delay, inverted)
            if compared and not mismatched and not unknown:
                return delay, inverted
    return None, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pauridia_spc")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for the cell models")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", default=[],
                        help="chain=port of the clock of a chain, others take the last given")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], help="port=value held in shift")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Write the cell models
    models = os.path.join(args.work, "cells.v")
    log(f"writing cell models from {os.path.basename(args.liberty)}")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {args.liberty}; "
                    f"write_verilog -noattr {models}"], check=True)
    with open(models) as handle:
        if "module sg13g2_slgcp_1(" in handle.read():
            log("FAIL the Liberty import already models sg13g2_slgcp_1; drop the local model")
            return 1
    with open(models, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
    directions = cell_directions(models)

    log(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in directions
                      and not cell.startswith("RM_")})
    if unknown:
        log(f"FAIL no model for {', '.join(unknown)}")
        return 1

    clocks = {}
    default_clock = None
    for item in args.clock:
        chain, port = item.split("=")
        if chain == "*":
            default_clock = port
        else:
            clocks[int(chain)] = port
    clocks = [clocks.get(chain, default_clock) for chain in range(args.chains)]
    found, faults = trace_chains(netlist, directions, args.chains, args.enable, clocks)
    for fault in faults:
        log(f"FAIL {fault}")

    # Shift random bits through every chain at once
    longest = max(chain["length"] for chain in found)
    cycles = longest + args.extra_cycles
    holds = {args.enable: 1}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    bench = os.path.join(args.work, "scan_shift_tb.v")
    stream = os.path.join(args.work, "stream.txt")
    write_bench(bench, netlist, cycles, args.period_ns, holds, stream)
    binary = os.path.join(args.work, "scan_shift.vvp")
    log(f"compiling the netlist with Icarus, {len(netlist.instances)} instances")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models,
                            *args.model, args.netlist], capture_output=True, text=True)
    if build.returncode:
        print(build.stdout[-3000:], build.stderr[-3000:])
        log("FAIL the netlist does not compile")
        return 1
    log(f"shifting {cycles} cycles at {args.period_ns:g} ns, with " +
        ", ".join(f"{port}={value}" for port, value in holds.items()))
    run = subprocess.run(["vvp", "-n", binary, f"+seed={args.seed}"], capture_output=True, text=True)
    if run.returncode:
        print(run.stdout[-3000:], run.stderr[-3000:])
        log("FAIL the simulation stopped")
        return 1
    shifted, seen = read_stream(stream, args.chains)
    if len(shifted) != cycles or len(seen) != cycles:
        log(f"FAIL the simulation wrote {len(seen)} of {cycles} cycles")
        return 1

    results = []
    for chain in found:
        index, length = chain["chain"], chain["length"]
        compared, mismatched, unknown_bits, first_bad = judge(index, shifted, seen, length, chain["inverted"])
        passed = length > 0 and compared >= args.extra_cycles and not mismatched and not unknown_bits
        if passed:
            log(f"chain {index}: {compared} bits out of scan_out[{index}] match scan_in[{index}] {length} edges earlier")
        else:
            delay, inverted = matching_delay(index, shifted, seen, cycles - args.extra_cycles // 2)
            seen_as = f"it follows scan_in[{index}] {delay} edges later{' inverted' if inverted else ''}" if delay \
                else f"no delay of scan_in[{index}] matches it"
            faults.append(f"chain {index}: {mismatched} of {compared} bits differ and {unknown_bits} are X or Z "
                          f"after {length} edges, from edge {first_bad}; {seen_as}")
            log(f"FAIL {faults[-1]}")
        results.append(dict(chain, compared=compared, mismatched=mismatched, unknown=unknown_bits, passed=passed))

    with open(os.path.join(args.work, "scan_shift.json"), "w") as handle:
        json.dump({"netlist": args.netlist, "cycles": cycles, "chains": results, "faults": faults}, handle, indent=1)
    seconds = time.time() - started
    if faults:
        log(f"SCAN FAIL: {len(faults)} faults ({seconds:.0f} s)")
        return 1
    log(f"SCAN PASS: {args.chains} chains, {sum(chain['length'] for chain in found)} flops shifted ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
