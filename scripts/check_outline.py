#!/usr/bin/env python3
"""Outline, ports and pins of layouts against those of a start"""

import argparse
import re
import sys


def read_outline(path):
    """Die area, units and each port's statement in the PINS section, words as written."""
    die = None
    units = None
    pins = {}
    order = []
    section = False
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = tuple(int(number) for number in re.findall(r"-?\d+", stripped))
                elif stripped.startswith("PINS "):
                    section = True
                elif stripped.startswith("COMPONENTS ") and pins:
                    break
                continue
            if stripped.startswith("END PINS"):
                section = False
                continue
            for word in stripped.split():
                if word == ";":
                    if words and words[0] == "-":
                        pins[words[1]] = " ".join(words[2:])
                        order.append(words[1])
                    words = []
                else:
                    words.append(word)
    if die is None or units is None or not pins:
        sys.exit(f"check_outline: FAIL, {path} lacks its units, its die area or its pins")
    return units, die, pins, order


def edge_order(pins, die):
    """Signal ports along each edge of the die, ordered by their place, as the pin order sees them."""
    x0, y0, x1, y1 = die
    edges = {}
    for name, statement in pins.items():
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not match or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((y if edge in ("east", "west") else x, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF whose outline, ports and pins are kept")
    parser.add_argument("layouts", nargs="+", help="DEF of the new layout at some stage (repeat)")
    arguments = parser.parse_args()

    units, die, pins, _ = read_outline(arguments.start)
    print(f"check_outline: {arguments.start}: die {die}, {len(pins)} ports")
    failures = []
    for path in arguments.layouts:
        layout_units, layout_die, layout_pins, _ = read_outline(path)
        if layout_units != units:
            failures.append(f"{path}: {layout_units} units a micron, not {units}")
        if layout_die != die:
            failures.append(f"{path}: die {layout_die}, not {die}")
        for name in sorted(set(pins) - set(layout_pins)):
            failures.append(f"{path}: port {name} is missing")
        for name in sorted(set(layout_pins) - set(pins)):
            failures.append(f"{path}: port {name} is new")
        moved = [name for name in sorted(set(pins) & set(layout_pins)) if pins[name] != layout_pins[name]]
        for name in moved[:10]:
            failures.append(f"{path}: port {name} differs: '{layout_pins[name]}' against '{pins[name]}'")
        if len(moved) > 10:
            failures.append(f"{path}: {len(moved)} ports differ in all")
        if edge_order(layout_pins, layout_die) != edge_order(pins, die):
            failures.append(f"{path}: the order of the ports along the edges differs")
        print(f"check_outline: {path}: die {layout_die}, {len(layout_pins)} ports, {len(moved)} differ")

    for failure in failures:
        print(f"check_outline: FAIL {failure}")
    if failures:
        return 1
    print("check_outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
