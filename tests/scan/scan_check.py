#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist

CHECK = "scan-sim"
CHAIN_CLOCKS = ["core_clk"] * 15 + ["reg_clk"]
MARKER = [1, 1, 1, 0, 0, 1, 0]
MARGIN = 64


def fail(message):
    gate_netlist.fail(CHECK, message)


def clock_root(instances, driving, net):
    for _ in range(32):
        if net in ("core_clk", "reg_clk") or net not in driving:
            return net
        cell, pins = instances[driving[net]]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|HB|CKINV|INV)", cell):
            net = pins.get("A")
        else:
            return f"{cell} {driving[net]}"
    return "a loop"


# CHAINS
# Each chain is walked from its scan_out back to its scan_in, so nothing is taken from the stitch listing.
def trace_chain(instances, driving, index):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{index}]":
        name = driving.get(net)
        if name is None:
            fail(f"chain {index}: net {net} has no driver and is not scan_in[{index}]")
        if name in seen:
            fail(f"chain {index}: loop through {name}")
        seen.add(name)
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif re.match(r"(CKINV|INV)", cell):
            inversions += 1
            net = pins.get("A")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A")
        else:
            fail(f"chain {index}: runs through {cell} {name}")
    flops.reverse()
    return flops, inversions


# PATTERN
# After the marker and the chain number comes 0011 repeated, which gives every flop all four transitions
# at half the toggling of 0101, and toggling sets the simulation time.
def chain_bits(index, cycles):
    bits = MARKER + [(index >> shift) & 1 for shift in range(4, -1, -1)]
    while len(bits) < cycles:
        bits.append((len(bits) >> 1) & 1)
    return bits[:cycles]


def compare(index, seen, length, parity, bits):
    expected = ["x"] * length + [str(bit ^ parity) for bit in bits[:len(seen) - length]]
    if seen == expected:
        return None
    first = next(cycle for cycle in range(len(seen)) if seen[cycle] != expected[cycle])
    defined = next((cycle for cycle in range(len(seen)) if seen[cycle] in "01"), None)
    message = f"chain {index}: cycle {first} shows {seen[first]}, expected {expected[first]}"
    if defined is None:
        return message + "; scan_out never leaves X"
    for delay in range(len(seen)):
        for polarity in (0, 1):
            model = ["x"] * delay + [str(bit ^ polarity) for bit in bits[:len(seen) - delay]]
            if seen == model:
                return message + f"; the pattern comes out after {delay} cycles with {'odd' if polarity else 'even'} parity"
    return message + f"; first defined value at cycle {defined}, pattern not found"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="placed database (.odb) or netlist (.v)")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    start = time.time()

    # NETLIST
    models = gate_netlist.models(CHECK)
    source = gate_netlist.netlist(CHECK, arguments.design, build)
    text = Path(source).read_text()
    instances = gate_netlist.parse(text)
    driving = gate_netlist.drivers(instances)
    all_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    if not all_flops:
        fail("no scan flops in the netlist")

    # STRUCTURE
    chains = []
    on_chain = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        flops, inversions = trace_chain(instances, driving, index)
        if not flops:
            fail(f"chain {index}: scan_out[{index}] is not driven by any flop")
        for name in flops:
            if name in on_chain:
                fail(f"flop {name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
            root = clock_root(instances, driving, instances[name][1].get("CLK"))
            if root != clock:
                fail(f"chain {index}: flop {name} is clocked from {root}, not {clock}")
        chains.append((clock, len(flops), inversions % 2))
    missing = sorted(all_flops - set(on_chain))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    print(f"{CHECK}: {len(all_flops)} scan flops on {len(chains)} chains, lengths {min(c[1] for c in chains)} to {max(c[1] for c in chains)}")

    # SIMULATION
    mapped = build / "placed_rvt.v"
    cells = gate_netlist.map_to_rvt(CHECK, source, mapped, models)
    cycles = max(length for _, length, _ in chains) + MARGIN
    bits = [chain_bits(index, cycles) for index in range(len(chains))]
    patterns = build / "scan_patterns.hex"
    with open(patterns, "w") as out:
        for cycle in range(cycles):
            word = sum(bits[index][cycle] << index for index in range(len(chains)))
            out.write(f"{word:04x}\n")
    trace = build / "scan_trace.txt"
    trace.unlink(missing_ok=True)
    bench = Path(__file__).resolve().parent / "scan_tb.v"
    executable = build / "scan_tb.vvp"
    gate_netlist.compile_bench(CHECK, bench, mapped, models, executable, build / "compile.log")
    seconds = gate_netlist.run(CHECK, ["vvp", "-n", str(executable), f"+patterns={patterns}",
                                       f"+trace={trace}", f"+cycles={cycles}"], build / "simulate.log")
    print(f"{CHECK}: simulated {cells} cells for {cycles} cycles in {seconds:.1f} s")

    # COMPARE
    if not trace.is_file():
        fail(f"no trace from the bench, see {build / 'simulate.log'}")
    lines = trace.read_text().split()
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        fail(f"trace {trace} has {len(lines)} lines, expected {cycles} of {len(chains)} bits")
    failures = []
    for index, (clock, length, parity) in enumerate(chains):
        seen = [line[len(chains) - 1 - index].lower() for line in lines]
        problem = compare(index, seen, length, parity, bits[index])
        verdict = "ok" if problem is None else "mismatch"
        print(f"{CHECK}: chain {index:2d} {clock:8s} length {length:5d} parity {'odd' if parity else 'even':4s} {verdict}")
        if problem:
            failures.append(problem)
    for problem in failures:
        print(f"{CHECK}: {problem}")
    if failures:
        fail(f"{len(failures)} of {len(chains)} chains do not shift as stitched")
    print(f"{CHECK}: PASS {len(chains)} chains, {len(all_flops)} flops, {time.time() - start:.0f} s in all")


if __name__ == "__main__":
    main()
