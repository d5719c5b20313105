#!/usr/bin/env python3
"""Revision tie cells of the final netlist and layout"""

import argparse
import sys

from tapeout_layout import read_def, read_lef, read_netlist, verdict

BITS = 8
TIES = {1: ("u_tie_hi", "sg13g2_tiehi", "L_HI"), 0: ("u_tie_lo", "sg13g2_tielo", "L_LO")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("def_file", help="placed or routed DEF of the same design")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells (repeat)")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro (repeat)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells and the site (repeat)")
    parser.add_argument("--value", required=True, help="revision that the ties must give, such as 0x12")
    parser.add_argument("--prefix", default="u_regs.g_revision", help="instance path of the bits")
    arguments = parser.parse_args()
    value = int(arguments.value, 0)

    netlist = read_netlist(arguments.netlist, arguments.liberty, arguments.macro_liberty)
    cells = netlist.cells
    masters, sites = read_lef(arguments.lef)
    if len(sites) != 1:
        sys.exit(f"check_revision: FAIL, the LEF gives {len(sites)} core sites, not one")
    site_width = next(iter(sites.values()))
    design = read_def(arguments.def_file)
    print(f"check_revision: {len(netlist.instances)} instances in {arguments.netlist}, "
          f"{len(design.components)} components in {arguments.def_file}, value {value:#04x}")

    def is_diode(instance):
        cell = cells.get(netlist.instances[instance][0])
        return cell is not None and not cell.outputs() and cell.inputs() == ["A"]

    def loads(net):
        """Loads of a net, antenna diodes left out."""
        if net is None:
            return []
        return [(instance, pin) for instance, pin in netlist.loads.get(net, [])
                if instance == "port" or not is_diode(instance)]

    failures = []
    read_bits = 0
    for bit in range(BITS):
        path = f"{arguments.prefix}[{bit}].u_bit"
        wanted = (value >> bit) & 1
        places = {}
        outputs = {}
        for level, (leaf, master, pin) in TIES.items():
            name = f"{path}.{leaf}"
            if name not in netlist.instances:
                failures.append(f"bit {bit}: {name} is missing from the netlist")
                continue
            if netlist.instances[name][0] != master:
                failures.append(f"bit {bit}: {name} is a {netlist.instances[name][0]}, not a {master}")
            if name not in design.components or design.components[name][1] is None:
                failures.append(f"bit {bit}: {name} is not placed in the DEF")
                continue
            places[level] = design.components[name]
            outputs[level] = netlist.instances[name][1].get(pin)
        if len(places) != 2:
            continue

        # side by side in one row
        (high_master, high_x, high_y, _, _), (low_master, low_x, low_y, _, _) = places[1], places[0]
        left, right = sorted([(high_x, masters[high_master].width), (low_x, masters[low_master].width)])
        gap = right[0] - (left[0] + left[1])
        if abs(high_y - low_y) > 1e-6:
            failures.append(f"bit {bit}: the ties stand in different rows ({high_y} and {low_y} um)")
        elif gap < -1e-6 or gap > 2 * site_width + 1e-6:
            failures.append(f"bit {bit}: the ties are {gap:.2f} um apart, over two sites")

        # the named tie drives the read multiplexer, the other nothing
        used = loads(outputs[wanted])
        spare = loads(outputs[1 - wanted])
        if not used:
            failures.append(f"bit {bit}: {TIES[wanted][0]}, which the value names, drives nothing")
        if spare:
            failures.append(f"bit {bit}: {TIES[1 - wanted][0]} drives {spare[:3]}, and should drive nothing")
        if used and not spare:
            read_bits |= wanted << bit
        print(f"check_revision: bit {bit} = {wanted} from {TIES[wanted][0]} (net {outputs[wanted]}, "
              f"loads {[f'{instance}/{pin}' for instance, pin in used]}), ties {gap:.2f} um apart in row {high_y}")

    for failure in failures[:20]:
        print(f"check_revision: {failure}")
    if failures:
        print(f"check_revision: FAIL, {len(failures)} faults")
        return 1
    print(f"check_revision: PASS, the ties give {read_bits:#04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
