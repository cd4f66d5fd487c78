#!/usr/bin/env python3
"""Traces the scan chains of a netlist and compares them with the chain list."""

import argparse
import re
import sys

SCAN_FLOP = "SDFH"
CLOCK_GATE = "ICG"
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    loads = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        sys.exit(f"scan chains: no instances read from {path}")
    return instances, loads, drivers


def is_output(master, pin):
    return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "rd_out")


def passes(master):
    return master.startswith(("BUF", "HB", "INV"))


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        sys.exit(f"scan chains: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("true", "inverted"):
            sys.exit(f"scan chains: {path} line {number} cannot be read: {line}")
        chains[int(fields[0])] = (int(fields[1]), fields[2], fields[3], fields[4])
    return chains


def targets(net, instances, loads):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            found.append(("port", int(match.group(1)), inversions))
        for inst, pin in loads.get(net, []):
            master, connections = instances[inst]
            if master.startswith(SCAN_FLOP) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif passes(master) and "Y" in connections:
                front.append((connections["Y"], inversions + master.startswith("INV")))
    return found


def trace(chain, instances, loads):
    """Returns (flops, inversions, end port) of one chain, or raises ValueError."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        found = targets(net, instances, loads)
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else "at scan_in"
            raise ValueError(f"chain {chain}: {len(found)} scan inputs or ports {where}, one expected")
        kind, target, inverters = found[0]
        inversions += inverters
        if kind == "port":
            return flops, inversions, target
        if target in on_chain:
            raise ValueError(f"chain {chain}: loops back to {target} after {len(flops)} flops")
        on_chain.add(target)
        flops.append(target)
        net = instances[target][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {target} has no QN net")


def reaches_port(net, ports, instances, drivers):
    """True when net is driven from one of ports through buffers only."""
    for _ in range(64):
        if net in ports:
            return True
        driver = drivers.get(net)
        if driver is None:
            return False
        master, connections = instances[driver[0]]
        if not master.startswith(("BUF", "HB")) or "A" not in connections:
            return False
        net = connections["A"]
    return False


def break_chain(netlist, out, chain_a, chain_b, position, instances, loads):
    """Swaps the SI nets of the flops at one position of two chains."""
    flop_a = trace(chain_a, instances, loads)[0][position]
    flop_b = trace(chain_b, instances, loads)[0][position]
    with open(netlist) as handle:
        text = handle.read()
    scan_inputs = {}
    for match in INSTANCE.finditer(text):
        name = net_name(match.group(2))
        if name in (flop_a, flop_b):
            pin = re.search(r"\.SI\(([^()]*)\)", match.group(3))
            scan_inputs[name] = (match.start(3) + pin.start(1), match.start(3) + pin.end(1), pin.group(1))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(scan_inputs.values())
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"scan chains: SI of {flop_a} (chain {chain_a}) and {flop_b} (chain {chain_b}) swapped at position {position + 1}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", help="SystemVerilog header with the listed lengths, for the testbench")
    parser.add_argument("--swap", nargs=4, metavar=("CHAIN_A", "CHAIN_B", "POSITION", "OUT"),
                        help="write a copy of the netlist with two chains crossed, and stop")
    args = parser.parse_args()

    instances, loads, drivers = read_netlist(args.netlist)
    if args.swap:
        chain_a, chain_b, position, out = args.swap
        break_chain(args.netlist, out, int(chain_a), int(chain_b), int(position) - 1, instances, loads)
        return 0

    listed = read_chain_list(args.chain_list)
    failures = []
    if sorted(listed) != list(range(args.chains)):
        failures.append(f"chain list names chains {sorted(listed)}, expected 0 to {args.chains - 1}")

    # Write the header from the list before tracing, so that the simulation
    # still runs and shows what a bad trace does to the shifted data.
    if args.header:
        with open(args.header, "w") as handle:
            lengths = ", ".join(str(listed.get(chain, (0,))[0]) for chain in range(args.chains))
            inverted = ", ".join("1'b1" if listed.get(chain, (0, "true"))[1] == "inverted" else "1'b0" for chain in range(args.chains))
            longest = max((entry[0] for entry in listed.values()), default=0)
            handle.write(f"localparam int CHAINS = {args.chains};\n")
            handle.write(f"localparam int LONGEST = {longest};\n")
            handle.write(f"localparam int LISTED_LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit LISTED_INVERTED [CHAINS] = '{{{inverted}}};\n")

    # chains from the netlist
    lengths = {}
    on_chains = {}
    for chain in range(args.chains):
        try:
            flops, inversions, end = trace(chain, instances, loads)
        except ValueError as error:
            failures.append(str(error))
            continue
        for flop in flops:
            on_chains.setdefault(flop, []).append(chain)
        if end != chain:
            failures.append(f"chain {chain}: ends at scan_out[{end}] after {len(flops)} flops")
            continue
        lengths[chain] = len(flops)
        polarity = "inverted" if (len(flops) + inversions) % 2 else "true"
        if chain not in listed:
            continue
        length, listed_polarity, first, last = listed[chain]
        if len(flops) != length:
            failures.append(f"chain {chain}: {len(flops)} flops traced, the chain list gives {length}")
        if polarity != listed_polarity:
            failures.append(f"chain {chain}: scan_out is {polarity}, the chain list gives {listed_polarity}")
        if flops and (flops[0] != first or flops[-1] != last):
            failures.append(f"chain {chain}: runs from {flops[0]} to {flops[-1]}, the chain list gives {first} to {last}")
        print(f"chain {chain:2d}: {len(flops)} flops, scan_out {polarity}")

    scan_flops = [name for name, (master, _) in instances.items() if master.startswith(SCAN_FLOP)]
    missing = [flop for flop in scan_flops if flop not in on_chains]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, {missing[0]} first")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        failures.append(f"chains of {min(lengths.values())} to {max(lengths.values())} flops, balanced within one expected")

    shared = [flop for flop, chains in on_chains.items() if len(chains) > 1]
    if shared:
        failures.append(f"{len(shared)} scan flops on two chains, {shared[0]} first")

    # scan enables
    # The clock gates' test enable may come from scan_en or test_mode, and
    # either is high while shifting.
    stray = []
    enables = 0
    for name, (master, connections) in instances.items():
        if master.startswith(SCAN_FLOP):
            ports = ("scan_en",)
        elif master.startswith(CLOCK_GATE):
            ports = ("scan_en", "test_mode")
        else:
            continue
        enables += 1
        if "SE" not in connections or not reaches_port(connections["SE"], ports, instances, drivers):
            stray.append(name)
    if stray:
        failures.append(f"{len(stray)} SE pins not on scan_en through buffers, {stray[0]} first")
    print(f"scan chains: {len(scan_flops)} scan flops, {enables - len(stray)} of {enables} SE pins of flops and clock gates on their enable port")

    for failure in failures:
        print(f"SCAN-TRACE FAIL: {failure}")
    if failures:
        return 1
    print(f"SCAN-TRACE PASS: {args.chains} chains of {min(lengths.values())} to {max(lengths.values())} flops match the chain list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
