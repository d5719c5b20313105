#!/usr/bin/env python3
"""Functional change list for the routed design"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

from eco_netlist import (Signatures, combinational_functions, endpoints, net_signatures, read_liberty,
                         read_verilog, simulate, simulate_patterns, write_cones_blif)

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_PINS = ("SCD", "SCE")
SCAN_PORTS = (r"scan_out\[\d+\]",)
TIE_CELL = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}
DIODE_CELLS = ("sg13g2_antennanp",)


def say(message):
    print(f"eco_diff: {message}", flush=True)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


class Design:
    """The routed netlist, edited in place, with the new synthesis as the source of new logic."""

    def __init__(self, routed, new, cells, signatures, prefix="eco_"):
        self.prefix = prefix
        self.routed = routed
        self.new = new
        self.cells = cells
        self.signatures = signatures
        self.new_cells = {}
        self.new_nets = []
        self.choices = []
        self.clock_pins = []
        self.scan_flops = []
        self.provided = {}
        self.counter = 0

    def is_buffer(self, instance):
        cell = self.cells.get(self.routed.instances[instance][0])
        if cell is None or cell.sequential or cell.macro:
            return False
        outputs = cell.outputs()
        return len(outputs) == 1 and outputs[0] in cell.tables and cell.tables[outputs[0]][1] == 0b10 \
            and len(cell.tables[outputs[0]][0]) == 1

    def is_sequential(self, netlist, instance):
        cell = self.cells.get(netlist.instances[instance][0])
        return cell is not None and (cell.sequential or cell.macro)

    def fresh_net(self):
        self.counter += 1
        name = f"{self.prefix}net_{self.counter}"
        self.new_nets.append(name)
        return name

    def index_available(self, routed_signatures, unavailable):
        """The routed nets that keep their meaning, by signature."""
        self.available = defaultdict(list)
        for net, signature in routed_signatures.items():
            if net in unavailable or net.startswith("1'b"):
                continue
            key = self.signatures.keys[signature]
            if key[0] in ("const", "undriven", "open"):
                continue
            self.available[signature].append(net)

        # New logic never loads a port's own net where the port has a buffer, as release 1.0 gave
        # every port one.
        for signature, nets in self.available.items():
            if len(nets) > 1:
                nets[:] = [net for net in nets if net not in self.routed.ports]

    def index_new_drivers(self, new_signatures):
        self.new_drivers = {}
        for net, signature in new_signatures.items():
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            cell_name, _ = self.new.instances[driver[0]]
            cell = self.cells[cell_name]
            if cell.sequential or cell.macro:
                continue
            inputs, table = cell.tables[driver[1]]
            if len(inputs) == 1 and table == 0b10:
                continue
            self.new_drivers.setdefault(signature, (driver[0], driver[1]))

    def provide(self, signature, new_signatures):
        """A net that carries the signature, built from the new synthesis where the routed design lacks it."""
        if signature in self.provided:
            return self.provided[signature]
        key = self.signatures.keys[signature]
        if key[0] == "const":
            return ("const", key[1])
        if signature in self.available:
            candidates = self.available[signature]
            result = ("existing", candidates)
            self.provided[signature] = result
            return result
        if key[0] == "out":
            instance, pin = key[1], key[2]
            if instance in self.new_cells:
                net = self.new_cells[instance][1].get(pin)
                if net is None:
                    net = self.fresh_net()
                    self.new_cells[instance][1][pin] = net
                result = ("net", net)
                self.provided[signature] = result
                return result
            raise RuntimeError(f"no net for output {instance}/{pin}")
        if key[0] == "port":
            raise RuntimeError(f"no net for port {key[1]}")
        if signature not in self.new_drivers:
            raise RuntimeError(f"the new synthesis has no gate for signature {key[:2]}")
        instance, output = self.new_drivers[signature]
        cell_name, pins = self.new.instances[instance]
        name = self.prefix + instance
        net = self.fresh_net()
        result = ("net", net)
        self.provided[signature] = result
        connections = {output: net}
        self.new_cells[name] = (cell_name, connections, instance)
        for pin in self.cells[cell_name].inputs():
            connections[pin] = self.bind(name, pin, new_signatures[pins[pin]], new_signatures)
        return result

    def bind(self, instance, pin, signature, new_signatures):
        """Net for one input pin; constants get a tie cell of their own, several candidates a choice."""
        source = self.provide(signature, new_signatures)
        if source[0] == "const":
            master, output = TIE_CELL[source[1]]
            self.counter += 1
            tie = f"{self.prefix}tie_{self.counter}"
            net = self.fresh_net()
            self.new_cells[tie] = (master, {output: net}, None)
            return net
        if source[0] == "existing":
            candidates = source[1]
            if len(candidates) > 1:
                self.choices.append((instance, pin, candidates))
            return candidates[0]
        return source[1]


def routed_buffer_tree(design):
    """Input net of each buffer-driven net, and the non-buffer loads under each net."""
    routed = design.routed
    parent = {}
    for net, driver in routed.driver.items():
        if driver[0] != "port" and design.is_buffer(driver[0]):
            cell_name, pins = routed.instances[driver[0]]
            input_pin = design.cells[cell_name].tables[driver[1]][0][0]
            parent[net] = (driver[0], input_pin, pins.get(input_pin))
    return parent


def sinks_under(design, net, memo):
    if net in memo:
        return memo[net]
    result = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for load in design.routed.loads.get(current, []):
            instance, pin = load
            if instance == "port":
                result.add(load)
            elif design.routed.instances[instance][0] in DIODE_CELLS:
                continue
            elif design.is_buffer(instance):
                cell_name, pins = design.routed.instances[instance]
                output = design.cells[cell_name].outputs()[0]
                if pins.get(output) is not None:
                    stack.append(pins[output])
            else:
                result.add(load)
    memo[net] = frozenset(result)
    return memo[net]


def rewire_points(design, requests):
    """Group rewired pins under the highest buffer whose every load wants the same signal."""
    routed = design.routed
    parent = routed_buffer_tree(design)
    memo = {}
    wanted = {pin: signature for pin, signature in requests}
    points = {}
    unavailable = set()

    def output_net(instance):
        cell_name, pins = routed.instances[instance]
        return pins.get(design.cells[cell_name].outputs()[0])

    def is_diode(load):
        return load[0] != "port" and routed.instances[load[0]][0] in DIODE_CELLS

    for pin, signature in requests:
        instance, pin_name = pin
        net = pin_name if instance == "port" else routed.instances[instance][1].get(pin_name)
        if net is None:
            points[pin] = signature
            continue

        # climb the buffers while every load below still wants the new signal
        path = [net]
        while path[-1] in parent and parent[path[-1]][2] is not None:
            path.append(parent[path[-1]][2])
        best = None
        for index, candidate in enumerate(path):
            sinks = sinks_under(design, candidate, memo)
            if sinks and all(wanted.get(sink) == signature for sink in sinks):
                best = index
            else:
                break
        if best is None or best == 0:
            points[pin] = signature
            continue
        top = path[best]
        if top in parent:
            buffer, input_pin, _ = parent[top]
            points[(buffer, input_pin)] = signature
            changed = [top]
        else:
            loads = [load for load in routed.loads.get(top, []) if not is_diode(load)]
            for load in loads:
                points[load] = signature
            changed = [output_net(load[0]) for load in loads if load[0] != "port" and design.is_buffer(load[0])]

        # every net below the new point changes its meaning
        stack = changed
        while stack:
            current = stack.pop()
            if current is None or current in unavailable:
                continue
            unavailable.add(current)
            for load in routed.loads.get(current, []):
                if load[0] != "port" and design.is_buffer(load[0]):
                    stack.append(output_net(load[0]))
    return points, unavailable


def remove_instance(netlist, name):
    cell_name, pins = netlist.instances.pop(name)
    for pin, net in pins.items():
        if net is None:
            continue
        if netlist.driver.get(net) == (name, pin):
            del netlist.driver[net]
        elif net in netlist.loads:
            netlist.loads[net] = [load for load in netlist.loads[net] if load != (name, pin)]
    return pins


def sweep(design, seeds):
    """Delete the gates left without loads, working back from the nets that lost them."""
    routed = design.routed
    removed = []
    stack = list(seeds)
    while stack:
        net = stack.pop()
        if net is None or net in routed.ports:
            continue
        loads = [load for load in routed.loads.get(net, []) if load[0] == "port"
                 or routed.instances[load[0]][0] not in DIODE_CELLS]
        if loads:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        if design.is_sequential(routed, instance):
            continue
        cell_name, pins = routed.instances[instance]
        outputs = design.cells[cell_name].outputs()
        if any(routed.loads.get(pins.get(output)) for output in outputs if pins.get(output) not in (None, net)):
            continue

        # diodes on the dead net go with it
        for load in list(routed.loads.get(net, [])):
            removed.append(load[0])
            remove_instance(routed, load[0])
        removed.append(instance)
        remove_instance(routed, instance)
        for pin in design.cells[cell_name].inputs():
            stack.append(pins.get(pin))
    return removed


def prove_remapped(old, new, old_endpoints, new_endpoints, status, work, abc):
    """Prove the cones that random patterns could not tell apart, with ABC's cec. Each counterexample
    becomes a pattern that marks every endpoint it tells apart as changed, until the rest is proved."""
    os.makedirs(work, exist_ok=True)
    leaf_names = {}
    patterns = []
    for round_number in range(1, 101):
        remapped = sorted(key for key, value in status.items() if value == "remapped")
        if not remapped:
            return round_number - 1
        outputs = {f"o{index}": key for index, key in enumerate(remapped)}
        old_path, new_path = os.path.join(work, "old.blif"), os.path.join(work, "new.blif")
        old_inputs = write_cones_blif(old, {name: old_endpoints[key] for name, key in outputs.items()}, leaf_names, old_path)
        new_inputs = write_cones_blif(new, {name: new_endpoints[key] for name, key in outputs.items()}, leaf_names, new_path)
        write_cones_blif(old, {name: old_endpoints[key] for name, key in outputs.items()}, leaf_names, old_path, new_inputs)
        write_cones_blif(new, {name: new_endpoints[key] for name, key in outputs.items()}, leaf_names, new_path, old_inputs)
        result = subprocess.run([abc, "-c", f"cec {old_path} {new_path}"], capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            say(f"proof round {round_number}: {len(remapped)} cones mapped anew are equal")
            return round_number
        match = re.search(r"INPUT:(.*?)\.\s+OUTPUT:", text, re.S)
        failed = re.search(r"Verification failed for at least \d+ outputs:\s+(\S+)", text)
        if match is None or failed is None:
            sys.exit(f"eco_diff: the equivalence proof gave no answer:\n{text[-2000:]}")
        pattern = {name: int(bit) for name, bit in re.findall(r"(\w+) = 1'h([01])", match.group(1))}
        patterns.append(pattern)
        old_values = simulate_patterns(old, patterns, leaf_names)
        new_values = simulate_patterns(new, patterns, leaf_names)
        moved = 0
        for key in remapped:
            if old_values.get(old_endpoints[key], 0) != new_values.get(new_endpoints[key], 0):
                status[key] = "changed"
                moved += 1
        if status[outputs[failed.group(1)]] != "changed":
            status[outputs[failed.group(1)]] = "changed"
            moved += 1
        say(f"proof round {round_number}: a counterexample tells {moved} more endpoints apart")
    sys.exit("eco_diff: the equivalence proof did not settle after 100 rounds")


def read_registers(path):
    """Instance of each RTL register that synthesis kept."""
    result = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept" and fields[2] != "-":
                result[fields[0]] = fields[2]
    return result


def rename_instances(netlist, renames):
    for new_name, old_name in renames.items():
        if old_name in netlist.instances:
            raise RuntimeError(f"{old_name} is taken in {netlist.name}")
        netlist.instances[old_name] = netlist.instances.pop(new_name)
    netlist.connect()


def quote(word):
    return "{" + str(word) + "}"


def main():
    parser = argparse.ArgumentParser(description="Compare two syntheses and write the edits for the routed design.")
    parser.add_argument("--old", required=True, help="netlist of the first synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro library")
    parser.add_argument("--old-registers", required=True, help="register record of the first synthesis")
    parser.add_argument("--new-registers", required=True, help="register record of the new synthesis")
    parser.add_argument("--changes", required=True, help="change list for the layout script")
    parser.add_argument("--netlist", required=True, help="the routed netlist with the edits")
    parser.add_argument("--report", required=True, help="summary as JSON")
    parser.add_argument("--patterns", type=int, default=20000, help="random patterns that tell cones apart")
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the proof of cones mapped anew")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    arguments = parser.parse_args()
    start = time.time()

    # read
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.macro_liberty:
        read_liberty(path, cells, macro=True)
    combinational_functions(cells)
    old = read_verilog(arguments.old, cells)
    new = read_verilog(arguments.new, cells)
    routed = read_verilog(arguments.routed, cells)
    for netlist in (old, new, routed):
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if unknown:
            sys.exit(f"eco_diff: {netlist.name} uses cells without a library: {' '.join(unknown[:5])}")

    # Give each register of the new synthesis the name it had, should synthesis have named it anew
    # (the name tells the reset's polarity, which a gated reset can turn).
    old_registers = read_registers(arguments.old_registers)
    new_registers = read_registers(arguments.new_registers)
    renames = {new_registers[source]: old_registers[source] for source in new_registers
               if source in old_registers and new_registers[source] != old_registers[source]}
    rename_instances(new, renames)
    say(f"{len(renames)} registers of the new synthesis take their old names")
    say(f"read {len(old.instances)} old, {len(new.instances)} new and {len(routed.instances)} routed instances "
        f"in {time.time() - start:.1f} s")

    signatures = Signatures()
    old_signatures = net_signatures(old, signatures)
    new_signatures = net_signatures(new, signatures)
    routed_signatures = net_signatures(routed, signatures)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    routed_endpoints = endpoints(routed, skip_pins=SCAN_PINS, skip_ports=SCAN_PORTS)

    # compare the cones of the two syntheses
    def signature_of(netlist_signatures, net):
        if net is None:
            return signatures.make(("open",))
        return netlist_signatures[net]

    # Synthesis maps unchanged logic anew wherever a neighbour changed, so a cone that differs in
    # structure is changed only if random patterns, or a counterexample of the proof, tell the
    # two apart; the rest is proved equal.
    old_values = simulate(old, arguments.patterns)
    new_values = simulate(new, arguments.patterns)
    status = {}
    for key, net in new_endpoints.items():
        if key not in old_endpoints:
            status[key] = "new"
        elif signature_of(old_signatures, old_endpoints[key]) == signature_of(new_signatures, net):
            status[key] = "same"
        elif old_values.get(old_endpoints[key], 0) == new_values.get(net, 0):
            status[key] = "remapped"
        else:
            status[key] = "changed"
    proof_rounds = prove_remapped(old, new, old_endpoints, new_endpoints, status, arguments.work, arguments.abc)
    gone = [key for key in old_endpoints if key not in new_endpoints]
    counts = Counter(status.values())
    say(f"endpoints: {counts['same']} same, {counts['remapped']} mapped anew by synthesis and proved equal, "
        f"{counts['changed']} changed, {counts['new']} new, {len(gone)} gone")

    # the routed design must carry the old cones of every endpoint that stays
    mismatched = [key for key, value in status.items() if value in ("same", "remapped") and key in routed_endpoints
                  and signature_of(routed_signatures, routed_endpoints[key]) != signature_of(old_signatures, old_endpoints[key])]
    say(f"{len(mismatched)} unchanged endpoints differ in structure between the first synthesis and the routed design "
        "(restructured by repair), left as they are")

    design = Design(routed, new, cells, signatures, arguments.prefix)
    design.index_new_drivers(new_signatures)

    # registers, clock gates and macros that come or go
    new_sequential = {name for name in new.instances if design.is_sequential(new, name)}
    routed_sequential = {name for name in routed.instances if design.is_sequential(routed, name)}
    added = sorted(new_sequential - routed_sequential)
    dropped = sorted(name for name in routed_sequential - new_sequential)
    for name in added:
        cell_name, pins = new.instances[name]
        master = SCAN_TWIN.get(cell_name, cell_name)
        if cells[cell_name].macro:
            sys.exit(f"eco_diff: a new macro {name} cannot be added by an ECO")
        design.new_cells[name] = (master, {}, name)
        if master != cell_name:
            design.scan_flops.append(name)
    say(f"{len(added)} registers or gates added, {len(dropped)} dropped")

    # pins to wire: every input of an added register, the changed inputs of kept ones
    requests = []
    new_pins = []
    for key, value in status.items():
        instance, pin = key
        if value in ("same", "remapped"):
            continue
        signature = signature_of(new_signatures, new_endpoints[key])
        if instance in design.new_cells:
            new_pins.append((instance, pin, signature))
            continue
        if instance != "port" and instance not in routed.instances:
            sys.exit(f"eco_diff: {instance} is not in the routed design")
        if key in routed_endpoints and signature_of(routed_signatures, routed_endpoints[key]) == signature:
            continue
        requests.append((key, signature))
    clock_requests = [(pin, signature) for pin, signature in requests
                      if pin[0] != "port" and pin[1] in cells[routed.instances[pin[0]][0]].clocks]
    requests = [request for request in requests if request not in clock_requests]
    points, unavailable = rewire_points(design, requests)
    say(f"{len(requests)} pins of kept cells change their signal, rewired at {len(points)} points")

    design.index_available(routed_signatures, unavailable)

    # build the new logic
    for instance, pin, signature in new_pins:
        cell_name = new.instances[instance][0]
        if pin in cells[cell_name].clocks:
            design.clock_pins.append((instance, pin, signature))
            continue
        design.new_cells[instance][1][pin] = design.bind(instance, pin, signature, new_signatures)
    for name in design.scan_flops:
        design.new_cells[name][1]["SCE"] = design.bind(name, "SCE", signatures.make(("port", "scan_en")), new_signatures)
    rewires = []
    for (instance, pin), signature in points.items():
        rewires.append((instance, pin, design.bind(instance, pin, signature, new_signatures)))
    for (instance, pin), signature in clock_requests:
        design.clock_pins.append((instance, pin, signature))
    say(f"{len(design.new_cells)} cells to add, {len(design.choices)} pins with a choice of nets")

    # Clock nets of the routed design for each clock signal. A register behind a new clock gate
    # hangs on the gate's own output, which the layout gives leaves where it has many loads.
    clock_candidates = {}
    tree_pins = []
    for instance, pin, signature in design.clock_pins:
        clock_candidates[signature] = design.available.get(signature, [])
        if clock_candidates[signature]:
            tree_pins.append((instance, pin, signature))
            continue
        key = signatures.keys[signature]
        if key[0] != "out" or key[1] not in design.new_cells:
            sys.exit(f"eco_diff: no clock net in the routed design for {instance}/{pin}")
        net = design.provide(signature, new_signatures)[1]
        if instance in design.new_cells:
            design.new_cells[instance][1][pin] = net
        else:
            sys.exit(f"eco_diff: {instance}/{pin} of the routed design would hang on a new clock gate")
    design.clock_pins = tree_pins

    # apply to the routed netlist
    seeds = []
    for name in dropped:
        _, pins = routed.instances[name]
        seeds += [net for pin, net in pins.items() if net is not None]
        del routed.instances[name]
    for instance, pin, net in rewires:
        if instance == "port":
            sys.exit(f"eco_diff: output port {pin} would need a new driver, which this script does not do")
        seeds.append(routed.instances[instance][1].get(pin))
        routed.instances[instance][1][pin] = net
    for name, (master, pins, _) in design.new_cells.items():
        routed.instances[name] = (master, dict(pins))
    for instance, pin, signature in design.clock_pins:
        if instance not in design.new_cells:
            seeds.append(routed.instances[instance][1].get(pin))
        routed.instances[instance][1][pin] = clock_candidates[signature][0]
    routed.connect()
    removed_masters = {name: cell for name, (cell, _) in routed.instances.items()}
    removed = sweep(design, seeds)
    removed_old = [name for name in removed if name not in design.new_cells]
    ties_removed = sum(1 for name in removed_old if name in removed_masters and removed_masters[name].startswith("sg13g2_tie"))
    removed_new = [name for name in removed if name in design.new_cells]
    for name in removed_new:
        del design.new_cells[name]
    say(f"{len(removed_old)} cells of the routed design left without loads and removed, {len(dropped)} registers dropped")

    # check every endpoint against the new synthesis
    final_signatures = net_signatures(routed, signatures)
    final_endpoints = endpoints(routed, skip_pins=SCAN_PINS, skip_ports=SCAN_PORTS)
    wrong = []
    for key, net in new_endpoints.items():
        if key[0] == "port" and any(re.fullmatch(pattern, key[1]) for pattern in SCAN_PORTS):
            continue
        if key not in final_endpoints:
            wrong.append((key, "missing"))
            continue
        got = signature_of(final_signatures, final_endpoints[key])
        if status[key] in ("same", "remapped"):
            if key in routed_endpoints and got != signature_of(routed_signatures, routed_endpoints[key]):
                wrong.append((key, "disturbed"))
        elif got != signature_of(new_signatures, net):
            wrong.append((key, "differs from the new synthesis"))
    for key, reason in wrong[:20]:
        say(f"ERROR {key[0]}/{key[1]}: {reason}")
    if wrong:
        sys.exit(f"eco_diff: {len(wrong)} endpoints are wrong after the edits")
    say("every endpoint carries the new synthesis's cone, or its routed one where unchanged")

    # change list for the layout script
    with open(arguments.changes, "w") as handle:
        handle.write("# generated by scripts/eco_diff.py\n")
        used_nets = set()
        for name, (master, pins, _) in design.new_cells.items():
            used_nets.update(pins.values())
        for instance, pin, net in rewires:
            used_nets.add(net)
        for net in design.new_nets:
            if net in used_nets:
                handle.write(f"net {quote(net)}\n")
        for name, (master, pins, source) in design.new_cells.items():
            handle.write(f"cell {quote(name)} {master}\n")
        for name in dropped + removed_old:
            handle.write(f"delete {quote(name)}\n")
        for instance, pin, net in rewires:
            if instance in routed.instances:
                handle.write(f"connect {quote(instance)} {quote(pin)} {quote(net)}\n")
        for name, (master, pins, _) in design.new_cells.items():
            for pin, net in pins.items():
                handle.write(f"connect {quote(name)} {quote(pin)} {quote(net)}\n")
        for instance, pin, candidates in design.choices:
            if instance in routed.instances:
                handle.write(f"choose {quote(instance)} {quote(pin)} {{{' '.join(quote(c) for c in candidates)}}}\n")
        for instance, pin, signature in design.clock_pins:
            candidates = clock_candidates[signature]
            handle.write(f"clock {quote(instance)} {quote(pin)} {{{' '.join(quote(c) for c in candidates)}}}\n")
        for name in design.scan_flops:
            handle.write(f"scan {quote(name)}\n")
    say(f"wrote {arguments.changes}")

    # the edited netlist, for an early equivalence check; the new flops' scan inputs wait for the
    # stitching, so they are tied off here
    for name in design.scan_flops:
        routed.instances[name][1].setdefault("SCD", "1'b0")
    write_netlist(routed, arguments.netlist, "siarnaq_adr")
    say(f"wrote {arguments.netlist}")

    # summary
    by_unit = Counter(unit_of(source or name) for name, (_, _, source) in design.new_cells.items())
    report = {
        "endpoints": dict(counts),
        "endpoints_gone": len(gone),
        "restructured_by_repair": len(mismatched),
        "proof_rounds": proof_rounds,
        "registers_added": len(added),
        "registers_dropped": len(dropped),
        "cells_added": len(design.new_cells),
        "cells_added_by_unit": dict(by_unit),
        "cells_removed": len(removed_old) + len(dropped),
        "ties_removed": ties_removed,
        "pins_rewired": len(requests),
        "rewire_points": len(points),
        "clock_pins": len(design.clock_pins),
        "scan_flops": len(design.scan_flops),
        "choices": len(design.choices),
        "seconds": round(time.time() - start, 1),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
    for key, value in report.items():
        say(f"{key}: {value}")


def escape(name):
    if name.startswith("1'b") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def write_netlist(netlist, path, top):
    """Write the flat netlist back as Verilog, bus pins as concatenations."""
    buses = defaultdict(list)
    order = []
    for port in netlist.ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        base = match.group(1) if match else port
        if base not in order:
            order.append(base)
        if match:
            buses[base].append(int(match.group(2)))
    lines = [f"module {top} ({', '.join(order)});"]
    for base in order:
        direction = netlist.ports[f"{base}[{buses[base][0]}]"] if base in buses else netlist.ports[base]
        width = f"[{max(buses[base])}:{min(buses[base])}] " if base in buses else ""
        lines.append(f"  {direction} {width}{base};")
    nets = set()
    for _, pins in netlist.instances.values():
        nets.update(net for net in pins.values() if net is not None and not net.startswith("1'b"))
    for net in sorted(nets - set(netlist.ports)):
        lines.append(f"  wire {escape(net)};")
    for name, (cell, pins) in netlist.instances.items():
        grouped = defaultdict(dict)
        connections = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                grouped[match.group(1)][int(match.group(2))] = net
            elif net is not None:
                connections.append(f".{pin}({escape(net)})")
        for bus, bits in grouped.items():
            text = ", ".join(escape(bits[bit]) if bits.get(bit) else "1'bz" for bit in range(max(bits), -1, -1))
            connections.append(f".{bus}({{{text}}})")
        lines.append(f"  {cell} {escape(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
