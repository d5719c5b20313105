#!/usr/bin/env python3
"""Every cell of a start layout stands unchanged in a later one"""

import argparse
import sys

from tapeout_layout import read_def, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF after a metal-only change")
    arguments = parser.parse_args()

    start = read_def(arguments.start)
    final = read_def(arguments.final)
    print(f"check_cells_kept: {len(start.components)} cells in {arguments.start}, "
          f"{len(final.components)} in {arguments.final}")
    failures = []
    for name in sorted(final.components.keys() - start.components.keys()):
        failures.append(f"{name} is added ({final.components[name][0]})")
    for name in sorted(start.components.keys() - final.components.keys()):
        failures.append(f"{name} is removed ({start.components[name][0]})")
    for name in sorted(start.components.keys() & final.components.keys()):
        if start.components[name] != final.components[name]:
            failures.append(f"{name} was {start.components[name]}, is {final.components[name]}")
    print(f"check_cells_kept: {len(failures)} cells added, removed, resized, moved or turned")
    return verdict("check_cells_kept", failures)


if __name__ == "__main__":
    sys.exit(main())
