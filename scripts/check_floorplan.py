#!/usr/bin/env python3
"""Floorplan check of the placed design."""

import csv
import math
import os
import re
import sys
from collections import defaultdict

PYRAMID = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLOCK_PIN_LIMIT = 50.0
FIRST_STAGE = [re.compile(r".*\.meta(\[\d+\])?($|\$).*")]
SKIPPED_AREA = ("sg13g2_fill", "sg13g2_decap")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def note(message):
    print(f"check_floorplan: {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, sizes, directions):
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[(macro, pin)] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "net_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:2] + numbers[-2:]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), words[2]))
            for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            words = text.split()
            if match:
                design["components"][match.group(1)] = (match.group(2), int(match.group(3)),
                                                        int(match.group(4)), match.group(5))
            else:
                design["components"][words[1]] = (words[2], None, None, None)
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            design["pins"][name] = (layer.group(1) if layer else None,
                                    (int(place.group(1)), int(place.group(2))) if place else None)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
    return design


def plain(name):
    return name.replace("\\", "")


def main():
    root = os.getcwd()
    def_path = sys.argv[1] if len(sys.argv) > 1 else "build/place/siarnaq_adr.placed.def"
    settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/flow.mk"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                   "ihp-sg13g2/libs.ref/sg13g2_sram"))
    settings = read_settings(os.path.join(root, settings_path))
    for key in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_TOLERANCE", "MACRO_HALO", "MACRO_CHANNEL",
                "ROUTING_LAYERS", "PIN_ORDER", "SCAN_CHAINS"):
        if key not in settings:
            sys.exit(f"check_floorplan: FAIL {settings_path} does not set {key}")

    # libraries and the layout
    sizes, directions = {}, {}
    for lef in (f"{platform}/lef/sg13g2_stdcell.lef", f"{sram}/lef/{PYRAMID}.lef", f"{sram}/lef/{BANK}.lef"):
        read_lef(lef, sizes, directions)
    note(f"reading {def_path}")
    design = read_def(def_path)
    dbu = design["dbu"]
    components = design["components"]

    # utilization of cells and macros over the core
    rows = design["rows"]
    if not rows:
        sys.exit("check_floorplan: FAIL the layout has no rows")
    site_width = sizes.get("CoreSite", (0.48, 3.78))[0]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * int(site_width * dbu) for r in rows), max(r[1] for r in rows) + int(3.78 * dbu))
    core_um = [v / dbu for v in core]
    core_area = (core_um[2] - core_um[0]) * (core_um[3] - core_um[1])
    area = 0.0
    for master, *_ in components.values():
        if master.startswith(SKIPPED_AREA):
            continue
        if master not in sizes:
            fail(f"no size for the master {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100 * area / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    tolerance = float(settings["FLOORPLAN_TOLERANCE"])
    note(f"core {core_um[2] - core_um[0]:.1f} x {core_um[3] - core_um[1]:.1f} um, utilization {utilization:.1f}% "
         f"(target {target:.0f} +- {tolerance:.0f})")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.1f}% is off {target:.0f}% by more than {tolerance:.0f} points")

    # macros by hierarchy
    boxes = {}
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master not in (PYRAMID, BANK):
            continue
        if x is None:
            fail(f"macro {plain(name)} is not placed")
            continue
        width, height = sizes[master]
        key = plain(name).replace("/", ".")
        boxes[key] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        macros[key] = orient
    expected = {"u_pyramid.u_mem1.u_macro": "N", "u_pyramid.u_mem0.u_macro": "FS"}
    for engine in range(4):
        expected[f"g_engine[{engine}].u_engine.u_bank1.u_macro"] = "N"
        expected[f"g_engine[{engine}].u_engine.u_bank0.u_macro"] = "FS"
    for name, orient in expected.items():
        if name not in boxes:
            fail(f"macro {name} is missing")
        elif macros[name] != orient:
            fail(f"macro {name} is {macros[name]}, not {orient} ({'R0' if orient == 'N' else 'MX'})")
    if failures:
        sys.exit(1)
    note(f"{len(boxes)} macros, R0 above their logic and MX below it")

    # regions from the data flow
    middle = (core_um[1] + core_um[3]) / 2
    mem0, mem1 = boxes["u_pyramid.u_mem0.u_macro"], boxes["u_pyramid.u_mem1.u_macro"]
    bank = {(e, b): boxes[f"g_engine[{e}].u_engine.u_bank{b}.u_macro"] for e in range(4) for b in (0, 1)}
    engine_left = min(box[0] for box in bank.values())
    if not (mem0[2] < engine_left and mem1[2] < engine_left):
        fail("the pyramid is not the westmost column")
    if not (mem0[3] <= mem1[1] and mem0[3] <= middle + 20 and mem1[1] >= middle - 20):
        fail("the pyramid sandwich does not sit at mid-height with mem1 above mem0")
    for e in range(4):
        lower, upper = bank[(e, 0)], bank[(e, 1)]
        if not (lower[3] < upper[1] and abs(lower[0] - upper[0]) < 1):
            fail(f"engine {e} is not a sandwich of bank0 below bank1")
        half_ok = upper[3] <= middle + 1 if e < 2 else lower[1] >= middle - 1
        if not half_ok:
            fail(f"engine {e} lies outside its half of the core")
    if not (bank[(0, 0)][2] < bank[(1, 0)][0] and bank[(2, 0)][2] < bank[(3, 0)][0]):
        fail("engines 0 and 2 are not west of engines 1 and 3")
    note("pyramid at the west mid-height, engines 0 and 1 below, 2 and 3 above, 0 and 2 west")

    # channels and keep-outs
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    columns = sorted({round(box[0], 2): box for box in boxes.values()}.values(), key=lambda box: box[0])
    edges = [(mem0[2], bank[(0, 0)][0]), (bank[(0, 0)][2], bank[(1, 0)][0]), (bank[(1, 0)][2], core_um[2])]
    for left, right in edges:
        if right - left < channel:
            fail(f"the channel from x {left:.1f} to {right:.1f} is under {channel:.0f} um")
    for e in range(4):
        if bank[(e, 1)][1] - bank[(e, 0)][3] < channel:
            fail(f"engine {e}'s logic channel is under {channel:.0f} um")
    if bank[(2, 0)][1] - bank[(0, 1)][3] < channel:
        fail(f"the corridor is under {channel:.0f} um")
    note(f"{len(columns)} macro columns, channels at least {channel:.0f} um")
    names = sorted(boxes)
    for i, a in enumerate(names):
        box = boxes[a]
        if box[0] - core_um[0] < halo - 0.01 or box[1] - core_um[1] < halo - 0.01 \
                or core_um[2] - box[2] < halo - 0.01 or core_um[3] - box[3] < halo - 0.01:
            fail(f"macro {a} is closer than its halo to the core edge")
        for b in names[i + 1:]:
            other = boxes[b]
            gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
            if gap < 2 * halo:
                fail(f"macros {a} and {b} are {gap:.1f} um apart, under two halos")
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master in (PYRAMID, BANK) or x is None:
            continue
        width, height = sizes.get(master, (0, 0))
        cx0, cy0 = x / dbu, y / dbu
        for box in boxes.values():
            if cx0 < box[2] + halo and cx0 + width > box[0] - halo and cy0 < box[3] + halo and cy0 + height > box[1] - halo:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {plain(name)} lies inside a macro's halo")
                break
    if intruders > 5:
        fail(f"{intruders} cells in all lie inside macro halos")
    note(f"cells checked against the {halo:.0f} um halo")

    # pins on their edges
    die = [v / dbu for v in design["die"]]
    pin_edges = {}
    with open(settings["PIN_ORDER"]) as handle:
        for row in csv.DictReader(handle):
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", row["pin"].strip())
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                for i in range(low, high + 1):
                    pin_edges[f"{match.group(1)}[{i}]"] = row["edge"].strip()
            else:
                pin_edges[row["pin"].strip()] = row["edge"].strip()
    corridor = (bank[(0, 1)][3], bank[(2, 0)][1])
    pyramid_channel = (mem0[3], mem1[1])
    for name, (layer, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        edge = {True: "west"}.get(x <= 1.0) or ("east" if x >= die[2] - 1.0 else
                                                "south" if y <= 1.0 else "north" if y >= die[3] - 1.0 else "inside")
        wanted = pin_edges.get(name)
        if wanted is None:
            fail(f"pin {name} is not in the pin order")
        elif edge != wanted:
            fail(f"pin {name} is on the {edge} edge, not the {wanted}")
        if name.startswith("smp_") and not pyramid_channel[0] <= y <= pyramid_channel[1]:
            fail(f"pin {name} at y {y:.1f} is outside the pyramid channel")
        if name.startswith("rl_") and not corridor[0] <= y <= corridor[1]:
            fail(f"pin {name} at y {y:.1f} is outside the corridor")
        if name == "core_clk" and math.hypot(x, y) > CLOCK_PIN_LIMIT:
            fail(f"core_clk is {math.hypot(x, y):.1f} um from the southwest corner")
    missing = set(pin_edges) - set(design["pins"])
    for name in sorted(missing):
        fail(f"pin {name} of the order is not in the layout")
    note(f"{len(design['pins'])} pins checked against their edges and core_clk against {CLOCK_PIN_LIMIT:.0f} um of the southwest corner")

    # routing layers
    top = settings["ROUTING_LAYERS"].split("-")[-1]
    if LAYERS.index(top) > LAYERS.index("TopMetal1"):
        fail(f"the routing layers reach {top}")
    used = design["special_layers"] | design["net_layers"] | {layer for layer, _ in design["pins"].values() if layer}
    for layer in sorted(used):
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("TopMetal1"):
            fail(f"the layout uses {layer}")
    note(f"routing layers up to {top}, nothing above TopMetal1")

    # scan chains traced through the nets
    driver_of, loads_of, net_of = {}, defaultdict(list), {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port_direction = "INPUT" if not pin.startswith(("scan_out", "rl_", "ahb_hr")) else "OUTPUT"
                (driver_of.__setitem__(net, (inst, pin)) if port_direction == "INPUT" else loads_of[net].append((inst, pin)))
                continue
            master = components.get(inst, ("?",))[0]
            if directions.get((master, pin)) == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                return "undriven"
            source, pin = driver_of[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            following = "CLK" if (source, "CLK") in net_of else "A"
            if (source, following) not in net_of or not re.match(r"sg13g2_(buf|inv|slgcp|lgcp|clkbuf|clkinv)", master):
                return f"logic {plain(source)}"
            net = net_of[(source, following)]
        return "unknown"

    def next_in_chain(net):
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("PIN", pin)
                master = components.get(inst, ("?",))[0]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    return (inst, pin)
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    out = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return None

    chain_count = int(settings["SCAN_CHAINS"])
    found_chains = 0
    chained = 0
    for index in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            fail(f"scan_in[{index}] drives nothing")
            continue
        flops, clocks, end = [], set(), None
        for _ in range(100000):
            step = next_in_chain(net)
            if step is None:
                break
            if step[0] == "PIN":
                end = step[1]
                break
            flops.append(step[0])
            clocks.add(clock_root(step[0]))
            net = net_of.get((step[0], "Q"))
        if end != f"scan_out[{index}]":
            fail(f"chain {index} from scan_in[{index}] ends at {end}, not scan_out[{index}]")
            continue
        found_chains += 1
        chained += len(flops)
        if len(clocks) != 1:
            fail(f"chain {index} mixes the clocks {', '.join(sorted(clocks))}")
        if flops and any(p.match(plain(flops[-1])) for p in FIRST_STAGE):
            fail(f"chain {index} ends on the synchronizer first stage {plain(flops[-1])}")
        note(f"chain {index}: {len(flops)} flops on {', '.join(sorted(clocks))}")
    scan_flops = sum(1 for master, *_ in components.values() if master.startswith("sg13g2_sdf"))
    if found_chains != chain_count:
        fail(f"{found_chains} chains found, not {chain_count}")
    if chained != scan_flops:
        fail(f"{chained} of {scan_flops} scan flops are on the chains")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
