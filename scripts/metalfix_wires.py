#!/usr/bin/env python3
"""Wires of the metal-only change: trims of the nets that lose pins, and the routes of the new nets"""

import argparse
import json
import re
import sys

LOWER_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def say(message):
    print(f"metalfix_wires: {message}", flush=True)


# LEF: layer widths, via shapes and pin shapes

def read_lef(paths):
    widths = {}
    areas = {}
    vias = {}
    pins = {}
    sizes = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "LAYER" and words[1] in ROUTING:
                layer = words[1]
                index += 1
                while not lines[index].split()[:2] == ["END", layer]:
                    inner = lines[index].split()
                    if len(inner) >= 2 and inner[0] == "WIDTH" and layer not in widths:
                        widths[layer] = float(inner[1])
                    if len(inner) >= 2 and inner[0] == "AREA":
                        areas[layer] = float(inner[1])
                    index += 1
            elif len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while not (lines[index].split()[:1] == ["END"] and lines[index].split()[1:2] == [name]):
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                    index += 1
                vias[name] = shapes
            elif len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
                index += 1
                pin = None
                layer = None
                while not lines[index].split()[:2] == ["END", macro]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        sizes[macro] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin:
                        pins.setdefault((macro, pin), []).append((layer, tuple(float(value) for value in inner[1:5])))
                    elif inner[:1] == ["POLYGON"] and pin:
                        values = [float(value) for value in inner[1:]]
                        xs, ys = values[0::2], values[1::2]
                        pins.setdefault((macro, pin), []).append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif inner[:2] == ["END", pin]:
                        pin = None
                    index += 1
            index += 1
    read_lef.areas = areas
    return widths, vias, pins, sizes


def place(rect, size, location, orient, units):
    """A rectangle of a cell in microns, placed at a DEF location and orientation, in database units."""
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return tuple(round(value * units) + offset for value, offset in zip(box, (location[0], location[1]) * 2))


# DEF: the nets section as entries, and the routing of one net as elements

def split_def(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body = text[start + 1:end + 1]
    header, _, rest = body.partition("\n")
    entries = re.split(r"\n(?=    - )", "\n" + rest)
    entries = [entry.strip("\n") for entry in entries if entry.strip()]
    names = [entry.split()[1] for entry in entries]
    return text[:start + 1], header, entries, names, text[end + 1:]


def read_components(text, units_only=False):
    components = {}
    inside = False
    for line in text.split("\n"):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    return components


def parse_entry(entry, vias):
    """Connections and routing elements of a net entry."""
    head, _, routing = entry.partition("+ ROUTED")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    elements = []
    if not routing:
        return connections, elements, head, ""
    routing, _, tail = routing.partition(";")
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    position = 0
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW":
            layer = None
            position += 1
            continue
        if layer is None:
            layer = token
            position += 1
            previous = None
            continue
        if token == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                values.append(tokens[position])
                position += 1
            position += 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = None if len(values) < 3 else int(values[2])
            point = (x, y, extension)
            if previous is not None:
                elements.append({"kind": "segment", "layer": layer, "points": (previous, point)})
            previous = point
            continue
        if token == "RECT":
            values = [int(value) for value in tokens[position + 2:position + 6]]
            elements.append({"kind": "rect", "layer": layer, "point": previous, "offsets": tuple(values)})
            position += 7
            continue
        if token == "VIRTUAL":
            values = tokens[position + 2:position + 4]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            elements.append({"kind": "virtual", "layer": layer, "points": (previous, (x, y, None))})
            previous = (x, y, None)
            position += 5
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            raise ValueError(f"routing keyword {token} is not handled")
        if token == "TAPER":
            position += 1
            continue
        # a via at the last point; the path goes on in the via's other layer
        if token not in vias:
            raise ValueError(f"via {token} is not in the LEF")
        elements.append({"kind": "via", "layer": layer, "via": token, "point": previous})
        metals = via_layers(vias[token])
        layer = metals[-1] if layer == metals[0] else metals[0]
        position += 1
    return connections, elements, head, tail


def via_layers(shapes):
    return [layer for layer, _ in shapes]


def element_rects(element, widths, vias, units):
    if element["kind"] == "via":
        x, y = element["point"][:2]
        return [(layer, (x + round(r[0] * units), y + round(r[1] * units), x + round(r[2] * units), y + round(r[3] * units)))
                for layer, r in vias[element["via"]]]
    if element["kind"] == "rect":
        x, y = element["point"][:2]
        dx0, dy0, dx1, dy1 = element["offsets"]
        return [(element["layer"], (x + dx0, y + dy0, x + dx1, y + dy1))]
    (x0, y0, e0), (x1, y1, e1) = element["points"]
    half = round(widths[element["layer"]] * units / 2) if element["kind"] == "segment" else 0
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if element["kind"] == "virtual":
        e0 = e1 = 0
    if x0 == x1:
        low, high = (y0, e0), (y1, e1)
        if y0 > y1:
            low, high = high, low
        return [(element["layer"], (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))]
    low, high = (x0, e0), (x1, e1)
    if x0 > x1:
        low, high = high, low
    return [(element["layer"], (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half))]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def element_layers(element, vias):
    if element["kind"] == "via":
        return via_layers(vias[element["via"]])
    return [element["layer"]]


def write_element(element):
    if element["kind"] == "via":
        x, y = element["point"][:2]
        return f"{element['layer']} ( {x} {y} ) {element['via']}"
    if element["kind"] == "rect":
        x, y = element["point"][:2]
        return f"{element['layer']} ( {x} {y} ) RECT ( {' '.join(str(value) for value in element['offsets'])} )"
    words = []
    for x, y, extension in element["points"]:
        words.append(f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )")
    if element["kind"] == "virtual":
        return f"{element['layer']} {words[0]} VIRTUAL {words[1]}"
    return f"{element['layer']} {' '.join(words)}"


def pin_rects(instance, pin, components, pins, sizes, units):
    master, location, orient = components[instance]
    return [(layer, place(rect, sizes[master], location, orient, units)) for layer, rect in pins.get((master, pin), [])]


def trim(arguments):
    with open(arguments.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias, pins, sizes = read_lef(arguments.lef)
    areas = read_lef.areas
    components = read_components(text)
    with open(arguments.map) as handle:
        change = json.load(handle)
    removed = {}
    for edit in change["edits"]:
        if edit["from"]:
            removed.setdefault(edit["from"], []).append((edit["instance"], edit["pin"]))
    prefix, header, entries, names, suffix = split_def(text)
    index_of = {name.replace("\\", ""): index for index, name in enumerate(names)}
    summary = {}
    bridges = []
    clearance = round(arguments.clearance * units)
    patches = []
    for net, lost in sorted(removed.items()):
        index = index_of[net]
        connections, elements, head, tail = parse_entry(entries[index], vias)
        terminals = []
        for instance, pin in connections:
            if instance == "PIN":
                sys.exit(f"metalfix_wires: {net} reaches a port, which the trim does not handle")
            key = instance.replace("\\", "")
            if (key, pin) in [(item[0], item[1]) for item in lost]:
                continue
            terminals += pin_rects(instance, pin, components, pins, sizes, units)
        lost_rects = []
        for instance, pin in lost:
            escaped = next(name for name in components if name.replace("\\", "") == instance)
            lost_rects += pin_rects(escaped, pin, components, pins, sizes, units)
        rects = [element_rects(element, widths, vias, units) for element in elements]
        neighbours = [set() for _ in elements]
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if any(layer_a == layer_b and touch(a, b) for layer_a, a in rects[first] for layer_b, b in rects[second]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        lower = [all(layer in LOWER_LAYERS for layer in element_layers(element, vias)) for element in elements]
        on_terminal = [any(layer_a == layer_b and touch(a, b) for layer_a, a in rects[item] for layer_b, b in terminals)
                       for item in range(len(elements))]
        # Walk back from each lost pin and drop the lower-layer pieces that only led there: a piece
        # goes when the pieces it touches stay joined without it, and no pin or upper layer needs it.
        alive = set(range(len(elements)))
        anchors = {item for item in alive if not lower[item]}
        if len(connections) >= 2:
            anchors |= {item for item in alive if on_terminal[item]}
        else:
            say(f"{net}: only its driver is left, so its lower-layer wires go")
        open_before = sum(1 for item in alive if not on_terminal[item] and len(neighbours[item]) <= 1)

        def parts(keep):
            count = 0
            seen = set()
            for anchor in anchors & keep:
                if anchor in seen:
                    continue
                count += 1
                stack = [anchor]
                while stack:
                    item = stack.pop()
                    if item in seen:
                        continue
                    seen.add(item)
                    stack.extend(neighbours[item] & keep)
            return count

        def dead_end(item):
            live = neighbours[item] & alive
            if item in anchors:
                return False
            if len(live) <= 1:
                return True
            return parts(alive - {item}) == parts(alive) and all(
                other in anchors or len(neighbours[other] & (alive - {item})) > 0 for other in live) and \
                joined(live, alive - {item})

        def joined(group, keep):
            group = list(group)
            stack = [group[0]]
            seen = set()
            while stack:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                stack.extend(neighbours[item] & keep)
            return all(other in seen for other in group)

        queue = [item for item in alive
                 if any(layer_a == layer_b and touch(a, b) for layer_a, a in rects[item] for layer_b, b in lost_rects)]
        if len(connections) < 2:
            queue = sorted(alive)
        while queue:
            item = queue.pop()
            if item not in alive or not dead_end(item):
                continue
            alive.discard(item)
            queue.extend(neighbours[item] & alive)
        # Lower pieces of the net that stay near a lost pin would keep the pin's new net from
        # reaching it. They go too, the rest is trimmed again, and the router joins the parts that
        # are left (a bridge), each at a pin of its own on an open end.
        zones = [(layer, (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
                 for layer, box in lost_rects]
        blocking = {item for item in alive if lower[item] and not on_terminal[item]
                    and any(layer in ("Metal1", "Metal2") and touch(rect, zone) for layer, rect in rects[item] for _, zone in zones)}
        ends = []
        if blocking:
            cut = [rect for item in blocking for _, rect in rects[item]]
            alive -= blocking
            queue = sorted({other for item in blocking for other in neighbours[item]} & alive)
            while queue:
                item = queue.pop()
                if item not in alive or not dead_end(item):
                    continue
                alive.discard(item)
                queue.extend(neighbours[item] & alive)
            groups = []
            left = set(alive)
            while left:
                stack = [left.pop()]
                group = set(stack)
                while stack:
                    item = stack.pop()
                    for other in neighbours[item] & alive:
                        if other not in group:
                            group.add(other)
                            stack.append(other)
                left -= group
                groups.append(group)
            centre = ((min(r[0] for r in cut) + max(r[2] for r in cut)) / 2, (min(r[1] for r in cut) + max(r[3] for r in cut)) / 2)
            if len(groups) > 1:
                for group in groups:
                    candidates = []
                    for item in group:
                        element = elements[item]
                        if element["kind"] == "via":
                            for layer in element_layers(element, vias):
                                if layer not in ("Metal1", "Metal2", "Metal3") or (layer == "Metal1" and on_terminal[item]):
                                    continue
                                if any(layer in element_layers(elements[other], vias) and
                                       any(la == layer and lb == layer and touch(a, b) for la, a in rects[item] for lb, b in rects[other])
                                       for other in neighbours[item] & alive):
                                    continue
                                candidates.append((element["point"][0], element["point"][1], layer))
                        elif element["kind"] == "segment" and element["layer"] in ("Metal1", "Metal2", "Metal3"):
                            for point in element["points"]:
                                touching = [other for other in neighbours[item] & alive
                                            if any(la == element["layer"] and touch(a, b) for la, a in rects[other]
                                                   for b in [(point[0] - 1, point[1] - 1, point[0] + 1, point[1] + 1)])]
                                if not touching:
                                    candidates.append((point[0], point[1], element["layer"]))
                    if not candidates:
                        sys.exit(f"metalfix_wires: a part of {net} has no open end for the router to join")
                    ends.append(list(min(candidates, key=lambda c: (c[0] - centre[0]) ** 2 + (c[1] - centre[1]) ** 2)))
                bridges.append({"net": net, "ends": ends})
                say(f"{net}: {len(blocking)} pieces near a lost pin go, and the router joins its {len(groups)} parts at {ends}")
        # An upper via whose Metal3 wire went keeps a patch of Metal3 of the layer's least area.
        for item in sorted(alive):
            element = elements[item]
            if element["kind"] != "via" or lower[item] or "Metal3" not in element_layers(element, vias):
                continue
            if any("Metal3" in element_layers(elements[other], vias) for other in neighbours[item] & alive):
                continue
            if [element["point"][0], element["point"][1], "Metal3"] in ends:
                continue
            half_length = round(areas["Metal3"] / widths["Metal3"] * units / 2 / 10 + 1) * 10
            half_width = round(widths["Metal3"] * units / 2)
            patch = {"kind": "rect", "layer": "Metal3", "point": element["point"],
                     "offsets": (-half_length, -half_width, half_length, half_width)}
            elements.append(patch)
            rects.append(element_rects(patch, widths, vias, units))
            neighbours.append({item})
            neighbours[item].add(len(elements) - 1)
            on_terminal.append(False)
            lower.append(True)
            alive.add(len(elements) - 1)
            patches.append({"net": net, "point": element["point"][:2]})
            say(f"{net}: a Metal3 patch keeps the least area under the upper via at {element['point'][:2]}")
        kept = [elements[item] for item in sorted(alive)]
        # the lost pins must be free of the net's remaining wires
        shorted = [item for item in alive
                   if any(layer_a == layer_b and touch(a, b) for layer_a, a in rects[item] for layer_b, b in lost_rects)]
        if shorted:
            sys.exit(f"metalfix_wires: {net} still touches a pin it lost after the trim")
        dropped = [elements[item] for item in range(len(elements)) if item not in alive]
        by_layer = {}
        for element in dropped:
            for layer in element_layers(element, vias):
                by_layer[layer] = by_layer.get(layer, 0) + 1
        open_after = sum(1 for item in alive if not on_terminal[item] and len(neighbours[item] & alive) <= 1)
        summary[net] = {"elements": len(elements), "kept": len(kept), "dropped_by_layer": by_layer,
                        "open_ends_before": open_before, "open_ends_after": open_after}
        say(f"{net}: {len(elements)} routing elements, {len(dropped)} dropped {by_layer}, open ends "
            f"{open_before} before and {open_after} after")
        if kept:
            routing = "\n      + ROUTED " + "\n      NEW ".join(write_element(element) for element in kept)
        else:
            routing = ""
        entries[index] = head.rstrip() + routing + (" ;" if not tail.strip() else tail.rstrip() + " ;")
    with open(arguments.out, "w") as handle:
        handle.write(prefix + header + "\n" + "\n".join(entries) + "\n" + suffix)
    with open(arguments.report, "w") as handle:
        json.dump({"nets": summary, "bridges": bridges, "metal3_patches": patches}, handle, indent=2)
    with open(arguments.bridges, "w") as handle:
        for bridge in bridges:
            for x, y, layer in bridge["ends"]:
                handle.write(f"{bridge['net']} {x} {y} {layer}\n")
    say(f"trimmed {len(summary)} nets into {arguments.out}, {len(bridges)} to bridge")


def append_routing(entry, elements):
    """The entry with more routing elements, each a path of its own."""
    body = entry.rstrip()
    if body.endswith(";"):
        body = body[:-1].rstrip()
    words = [write_element(element) for element in elements]
    if "+ ROUTED" in body:
        return body + "".join(f"\n      NEW {word}" for word in words) + " ;"
    return body + "\n      + ROUTED " + "\n      NEW ".join(words) + " ;"


def splice(arguments):
    with open(arguments.def_path) as handle:
        base = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    prefix, header, entries, names, suffix = split_def(base)
    _, _, routed_entries, routed_names, _ = split_def(routed)
    routed_by_name = {name.replace("\\", ""): entry for name, entry in zip(routed_names, routed_entries)}
    with open(arguments.map) as handle:
        change = json.load(handle)
    with open(arguments.trim_report) as handle:
        bridged = {bridge["net"] for bridge in json.load(handle)["bridges"]}
    _, vias, _, _ = read_lef(arguments.lef)
    wanted = set(change["nets_gaining_pins"]) | bridged
    report = {}
    for index, name in enumerate(names):
        plain = name.replace("\\", "")
        if plain not in wanted:
            continue
        entry = routed_by_name.get(plain)
        if entry is None or "+ ROUTED" not in entry:
            sys.exit(f"metalfix_wires: the router left {plain} without wires")
        _, elements, _, _ = parse_entry(entry, vias)
        layers = sorted({element["layer"] if element["kind"] != "via" else element["via"] for element in elements})
        outside = [layer for layer in layers
                   if not (layer in ("Metal1", "Metal2", "Metal3") or re.match(r"Via[12]_", layer))]
        if outside:
            sys.exit(f"metalfix_wires: {plain} uses {outside}, outside Metal1 to Metal3")
        if plain in bridged:
            entries[index] = append_routing(entries[index], elements)
        else:
            entries[index] = entry
        report[plain] = {"elements": len(elements), "layers": layers, "bridge": plain in bridged}
        wanted.discard(plain)
    if wanted:
        sys.exit(f"metalfix_wires: nets {sorted(wanted)} are missing from the layout")
    with open(arguments.out, "w") as handle:
        handle.write(prefix + header + "\n" + "\n".join(entries) + "\n" + suffix)
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
    say(f"spliced the routes of {len(report) - len(bridged)} new nets and {len(bridged)} bridges into {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Trim and splice the wires of the metal-only change.")
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="drop the wires that led to pins a net lost")
    trim_parser.add_argument("def_path", help="DEF after the pin edits")
    trim_parser.add_argument("--map", required=True, help="summary of the change list")
    trim_parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    trim_parser.add_argument("--out", required=True, help="DEF with the trimmed nets")
    trim_parser.add_argument("--report", required=True, help="summary as JSON")
    trim_parser.add_argument("--bridges", required=True, help="ends of the parts for the router to join")
    trim_parser.add_argument("--clearance", type=float, default=0.4, help="room kept free around a lost pin, in um")
    splice_parser = commands.add_parser("splice", help="take the routes of the new nets into the DEF")
    splice_parser.add_argument("def_path", help="DEF with the trimmed nets")
    splice_parser.add_argument("--routed", required=True, help="DEF of the routing session")
    splice_parser.add_argument("--map", required=True, help="summary of the change list")
    splice_parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    splice_parser.add_argument("--trim-report", required=True, help="summary of the trim, with the bridges")
    splice_parser.add_argument("--out", required=True, help="DEF with every wire of the change")
    splice_parser.add_argument("--report", required=True, help="summary as JSON")
    arguments = parser.parse_args()
    if arguments.command == "trim":
        trim(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
