#!/usr/bin/env python3
"""Spare cell groups of a placed DEF"""

import argparse
import math
import re
import sys
from collections import defaultdict

from tapeout_layout import pin_nets, read_def, read_lef, verdict

SKIPPED_KINDS = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
GROUP = re.compile(r"spare_(g\d+)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells (repeat)")
    parser.add_argument("--limit", type=float, required=True, help="most distance in um to a group's centre")
    parser.add_argument("--used", action="append", default=[], help="a spare whose output a fix uses (repeat)")
    parser.add_argument("--clock-gate", help="master of the gate in each group that clocks its flip-flops")
    arguments = parser.parse_args()

    masters, _ = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    nets = pin_nets(design)
    print(f"check_spares: {len(design.components)} components in {arguments.def_file}")
    failures = []

    def center(name):
        master_name, x, y, orient, status = design.components[name]
        if master_name not in masters:
            sys.exit(f"check_spares: no LEF master {master_name} for {name}")
        if x is None:
            failures.append(f"{name} is not placed")
            return None
        master = masters[master_name]
        return x + master.width / 2, y + master.height / 2

    # groups and their centres
    groups = defaultdict(list)
    for name in design.components:
        if name.startswith("spare_"):
            match = GROUP.match(name)
            if not match:
                failures.append(f"{name} names no group")
                continue
            groups[match.group(1)].append(name)
    if not groups:
        sys.exit("check_spares: FAIL, the DEF holds no spare cells")
    centres = {}
    for group, members in sorted(groups.items()):
        points = [point for point in map(center, members) if point]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # every input tied low by the group's tie, every flip-flop clocked
    drivers = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance in design.components:
                master = masters.get(design.components[instance][0])
                if master and master.directions.get(pin) == "output":
                    drivers[net] = (instance, pin)
    def is_buffer(instance):
        return design.components[instance][0].startswith("sg13g2_buf_")

    def clock_source(net):
        """The cell that drives a clock net, through tree buffers."""
        for _ in range(16):
            driver = drivers.get(net)
            if driver is None or not is_buffer(driver[0]):
                return driver[0] if driver else None
            net = nets.get((driver[0], "A"))
        return None

    def clock_sinks(net):
        """The pins that a clock net reaches through tree buffers, antenna diodes left out."""
        sinks = set()
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN" or instance not in design.components:
                continue
            master = masters[design.components[instance][0]]
            if master.kind.startswith("CORE ANTENNACELL") or master.directions.get(pin) == "output":
                continue
            if is_buffer(instance):
                sinks |= clock_sinks(nets.get((instance, "X")))
            else:
                sinks.add((instance, pin))
        return sinks

    flops = 0
    gates = {}
    for group, members in groups.items():
        for name in members:
            if design.components[name][0] == arguments.clock_gate:
                gates[group] = name
    for group, members in groups.items():
        for name in members:
            master = masters[design.components[name][0]]
            gate = name == gates.get(group)
            for pin, direction in master.directions.items():
                if direction != "input":
                    continue
                net = nets.get((name, pin))
                if pin == "CLK" and gate:
                    if net is None or net not in drivers:
                        failures.append(f"spare clock gate {name} has no clock net")
                    continue
                if pin == "CLK":
                    flops += 1
                    if net is None or net not in drivers:
                        failures.append(f"spare flip-flop {name} has no clock net")
                    elif arguments.clock_gate and clock_source(net) != gates.get(group):
                        failures.append(f"spare flip-flop {name} is clocked by {clock_source(net)}, "
                                        f"not by its group's clock gate")
                    continue
                driver = drivers.get(net) if net else None
                if driver is None or not driver[0].startswith(f"spare_{group}_") or driver[1] != "L_LO":
                    failures.append(f"{name}/{pin} is not tied low by its group's tie (net {net}, driver {driver})")

    if arguments.clock_gate:
        for group in sorted(groups):
            if group not in gates:
                failures.append(f"group {group} has no {arguments.clock_gate}")
    clock_pins = {group: {(name, "CLK") for name in members if name != gates.get(group)
                          and "CLK" in masters[design.components[name][0]].directions}
                  for group, members in groups.items()}

    # the outputs of the spares that a fix uses drive loads, and every other spare's output is open,
    # but for a group's clock gate, which drives the group's flip-flops
    used = set(arguments.used)
    unknown = sorted(used - set(design.components))
    if unknown:
        failures.append(f"no spare {unknown[0]} in the layout")
    left = defaultdict(int)
    for group, members in groups.items():
        for name in members:
            master = masters[design.components[name][0]]
            outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
            loaded = [pin for pin in outputs if nets.get((name, pin)) and len(design.nets[nets[(name, pin)]]) > 1]
            if name.endswith("_tielo"):
                continue
            if name == gates.get(group):
                pins = clock_sinks(nets.get((name, outputs[0]))) if outputs else set()
                if pins != clock_pins[group]:
                    failures.append(f"spare clock gate {name} drives {sorted(pins)[:4]}, not its group's flip-flops alone")
                continue
            if name in used and not loaded:
                failures.append(f"spare {name} is listed as used, but its output drives nothing")
            elif name not in used and loaded:
                failures.append(f"spare {name} drives net {nets[(name, loaded[0])]}, but is not listed as used")
            elif name not in used:
                left[design.components[name][0]] += 1
    print(f"check_spares: {len(used)} spares used, left: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))

    # distance from every logic cell to the nearest group centre
    distances = []
    worst_cell = None
    for name, (master_name, x, y, orient, status) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            sys.exit(f"check_spares: no LEF master {master_name} for {name}")
        if name.startswith("spare_") or master.kind.startswith("BLOCK") or master.kind.startswith(SKIPPED_KINDS):
            continue
        if "decap" in master_name or "fill" in master_name or "tap" in master_name or "antenna" in master_name:
            continue
        point = center(name)
        if point is None:
            continue
        distance = min(math.hypot(point[0] - cx, point[1] - cy) for cx, cy in centres.values())
        if worst_cell is None or distance > worst_cell[1]:
            worst_cell = (name, distance, point)
        distances.append(distance)
    if not distances:
        sys.exit("check_spares: FAIL, the DEF holds no logic cells")
    distances.sort()
    percentile = distances[min(len(distances) - 1, math.ceil(0.99 * len(distances)) - 1)]
    print(f"check_spares: {len(groups)} groups, {sum(map(len, groups.values()))} spare cells, {flops} spare flip-flops, "
          f"{len(gates)} spare clock gates")
    print(f"check_spares: {len(distances)} logic cells, distance to the nearest group: "
          f"worst {worst_cell[1]:.1f} um ({worst_cell[0]} at {worst_cell[2][0]:.1f} {worst_cell[2][1]:.1f}), "
          f"99th percentile {percentile:.1f} um, limit {arguments.limit:.1f} um")
    if worst_cell[1] > arguments.limit:
        failures.append(f"{worst_cell[0]} is {worst_cell[1]:.1f} um from the nearest group, over {arguments.limit} um")

    return verdict("check_spares", failures)


if __name__ == "__main__":
    sys.exit(main())
