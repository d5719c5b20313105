#!/usr/bin/env python3
"""Scan shift of a netlist"""

import argparse
import re
from collections import defaultdict

import simulation
from simulation import say

CHAINS = 8
FABRIC_CHAIN = 7
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(")


def read_chains(path):
    """Return the flops of each chain in order, and what is wrong with the record."""
    problems = []
    chains = defaultdict(list)
    clocks = defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f"{path}:{number}: cannot read {line.strip()!r}")
                continue
            chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if position != len(chains[chain]):
                problems.append(f"{path}:{number}: chain {chain} position {position}, expected {len(chains[chain])}")
            chains[chain].append(instance)
            clocks[chain].add(clock)

    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)} recorded, expected 0 to {CHAINS - 1}")
    for chain, names in clocks.items():
        expected = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        if names != {expected}:
            problems.append(f"chain {chain} on {', '.join(sorted(names))}, expected {expected}")
    return chains, problems


def scan_flops(netlist):
    flops = set()
    with open(netlist) as handle:
        for line in handle:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def compare_with_netlist(chains, flops):
    """Every scan flop of the netlist must sit on exactly one chain."""
    problems = []
    seen = defaultdict(int)
    for names in chains.values():
        for name in names:
            seen[name] += 1
    for name in sorted(set(seen) - flops)[:5]:
        problems.append(f"chain flop {name} is not a scan flop of the netlist")
    for name in sorted(flops - set(seen))[:5]:
        problems.append(f"scan flop {name} is on no chain")
    for name in sorted(name for name, count in seen.items() if count > 1)[:5]:
        problems.append(f"{name} is on {seen[name]} chains")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--require", action="append", default=[], help="a file the simulation reads")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    name = f"scan shift of {arguments.netlist}"

    # Check the inputs
    problems = simulation.netlist_problems(arguments.netlist, "siarnaq_adr")
    problems += simulation.missing_inputs([arguments.chains] + arguments.require)
    if problems:
        for problem in problems:
            say(f"ERROR {problem}")
        simulation.finish(name, False, "inputs missing")

    # Read the chain record
    chains, problems = read_chains(arguments.chains)
    flops = scan_flops(arguments.netlist)
    say(f"{arguments.chains}: {sum(len(names) for names in chains.values())} flops on {len(chains)} chains, "
        f"netlist: {len(flops)} scan flops")
    problems += compare_with_netlist(chains, flops)
    if problems:
        for problem in problems:
            say(f"ERROR {problem}")
        simulation.finish(name, False, "chain record does not fit the netlist")
    for chain in range(CHAINS):
        say(f"chain {chain}: {len(chains[chain])} flops, {chains[chain][0]} to {chains[chain][-1]}")

    # Shift
    plusargs = [f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)]
    plusargs.append(f"+pattern_seed={arguments.seed}")
    passed, detail = simulation.run(command + plusargs, arguments.log, "SCAN SHIFT PASS", "SCAN SHIFT FAIL")
    simulation.finish(name, passed, detail)


if __name__ == "__main__":
    main()
