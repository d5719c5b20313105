#!/usr/bin/env python3
"""Cells per unit after synthesis and as placed"""

import re
import sys
from collections import Counter

UNIT = re.compile(r"^(g_engine\\?\[\d+\\?\]\.u_engine|u_[a-z_]+)\.")
CLOCK = re.compile(r"^(clkbuf|clkload|clock_trunk|fabric_clock_root|sram_read_delay|clock_buffer)")
REPAIR = re.compile(r"^(rebuffer|hold|fanout|remap|load_slew|input|output|split|wire|max_length|max_cap)\d")
SKIPPED = re.compile(r"^(FILLER|TAP|PHY_)")


def synthesized(path):
    counts = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["unit", "cells"]:
            sys.exit(f"count_units: {path} has no unit table")
        for line in report:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"count_units: cannot read '{line.strip()}' in {path}")
            counts[fields[0]] = int(fields[1])
    return counts


def placed(path):
    counts = Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            name, master = line.split()[1:3]
            # cells of the ECOs carry a prefix before their unit's name
            for prefix in ("eco_", "tapeout_"):
                if name.startswith(prefix):
                    name = name[len(prefix):]
            if SKIPPED.match(name) or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            unit = UNIT.match(name)
            if unit:
                counts[unit.group(1).replace("\\", "")] += 1
            elif CLOCK.match(name):
                counts["clock tree"] += 1
            elif REPAIR.match(name):
                counts["repair buffers"] += 1
            elif name.startswith("spare_"):
                counts["spare cells"] += 1
            elif master.startswith("sg13g2_tie") and name.startswith("tie_"):
                counts["tie cells"] += 1
            elif master == "sg13g2_antennanp" or name.startswith("ANTENNA"):
                counts["antenna diodes"] += 1
            elif re.match(r"^_\d+_$", name.replace("\\", "")):
                counts["top"] += 1
            else:
                sys.exit(f"count_units: no class for instance {name} ({master})")
    if not inside:
        sys.exit(f"count_units: {path} has no COMPONENTS section")
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: count_units.py UNITS_REPORT ROUTED_DEF")
    print(f"count_units: reading {sys.argv[1]} and {sys.argv[2]}")
    synth = synthesized(sys.argv[1])
    layout = placed(sys.argv[2])
    units = [name for name in synth if name != "total"]
    rows = units + [name for name in sorted(layout) if name not in synth]
    print(f"{'unit':28} {'synthesized':>12} {'placed':>8}")
    for name in rows:
        print(f"{name:28} {synth.get(name, 0):12d} {layout.get(name, 0):8d}")
    print(f"{'total':28} {synth.get('total', 0):12d} {sum(layout.values()):8d}")


if __name__ == "__main__":
    main()
