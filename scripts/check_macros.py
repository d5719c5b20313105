#!/usr/bin/env python3
"""Macro check of the netlist."""

import re
import sys

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
PYRAMID = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"

EXPECTED = {f"u_pyramid.u_mem{m}.u_macro": PYRAMID for m in (0, 1)}
EXPECTED.update({f"g_engine[{e}].u_engine.u_bank{b}.u_macro": BANK for e in range(4) for b in (0, 1)})

INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$\[\].]+)\s*\(")


def normalize(name):
    return name.lstrip("\\").replace("\\", "").replace("/", ".")


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/synth/siarnaq_adr.v"
    print(f"check_macros: reading {netlist}")
    try:
        text = open(netlist).read()
    except OSError as error:
        sys.exit(f"check_macros: FAIL cannot read the netlist: {error}")

    failures = []

    # the withdrawn macro, anywhere
    if WITHDRAWN in text:
        failures.append(f"the netlist holds the withdrawn macro {WITHDRAWN}")

    # the ten macros by name and master
    found = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match:
            found[normalize(match.group(2))] = match.group(1)
    print(f"check_macros: {len(found)} SRAM instances found")
    for name, master in sorted(EXPECTED.items()):
        if name not in found:
            failures.append(f"{name} ({master}) is missing")
        elif found[name] != master:
            failures.append(f"{name} is a {found[name]}, not a {master}")
        else:
            print(f"check_macros: {name} is a {master}")
    for name in sorted(set(found) - set(EXPECTED)):
        failures.append(f"{name} ({found[name]}) is not one of the ten planned macros")

    for failure in failures:
        print(f"check_macros: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_macros: passed")


if __name__ == "__main__":
    main()
