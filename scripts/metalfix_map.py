#!/usr/bin/env python3
"""Metal-only change list for the routed release 1.2 layout"""

import argparse
import copy
import json
import math
import re
import os
import subprocess
import sys
import time

import eco_diff
from eco_netlist import (Signatures, combinational_functions, endpoints, leaf_key, leaf_pattern, net_signatures,
                         read_liberty, read_verilog, simulate, write_cones_blif)

# The revision's tie cells are leaves, as register outputs are, so that a bit that moves from one
# tie to the other shows as a leaf that the read no longer takes.
LEAF_ENDING = "__leaf"
LEAF_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
REVISION_TIE = re.compile(r"(^|\.)u_regs\.g_revision\[\d+\]\.u_bit\.u_tie_(hi|lo)$")
RESET_PINS = ("RESET_B", "SET_B")
SCAN_PINS = ("SCD", "SCE")
SCAN_PORTS = (r"scan_out\[\d+\]",)
BUFFERS = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)(?:_([ab]))?$")
PATTERNS = 4096


def say(message):
    print(f"metalfix_map: {message}", flush=True)


def read_netlist(path, cells):
    for name in LEAF_CELLS:
        if name + LEAF_ENDING not in cells:
            leaf = copy.copy(cells[name])
            leaf.name = name + LEAF_ENDING
            leaf.sequential = True
            leaf.tables = {}
            leaf.trees = {}
            cells[leaf.name] = leaf
    netlist = read_verilog(path, cells)
    for instance, (cell, pins) in list(netlist.instances.items()):
        if cell in LEAF_CELLS and REVISION_TIE.search(instance):
            netlist.instances[instance] = (cell + LEAF_ENDING, pins)
    return netlist


def register_base(name):
    return name.split("$_")[0]


def rename_to(netlist, reference, cells):
    """Give each register the name that the register of the same source has in the reference."""
    names = {}
    for name, (cell, _) in reference.instances.items():
        if cells[cell].sequential:
            names.setdefault(register_base(name), []).append(name)
    mapping = {}
    for name, (cell, _) in netlist.instances.items():
        if not cells[cell].sequential or name in reference.instances:
            continue
        found = names.get(register_base(name), [])
        if len(found) == 1:
            mapping[name] = found[0]
    moved = {new: netlist.instances.pop(old) for old, new in mapping.items()}
    netlist.instances.update(moved)
    netlist.connect()
    return len(mapping)


def read_components(path):
    """Placement of every component of a DEF, in database units, and the units."""
    components = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return components, units


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def box_of(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def center(component, sizes, units):
    x0, y0, x1, y1 = box_of(component, sizes, units)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def crosses(start, end, box):
    """Whether the segment from start to end passes through the box (Liang-Barsky clipping)."""
    x0, y0 = start
    dx, dy = end[0] - x0, end[1] - y0
    low, high = 0.0, 1.0
    for p, q in ((-dx, x0 - box[0]), (dx, box[2] - x0), (-dy, y0 - box[1]), (dy, box[3] - y0)):
        if p == 0:
            if q < 0:
                return False
        else:
            t = q / p
            if p < 0:
                low = max(low, t)
            else:
                high = min(high, t)
            if low > high:
                return False
    return True


def prove(left, right, left_nets, right_nets, work, abc):
    """Prove that each pair of endpoint nets computes the same function of the leaves, with ABC."""
    os.makedirs(work, exist_ok=True)
    leaf_names = {}
    outputs = {f"o{index}": index for index in range(len(left_nets))}
    left_path, right_path = os.path.join(work, "edited.blif"), os.path.join(work, "new.blif")
    left_inputs = write_cones_blif(left, {name: left_nets[index] for name, index in outputs.items()}, leaf_names, left_path)
    right_inputs = write_cones_blif(right, {name: right_nets[index] for name, index in outputs.items()}, leaf_names, right_path)
    write_cones_blif(left, {name: left_nets[index] for name, index in outputs.items()}, leaf_names, left_path, right_inputs)
    write_cones_blif(right, {name: right_nets[index] for name, index in outputs.items()}, leaf_names, right_path, left_inputs)
    result = subprocess.run([abc, "-c", f"cec {left_path} {right_path}"], capture_output=True, text=True, timeout=1800)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    failed = re.search(r"Verification failed for at least \d+ outputs:\s+(\S+)", text)
    if failed is None:
        sys.exit(f"metalfix_map: the proof gave no answer:\n{text[-2000:]}")
    return outputs[failed.group(1)]


def main():
    parser = argparse.ArgumentParser(description="Map the difference of two syntheses onto pin edits of the routed design.")
    parser.add_argument("--old", required=True, help="netlist of the release 1.2 synthesis")
    parser.add_argument("--new", required=True, help="netlist of the release 1.3 synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed release 1.2 design")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed release 1.2 design")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for sizes")
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro library")
    parser.add_argument("--reach", type=float, default=150.0, help="most distance from a pin to its spare, in um")
    parser.add_argument("--halo", type=float, default=20.0, help="keep-out around a macro for the side test, in um")
    parser.add_argument("--avoid", action="append", default=[], help="a spare that must not be used")
    parser.add_argument("--changes", required=True, help="pin edits for the layout script")
    parser.add_argument("--netlist", required=True, help="the routed netlist with the edits")
    parser.add_argument("--report", required=True, help="summary as JSON")
    parser.add_argument("--work", required=True, help="folder for the proofs' files")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the proofs")
    arguments = parser.parse_args()
    start = time.time()

    # read the libraries and the three netlists
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.macro_liberty:
        read_liberty(path, cells, macro=True)
    combinational_functions(cells)
    old = read_netlist(arguments.old, cells)
    new = read_netlist(arguments.new, cells)
    routed = read_netlist(arguments.routed, cells)
    for netlist in (old, new, routed):
        netlist.connect()
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if unknown:
            sys.exit(f"metalfix_map: {netlist.name} uses cells without a library: {' '.join(unknown[:5])}")
    say(f"{rename_to(old, routed, cells)} registers of the 1.2 synthesis and {rename_to(new, routed, cells)} "
        f"of the 1.3 synthesis take the routed design's names")

    # compare every endpoint of the two syntheses on the same random leaves
    old_endpoints = endpoints(old, skip_ports=SCAN_PORTS)
    new_endpoints = endpoints(new, skip_ports=SCAN_PORTS)
    routed_endpoints = endpoints(routed, skip_pins=SCAN_PINS, skip_ports=SCAN_PORTS)
    missing = sorted(str(key) for key in new_endpoints if key not in routed_endpoints)
    if missing:
        sys.exit(f"metalfix_map: {len(missing)} endpoints of the new synthesis are not in the routed design, "
                 f"such as {missing[:3]}: the change needs cells, which a metal-only change cannot add")
    # Synthesis maps unchanged logic anew where a neighbour changed, so an endpoint whose cone differs
    # in structure is changed only if random patterns, or a counterexample of the proof, tell the two
    # apart.
    signatures = Signatures()
    old_signatures = net_signatures(old, signatures)
    new_signatures = net_signatures(new, signatures)
    old_values = simulate(old, PATTERNS)
    new_values = simulate(new, PATTERNS)
    mask = (1 << PATTERNS) - 1

    def value(values, net):
        return 0 if net is None else values.get(net, 0)

    status = {}
    for key, net in new_endpoints.items():
        if key not in old_endpoints:
            sys.exit(f"metalfix_map: {key} is new, and a metal-only change cannot add a register")
        old_net = old_endpoints[key]
        if old_net is not None and net is not None and old_signatures[old_net] == new_signatures[net]:
            status[key] = "same"
        elif value(old_values, old_net) == value(new_values, net):
            status[key] = "remapped"
        else:
            status[key] = "changed"
    rounds = eco_diff.prove_remapped(old, new, old_endpoints, new_endpoints, status, arguments.work, arguments.abc)
    changed = sorted(key for key, item in status.items() if item == "changed")
    say(f"{len(new_endpoints)} endpoints compared, {len(changed)} changed after {rounds} proof rounds:")
    for key in changed:
        say(f"  {key[0]} {key[1]}")

    # sort the changes: resets that became constant, and cones that read other leaves
    constant_resets = []
    cones = []
    for key in changed:
        result = value(new_values, new_endpoints[key])
        if key[1] in RESET_PINS and result in (0, mask):
            constant_resets.append((key, 1 if result == mask else 0))
        else:
            cones.append(key)

    def support(netlist, net):
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            key = leaf_key(netlist, current)
            if key is not None:
                leaves.add(key)
                continue
            instance, _ = netlist.driver[current]
            for pin, input_net in netlist.instances[instance][1].items():
                if netlist.cells[netlist.instances[instance][0]].directions.get(pin) != "output":
                    stack.append(input_net)
        return leaves

    def cone_instances(netlist, net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current.startswith("1'b") or leaf_key(netlist, current) is not None:
                continue
            instance, _ = netlist.driver[current]
            if instance in found:
                continue
            found.add(instance)
            for pin, input_net in netlist.instances[instance][1].items():
                if netlist.cells[netlist.instances[instance][0]].directions.get(pin) != "output":
                    stack.append(input_net)
        return found

    # leaves that no changed cone reads any more, and leaves that only the new cones read
    routed_support = set()
    new_support = set()
    for key in cones:
        routed_support |= support(routed, routed_endpoints[key])
        new_support |= support(new, new_endpoints[key])
    dropped = routed_support - new_support
    gained = new_support - routed_support
    say(f"leaves no longer read: {sorted(map(str, dropped))}")
    say(f"leaves read anew in structure: {sorted(map(str, gained))}")

    # Leaves read anew must be tie cells whose partner is dropped: the bit moves from one tie to the
    # other. Any other new leaf needs logic that a metal-only change does not have.
    tie_moves = {}
    for leaf in sorted(gained, key=str):
        if leaf[0] != "out" or not REVISION_TIE.search(leaf[1]):
            continue
        partner = leaf[1][:-2] + ("lo" if leaf[1].endswith("hi") else "hi")
        partner_leaf = next((item for item in dropped if item[0] == "out" and item[1] == partner), None)
        if partner_leaf is None:
            sys.exit(f"metalfix_map: {leaf[1]} is read anew but {partner} is still read")
        tie_moves[partner_leaf] = leaf
        dropped.discard(partner_leaf)

    # Each leaf that the new cones no longer read takes the constant at which the old cones give the
    # new function: the new clamp is the old one with the unused bits at 0.
    routed_values = simulate(routed, PATTERNS)
    cone_keys = cones
    ordered = sorted(dropped, key=str)
    constants = None
    trials = [tuple([0] * len(ordered)), tuple([1] * len(ordered))]
    if len(ordered) <= 8:
        trials += [tuple((number >> index) & 1 for index in range(len(ordered))) for number in range(1, 2 ** len(ordered) - 1)]
    for trial in trials:
        fixed = dict(zip(ordered, trial))
        for tie, partner in tie_moves.items():
            fixed[tie] = None

        def leaf_value(key, fixed=fixed):
            if key in fixed and fixed[key] is not None:
                return mask if fixed[key] else 0
            return leaf_pattern(key, PATTERNS)

        moved_values = simulate(routed, PATTERNS, leaf_value=leaf_value) if ordered else routed_values
        # the tie moves are checked after the edits, with the whole netlist
        if all(value(moved_values, routed_endpoints[key]) == value(new_values, new_endpoints[key])
               for key in cone_keys if not any(leaf in tie_moves for leaf in support(routed, routed_endpoints[key]))):
            constants = fixed
            break
    if constants is None:
        sys.exit("metalfix_map: no constants on the dropped leaves give the new cones")
    say("constants: " + ", ".join(f"{leaf[1]}={level}" for leaf, level in constants.items() if level is not None))

    # placement, for the choice of spares
    components, units = read_components(arguments.def_path)
    sizes = read_sizes(arguments.lef)
    macros = {name: box_of(item, sizes, units) for name, item in components.items() if item[0].startswith("RM_")}
    halo = arguments.halo * units
    keepouts = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in macros.items()}
    spares = {}
    for name, item in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2), center(item, sizes, units))
    used = set(arguments.avoid)

    def spare_for(kind, point, avoid_macros=True):
        best = None
        for name, (group, spare_kind, spare_point) in spares.items():
            if spare_kind != kind or name in used:
                continue
            distance = math.hypot(spare_point[0] - point[0], spare_point[1] - point[1])
            if distance > arguments.reach * units:
                continue
            if avoid_macros and any(crosses(point, spare_point, box) for box in keepouts.values()):
                continue
            if best is None or distance < best[0]:
                best = (distance, name, group)
        if best is None:
            sys.exit(f"metalfix_map: no free spare {kind} within {arguments.reach} um of {point} on its side of the macros")
        used.add(best[1])
        return best[1], best[2], best[0] / units

    edits = []
    new_nets = []
    spares_used = []

    def connect(instance, pin, net, reason):
        cell, pins = routed.instances[instance]
        edits.append({"instance": instance, "pin": pin, "from": pins.get(pin), "to": net, "reason": reason})
        pins[pin] = net

    # constant resets: a spare inverter on its group's tie-low gives the high level
    for (instance, pin), level in constant_resets:
        if level != 1:
            sys.exit(f"metalfix_map: {instance} {pin} must be held low, which needs no spare inverter; not handled")
        point = center(components[instance], sizes, units)
        spare, group, distance = spare_for("inv_1", point)
        net = f"metalfix_high_{len(new_nets)}"
        new_nets.append(net)
        routed.instances[spare][1]["Y"] = net
        spares_used.append({"spare": spare, "output": net, "for": f"{instance} {pin}", "distance_um": round(distance, 1)})
        connect(instance, pin, net, "reset held high")

    # tie moves: every load of the old tie's net goes to the other tie of the same bit
    for old_tie, new_tie in tie_moves.items():
        old_net = next(net for pin, net in routed.instances[old_tie[1]][1].items() if net)
        new_pins = routed.instances[new_tie[1]][1]
        new_pin = "L_HI" if new_tie[1].endswith("hi") else "L_LO"
        net = new_pins.get(new_pin)
        if net is None:
            net = f"metalfix_tie_{len(new_nets)}"
            new_nets.append(net)
            new_pins[new_pin] = net
        for load, load_pin in list(routed.loads[old_net]):
            connect(load, load_pin, net, f"bit moved from {old_tie[1]} to {new_tie[1]}")

    # dropped leaves: the pins in the changed cones that read them, through buffers, take the constant
    in_cones = set()
    for key in cone_keys:
        in_cones |= cone_instances(routed, routed_endpoints[key])
    leaf_nets = {}
    for leaf, level in constants.items():
        if level is None:
            continue
        if leaf[0] == "port":
            start_net = leaf[1]
        else:
            start_net = next(net for pin, net in routed.instances[leaf[1]][1].items() if pin == leaf[2])
        stack = [start_net]
        while stack:
            net = stack.pop()
            leaf_nets[net] = (leaf, level)
            for load, load_pin in routed.loads.get(net, []):
                if load != "port" and routed.instances[load][0] in BUFFERS:
                    stack.append(routed.instances[load][1]["X"])
    pins_to_tie = []
    for net, (leaf, level) in leaf_nets.items():
        for load, load_pin in routed.loads.get(net, []):
            if load in in_cones and routed.instances[load][0] not in BUFFERS:
                pins_to_tie.append((load, load_pin, level, leaf))
    # A level of 0 comes from a spare buf_4 whose input stays on its group's tie-low, so that the
    # tie-low net keeps its wires, which climb to Metal4 in places. A level of 1 comes from a spare
    # inverter in the same way.
    level_nets = []
    for instance, pin, level, leaf in sorted(pins_to_tie):
        point = center(components[instance], sizes, units)
        kind = "buf_4" if level == 0 else "inv_1"
        net = None
        for spare, spare_net, spare_level in level_nets:
            spare_point = spares[spare][2]
            if spare_level == level and math.hypot(spare_point[0] - point[0], spare_point[1] - point[1]) <= \
                    arguments.reach * units and not any(crosses(point, spare_point, box) for box in keepouts.values()):
                net = spare_net
                break
        if net is None:
            spare, group, distance = spare_for(kind, point)
            net = f"metalfix_{'low' if level == 0 else 'high'}_{len(new_nets)}"
            new_nets.append(net)
            routed.instances[spare][1]["X" if kind == "buf_4" else "Y"] = net
            spares_used.append({"spare": spare, "output": net, "for": f"{instance} {pin} and others",
                                "distance_um": round(distance, 1)})
            level_nets.append((spare, net, level))
        connect(instance, pin, net, f"{leaf[1]} held at {level}")
    routed.connect()

    # the edited routed design must give the new synthesis at every endpoint: random patterns for
    # all of them, and a proof for the changed ones
    edited_values = simulate(routed, PATTERNS)
    edited_endpoints = endpoints(routed, skip_pins=SCAN_PINS, skip_ports=SCAN_PORTS)
    wrong = [key for key, net in new_endpoints.items()
             if value(edited_values, edited_endpoints.get(key)) != value(new_values, net)]
    if wrong:
        for key in wrong[:20]:
            say(f"  differs after the edits: {key[0]} {key[1]}")
        sys.exit(f"metalfix_map: {len(wrong)} endpoints differ from the new synthesis after the edits")
    failed = prove(routed, new, [edited_endpoints[key] for key in changed], [new_endpoints[key] for key in changed],
                   arguments.work, arguments.abc)
    if failed is not None:
        sys.exit(f"metalfix_map: the proof finds {changed[failed]} unlike the new synthesis after the edits")
    say(f"after {len(edits)} pin edits every one of {len(new_endpoints)} endpoints equals the new synthesis "
        f"on {PATTERNS} random patterns, and the {len(changed)} changed ones are proved equal")

    # cells that lose every load keep their inputs
    idle = sorted({edit["from"] for edit in edits if edit["from"] and not routed.loads.get(edit["from"])})
    losing = sorted({edit["from"] for edit in edits if edit["from"]})
    gaining = sorted({edit["to"] for edit in edits})

    # write the edits as layout commands, the netlist and the summary
    with open(arguments.changes, "w") as handle:
        handle.write("# pin edits of the metal-only change, written by scripts/metalfix_map.py\n")
        for net in new_nets:
            handle.write(f"metalfix_new_net {{{net}}}\n")
        for item in spares_used:
            output = "X" if "_buf_" in item["spare"] else "Y"
            handle.write(f"metalfix_connect {{{item['spare']}}} {output} {{{item['output']}}}\n")
        for tie_net in sorted({edit["to"] for edit in edits if edit["to"].startswith("metalfix_tie_")}):
            for instance, (cell, pins) in routed.instances.items():
                if cell.startswith("sg13g2_tiehi") and pins.get("L_HI") == tie_net:
                    handle.write(f"metalfix_connect {{{instance}}} L_HI {{{tie_net}}}\n")
        for edit in edits:
            handle.write(f"metalfix_connect {{{edit['instance']}}} {edit['pin']} {{{edit['to']}}}\n")
    for instance, (cell, pins) in routed.instances.items():
        if cell.endswith(LEAF_ENDING):
            routed.instances[instance] = (cell[:-len(LEAF_ENDING)], pins)
    eco_diff.write_netlist(routed, arguments.netlist, "siarnaq_adr")
    report = {
        "endpoints_changed": len(changed),
        "constant_resets": len(constant_resets),
        "tie_moves": len(tie_moves),
        "leaves_held": {leaf[1]: level for leaf, level in constants.items() if level is not None},
        "pin_edits": len(edits),
        "spares_used": spares_used,
        "nets_losing_pins": losing,
        "nets_gaining_pins": gaining,
        "nets_without_loads": idle,
        "new_nets": new_nets,
        "edits": edits,
        "seconds": round(time.time() - start, 1),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
    say(f"{len(edits)} pin edits, {len(spares_used)} spares used, {len(new_nets)} new nets, "
        f"{len(losing)} nets lose pins, {len(gaining)} gain them, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
