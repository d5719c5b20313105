#!/usr/bin/env python3
"""Power by unit and kind"""

import argparse
import collections
import re
import sys

KINDS = ["registers", "clock buffers", "clock gates", "macros", "logic"]
REGISTER = re.compile(r"^sg13g2_(s?dfr|dfr|sdf|dll|dlh)")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate|s?lgcp)")
CLOCK_PORTS = ("core_clk", "fabric_clk")
RELEASE_PREFIXES = ("eco_", "tapeout_", "lowpower_")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})} from a flat gate-level netlist."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for part in body.group(1).split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin_name, net in pin.findall(pins):
            nets = [n.strip().lstrip("\\") for n in net.strip("{}").split(",") if n.strip()]
            connections[pin_name] = nets
        instances[name] = (cell, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} does not start with the instance power header")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            power[fields[0]] = (fields[1], float(fields[column]))
    if not power:
        fail(f"no instance in {path}")
    return power


def unit_of(name):
    for prefix in RELEASE_PREFIXES:
        if name.startswith(prefix):
            name = name[len(prefix):]
            break
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    if "u_selftest" in name.split("."):
        return "self-test"
    return name.split(".")[0]


def clock_sinks(instances):
    """Units of the sinks below each clock buffer and gate, by tracing from the clock ports."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin_name))

    below = {}

    def walk(net, depth=0):
        units = collections.Counter()
        if depth > 64:
            fail(f"clock net {net} is more than 64 levels deep")
        for name, pin_name in loads.get(net, []):
            if pin_name in OUTPUT_PINS:
                continue
            cell, pins = instances[name]
            passes = CLOCK_PASS.match(cell) and pin_name in ("A", "CLK")
            if passes:
                out = pins.get("GCLK") or pins.get("X") or pins.get("Y")
                if not out:
                    fail(f"clock cell {name} ({cell}) has no output")
                if name not in below:
                    below[name] = walk(out[0], depth + 1)
                units += below[name]
            else:
                units[unit_of(name) or "top"] += 1
        return units

    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"clock port {port} drives nothing in the netlist")
        walk(port)
    return below


def table(power, instances):
    sinks = clock_sinks(instances)
    result = collections.defaultdict(float)
    counts = collections.Counter()
    missing = [name for name in power if name not in instances and power[name][1] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, first {missing[0]}")
    for name, (cell, watts) in power.items():
        if cell.startswith("RM_"):
            kind = "macros"
        elif CLOCK_GATE.match(cell):
            kind = "clock gates"
        elif REGISTER.match(cell):
            kind = "registers"
        elif name in sinks:
            kind = "clock buffers"
        else:
            kind = "logic"
        if kind == "clock buffers" and unit_of(name) is None:
            units = sinks[name]
            total = sum(units.values())
            if total == 0:
                result[("clock (no sink)", kind)] += watts
                counts[("clock (no sink)", kind)] += 1
                continue
            for unit, number in units.items():
                result[(unit, kind)] += watts * number / total
            counts[(max(units, key=units.get), kind)] += 1
            continue
        unit = unit_of(name) or "top"
        result[(unit, kind)] += watts
        counts[(unit, kind)] += 1
    return result, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the routed netlist of the same layout")
    parser.add_argument("--title", default="")
    parser.add_argument("--tsv", help="also write unit, kind, cells and mW to this file")
    args = parser.parse_args()

    print(f"reading {args.instances} and {args.netlist}")
    power = read_power(args.instances)
    instances = read_netlist(args.netlist)
    result, counts = table(power, instances)

    units = sorted({unit for unit, _ in result}, key=lambda u: -sum(result[(u, k)] for k in KINDS))
    total = sum(watts for _, watts in power.values()) * 1e3
    split = sum(result.values()) * 1e3
    if abs(total - split) > 1e-6 * max(total, 1):
        fail(f"the table sums to {split:.4f} mW against {total:.4f} mW")

    width = max(len(u) for u in units + ["unit"])
    heading = f"{'unit':<{width}}" + "".join(f"{k:>15}" for k in KINDS) + f"{'total':>11}"
    print(args.title or "power by unit and kind, mW")
    print(heading)
    rows = []
    for unit in units:
        cells = [result[(unit, k)] * 1e3 for k in KINDS]
        print(f"{unit:<{width}}" + "".join(f"{c:>15.3f}" for c in cells) + f"{sum(cells):>11.3f}")
        for kind, value in zip(KINDS, cells):
            rows.append((unit, kind, counts[(unit, kind)], value))
    sums = [sum(result[(u, k)] for u in units) * 1e3 for k in KINDS]
    print(f"{'total':<{width}}" + "".join(f"{c:>15.3f}" for c in sums) + f"{sum(sums):>11.3f}")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tkind\tcells\tmw\n")
            for unit, kind, number, value in rows:
                handle.write(f"{unit}\t{kind}\t{number}\t{value:.4f}\n")


if __name__ == "__main__":
    main()
