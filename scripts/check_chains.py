#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist"""

import argparse
import re
import sys

from tapeout_layout import read_netlist, verdict

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells (repeat)")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro (repeat)")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--core-chains", type=int, default=7, help="number of chains on the core clock")
    parser.add_argument("--core-lengths", type=int, nargs="+", default=[586, 587], help="lengths allowed there")
    parser.add_argument("--balanced", action="store_true",
                        help="allow any core lengths that differ by one at most, and any fabric length")
    parser.add_argument("--fabric-clock", default="fabric_clk")
    parser.add_argument("--fabric-length", type=int, help="length of the chain on the fabric clock")
    arguments = parser.parse_args()
    if arguments.fabric_length is None and not arguments.balanced:
        parser.error("give --fabric-length, or --balanced")

    netlist = read_netlist(arguments.netlist, arguments.liberty, arguments.macro_liberty)
    cells = netlist.cells
    print(f"check_chains: {len(netlist.instances)} instances in {arguments.netlist}")

    def cell_of(instance):
        name = netlist.instances[instance][0]
        if name not in cells:
            sys.exit(f"check_chains: FAIL, no Liberty cell {name} for {instance}")
        return cells[name]

    def passes(instance):
        """Output pin and inversion of a buffer or inverter, or None."""
        cell = cell_of(instance)
        functions = {pin: function.replace(" ", "") for pin, function in cell.functions.items()}
        if len(cell.inputs()) == 1 and len(functions) == 1:
            (pin, function), = functions.items()
            if function == cell.inputs()[0]:
                return pin, 0
            if function in (f"!{cell.inputs()[0]}", f"!({cell.inputs()[0]})", f"{cell.inputs()[0]}'"):
                return pin, 1
        return None

    scan_cells = {name for name, cell in cells.items() if "SCD" in cell.directions}
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell in scan_cells}

    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversion."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin, inverted))
                elif instance in scan_flops and pin == "SCD":
                    stops.append((instance, pin, inverted))
                else:
                    through = passes(instance)
                    if through:
                        output = netlist.instances[instance][1].get(through[0])
                        if output:
                            pending.append((output, inverted ^ through[1]))
        return stops

    def clock_of(instance):
        """Port that drives a register's clock pin, through buffers, inverters and clock gates."""
        net = netlist.instances[instance][1].get("CLK")
        for _ in range(200):
            if net is None:
                return None
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            through = passes(driver[0])
            cell = cell_of(driver[0])
            if through:
                net = netlist.instances[driver[0]][1].get(cell.inputs()[0])
            elif cell.clocks and len(cell.clocks) == 1:
                net = netlist.instances[driver[0]][1].get(next(iter(cell.clocks)))
            else:
                return f"{driver[0]}/{driver[1]}"
        return None

    # trace each chain from its scan input
    failures = []
    inputs = sorted((int(SCAN_IN.match(port).group(1)), port) for port in netlist.ports if SCAN_IN.match(port))
    if not inputs:
        sys.exit("check_chains: FAIL, the netlist has no scan_in ports")
    chains = {}
    on_chain = {}
    for index, port in inputs:
        members = []
        net = port
        end = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                failures.append(f"chain {index}: after {members[-1] if members else port} the scan path reaches "
                                f"{len(stops)} scan inputs or ports: {[stop[:2] for stop in stops[:4]]}")
                break
            instance, pin, inverted = stops[0]
            if inverted:
                failures.append(f"chain {index}: an odd number of inverters before {instance} {pin}")
            if instance == "port":
                end = pin
                break
            if instance in on_chain:
                failures.append(f"chain {index}: {instance} is on chain {on_chain[instance]} already")
                break
            on_chain[instance] = index
            members.append(instance)
            net = netlist.instances[instance][1].get("Q")
        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}, not scan_out[{index}]")
        clocks = {clock_of(member) for member in members}
        clock = clocks.pop() if len(clocks) == 1 else None
        if clock is None:
            failures.append(f"chain {index} has flip-flops on several clocks or none: {sorted(map(str, clocks))}")
        chains[index] = (members, clock)
        last = members[-1] if members else "none"
        print(f"check_chains: chain {index}: {len(members)} flip-flops on {clock}, last {last}")

    # lengths by clock
    core = [index for index, (_, clock) in chains.items() if clock == arguments.core_clock]
    fabric = [index for index, (_, clock) in chains.items() if clock == arguments.fabric_clock]
    if len(core) != arguments.core_chains:
        failures.append(f"{len(core)} chains on {arguments.core_clock}, not {arguments.core_chains}")
    core_lengths = sorted({len(chains[index][0]) for index in core})
    if arguments.balanced:
        if core_lengths and core_lengths[-1] - core_lengths[0] > 1:
            failures.append(f"the chains on {arguments.core_clock} are {core_lengths[0]} to {core_lengths[-1]} long, "
                            f"more than one apart")
    else:
        for index in core:
            if len(chains[index][0]) not in arguments.core_lengths:
                failures.append(f"chain {index} on {arguments.core_clock} is {len(chains[index][0])} long, "
                                f"not one of {arguments.core_lengths}")
    if len(fabric) != 1:
        failures.append(f"{len(fabric)} chains on {arguments.fabric_clock}, not one")
    for index in fabric:
        if arguments.fabric_length is not None and len(chains[index][0]) != arguments.fabric_length:
            failures.append(f"chain {index} on {arguments.fabric_clock} is {len(chains[index][0])} long, "
                            f"not {arguments.fabric_length}")

    # every scan flip-flop on a chain, no spare on one, no chain ending on a synchronizer's first stage
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        failures.append(f"{len(missing)} scan flip-flops are on no chain, such as {missing[:3]}")
    spares = sorted(name for name in on_chain if name.startswith("spare_"))
    if spares:
        failures.append(f"{len(spares)} spares are on a chain, such as {spares[:3]}")
    for index, (members, _) in chains.items():
        if members and ".meta" in members[-1]:
            failures.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
    print(f"check_chains: {len(on_chain)} of {len(scan_flops)} scan flip-flops on {len(chains)} chains")

    return verdict("check_chains", failures)


if __name__ == "__main__":
    sys.exit(main())
