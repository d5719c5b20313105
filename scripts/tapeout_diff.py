#!/usr/bin/env python3
"""Change list of the tape-out ECO, with the revision's tie cells as leaves"""

import argparse
import copy
import os
import re
import sys

import eco_diff

# Each revision bit's tie cells are leaves, as register outputs are, so that a bit whose value
# equals the old read (a constant 0) still counts as changed, and both ties of every bit come in
# by name. Their cell names carry this ending while the change list is made.
LEAF_ENDING = "__leaf"
LEAF_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
REVISION_TIE = re.compile(r"(^|\.)u_regs\.g_revision\[\d+\]\.u_bit\.u_tie_(hi|lo)$")

read_verilog = eco_diff.read_verilog
leaves = []
renames = {}


def read_with_leaves(path, cells):
    for name in LEAF_CELLS:
        if name + LEAF_ENDING not in cells:
            leaf = copy.copy(cells[name])
            leaf.name = name + LEAF_ENDING
            leaf.sequential = True
            leaf.tables = {}
            leaf.trees = {}
            cells[leaf.name] = leaf
    netlist = read_verilog(path, cells)
    found = 0
    for instance, (cell, pins) in list(netlist.instances.items()):
        if cell in LEAF_CELLS and REVISION_TIE.search(instance):
            netlist.instances[instance] = (cell + LEAF_ENDING, pins)
            found += 1
    if path in renames:
        rename(netlist, renames[path])
    netlist.connect()
    leaves.append((path, found))
    print(f"tapeout_diff: {found} revision tie cells of {path} read as leaves", flush=True)
    return netlist


def rename(netlist, mapping):
    """Rename registers in two steps, so that a name may pass from one register to another."""
    moved = {}
    for old_name, new_name in mapping.items():
        if old_name in netlist.instances:
            moved[new_name] = netlist.instances.pop(old_name)
    for new_name in moved:
        if new_name in netlist.instances:
            raise RuntimeError(f"{new_name} is taken in {netlist.name}")
    netlist.instances.update(moved)
    print(f"tapeout_diff: {len(moved)} registers of {netlist.name} take the routed design's names", flush=True)


def routed_names(start_registers, old_registers, work):
    """Register names of the routed design: those of release 1.0 where synthesis named a register
    anew in release 1.1, and written as a register record for the change list."""
    first = eco_diff.read_registers(start_registers)
    second = eco_diff.read_registers(old_registers)
    names = {source: first.get(source, instance) for source, instance in second.items()}
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "routed_registers.tsv")
    with open(path, "w") as handle:
        handle.write("# register record with the routed design's names, written by scripts/tapeout_diff.py\n")
        for source, instance in names.items():
            handle.write(f"{source}\tkept\t{instance}\n")
    mapping = {second[source]: name for source, name in names.items() if second[source] != name}
    return path, mapping


def restore_names(path):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace(LEAF_ENDING, ""))


def main():
    # The routed netlist of release 1.1 keeps the register names of release 1.0, where its own
    # synthesis named some anew, so the old synthesis takes those names before the comparison.
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--start-registers", required=True, help="register record of the routed design's first synthesis")
    known, arguments = parser.parse_known_args()
    old_path = arguments[arguments.index("--old") + 1]
    old_registers = arguments.index("--old-registers") + 1
    work = arguments[arguments.index("--work") + 1]
    arguments[old_registers], renames[old_path] = routed_names(known.start_registers, arguments[old_registers], work)
    sys.argv = [sys.argv[0]] + arguments
    eco_diff.read_verilog = read_with_leaves
    eco_diff.main()

    # the new synthesis must hold a pair of ties for each bit
    new_path = arguments[arguments.index("--new") + 1]
    counts = dict(leaves)
    if counts.get(new_path, 0) != 16:
        sys.exit(f"tapeout_diff: the new synthesis holds {counts.get(new_path, 0)} revision ties, not 16")
    for option in ("--changes", "--netlist"):
        restore_names(arguments[arguments.index(option) + 1])
    print("tapeout_diff: cell names restored in the change list and the netlist", flush=True)


if __name__ == "__main__":
    main()
