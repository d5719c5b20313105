#!/usr/bin/env python3
"""Abstract against the routed layout."""

import argparse
import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal, InvalidOperation

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
FREE_LAYERS = ["TopVia2", "TopMetal2"]
EDGES = ("west", "east", "south", "north")
WORD = re.compile(r'"[^"]*"|;|[^\s;]+')

# Lengths are kept as integers in nanometres, the GDS database unit.
NM_PER_UM = 1000


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in WORD.findall(line.split("#", 1)[0]):
                    self.items.append((number, word))
        self.at = 0

    def error(self, message):
        line = self.items[min(self.at, len(self.items) - 1)][0] if self.items else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def done(self):
        return self.at >= len(self.items)

    def peek(self):
        if self.done():
            self.error("the file ends early")
        return self.items[self.at][1]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.at -= 1
            self.error(f"'{word}' expected, found '{self.peek()}'")

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.take()


def microns(words, reader, units=1):
    try:
        values = [Decimal(word) * NM_PER_UM / units for word in words]
    except InvalidOperation:
        reader.error(f"a number expected in {' '.join(words)}")
    if any(value != value.to_integral_value() for value in values):
        reader.error(f"a coordinate off the 1 nm grid in {' '.join(words)}")
    return [int(value) for value in values]


def box(points):
    (x1, y1), (x2, y2) = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF

def read_geometry(reader, shapes, end_word):
    layer = None
    while (word := reader.take()) != end_word:
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.error("LAYER without a name")
            layer = words[0]
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                reader.error("RECT without a layer or with other than four numbers")
            x1, y1, x2, y2 = microns(words, reader)
            shapes.append((layer, box([(x1, y1), (x2, y2)])))
        elif word in ("WIDTH", "CLASS"):
            pass
        else:
            reader.error(f"{word} is not read in a PORT or OBS by this check")


def read_lef(path):
    reader = Tokens(path)
    macro = {"name": None, "class": None, "size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obstructions": []}
    while not reader.done():
        word = reader.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
            reader.statement()
        elif word == "UNITS":
            while reader.take() != "END":
                reader.statement()
            reader.expect("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            reader.skip_block("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            if macro["name"] is not None:
                reader.error("a second MACRO")
            macro["name"] = reader.take()
            read_macro(reader, macro)
        elif word == "END":
            reader.expect("LIBRARY")
            if not reader.done():
                reader.error("text after END LIBRARY")
        else:
            reader.error(f"{word} is not read at the top of a LEF by this check")
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


def read_macro(reader, macro):
    while True:
        word = reader.take()
        if word == "END":
            reader.expect(macro["name"])
            return
        if word == "PIN":
            pin = Pin(reader.take())
            if pin.name in macro["pins"]:
                reader.error(f"pin {pin.name} appears twice")
            macro["pins"][pin.name] = pin
            read_pin(reader, pin)
        elif word == "OBS":
            read_geometry(reader, macro["obstructions"], "END")
        else:
            words = reader.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
            elif word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    reader.error("SIZE is not 'w BY h'")
                macro["size"] = tuple(microns([words[0], words[2]], reader))
            elif word == "ORIGIN":
                macro["origin"] = tuple(microns(words[:2], reader))
            elif word == "FOREIGN":
                offset = microns(words[1:3], reader) if len(words) >= 3 else [0, 0]
                macro["foreign"] = (words[0], tuple(offset))
            elif word not in ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
                reader.error(f"{word} is not read in a MACRO by this check")


def read_pin(reader, pin):
    while True:
        word = reader.take()
        if word == "END":
            reader.expect(pin.name)
            return
        if word == "PORT":
            read_geometry(reader, pin.shapes, "END")
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin.direction = words[0]
        elif word == "USE":
            pin.use = words[0]
        elif not (word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                                                            "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")):
            reader.error(f"{word} is not read in a PIN by this check")


# DEF

DEF_SECTIONS = {"VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS", "SCANCHAINS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
DEF_IGNORED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}

# turn a DEF pin's shapes by its orientation
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class DefReader:
    def __init__(self, path):
        self.path = path
        self.number = 0
        self.units = None

    def error(self, message):
        raise ParseError(f"{self.path}:{self.number}: {message}")

    def points(self, words):
        if self.units is None:
            self.error("a point before UNITS")
        if len(words) < 4 or words[0] != "(" or words[3] != ")":
            self.error("a point ( x y ) expected")
        return tuple(microns(words[1:3], self, self.units)), words[4:]


def read_def(path):
    reader = DefReader(path)
    design = {"name": None, "die": None, "rows": [], "pins": {}}
    pending = []
    skipping = None
    in_pins = False
    declared = None
    ended = False
    with open(path) as handle:
        for reader.number, line in enumerate(handle, 1):
            if skipping:
                if line.split()[:2] == ["END", skipping]:
                    skipping = None
                continue
            text = line.split("#", 1)[0]
            first = text.split()[:2]
            if not pending and first:
                if first[0] in DEF_SECTIONS:
                    skipping = first[0]
                    continue
                if first[0] == "END":
                    if first[1:] == ["PINS"] and in_pins:
                        in_pins = False
                    elif first[1:] == ["DESIGN"]:
                        ended = True
                        break
                    else:
                        reader.error(f"unexpected {' '.join(first)}")
                    continue
            for word in WORD.findall(text):
                pending.append(word)
                if word == ";":
                    if in_pins:
                        read_def_pin(reader, pending, design)
                    elif pending[0] == "PINS":
                        in_pins = True
                        declared = int(pending[1])
                    else:
                        read_def_statement(reader, pending, design)
                    pending = []
    if skipping or in_pins or not ended:
        raise ParseError(f"{path}: the file ends before END DESIGN")
    if design["die"] is None or design["name"] is None:
        raise ParseError(f"{path}: no DESIGN or DIEAREA")
    if len(design["pins"]) != declared:
        raise ParseError(f"{path}: {len(design['pins'])} pins where PINS gives {declared}")
    return design


def read_def_statement(reader, words, design):
    keyword = words[0]
    if keyword in DEF_IGNORED:
        return
    if keyword == "DESIGN":
        design["name"] = words[1]
    elif keyword == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"]:
            reader.error("UNITS is not DISTANCE MICRONS")
        reader.units = int(words[3])
    elif keyword == "DIEAREA":
        first, rest = reader.points(words[1:])
        second, rest = reader.points(rest)
        if rest != [";"]:
            reader.error("only a rectangular DIEAREA is read by this check")
        design["die"] = box([first, second])
    elif keyword == "ROW":
        if reader.units is None:
            reader.error("ROW before UNITS")
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            reader.error("a ROW without DO, BY and STEP is not read by this check")
        x, y = microns(words[3:5], reader, reader.units)
        step_x, step_y = microns(words[11:13], reader, reader.units)
        design["rows"].append((x, y, int(words[7]), int(words[9]), step_x, step_y))
    else:
        reader.error(f"{keyword} is not read by this check")


def read_def_pin(reader, words, design):
    if words[0] != "-" or len(words) < 3:
        reader.error("a pin must begin with '- name'")
    pin = Pin(words[1])
    ports = []
    port = None
    at = 2
    while words[at] != ";":
        if words[at] != "+":
            reader.error(f"'+' expected in pin {pin.name}, found '{words[at]}'")
        option = words[at + 1]
        at += 2
        if option == "PORT" or (port is None and option in ("LAYER", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "place": None}
            ports.append(port)
            if option == "PORT":
                continue
        if option == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            first, rest = reader.points(words[at:])
            second, rest = reader.points(rest)
            at = len(words) - len(rest)
            port["shapes"].append((layer, box([first, second])))
        elif option in ("FIXED", "PLACED", "COVER"):
            point, rest = reader.points(words[at:])
            at = len(words) - len(rest)
            if words[at] not in ORIENT:
                reader.error(f"unknown orientation {words[at]} of pin {pin.name}")
            port["place"] = (point, words[at])
            at += 1
        elif option == "DIRECTION":
            pin.direction = words[at]
            at += 1
        elif option == "USE":
            pin.use = words[at]
            at += 1
        elif option in ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or option.startswith("ANTENNA"):
            while words[at] not in ("+", ";"):
                at += 1
        else:
            reader.error(f"+ {option} in pin {pin.name} is not read by this check")
    for port in ports:
        if port["place"] is None:
            reader.error(f"a port of pin {pin.name} is not placed")
        (origin_x, origin_y), orient = port["place"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
            corners = [(x + origin_x, y + origin_y) for x, y in corners]
            pin.shapes.append((layer, box(corners)))
    if pin.name in design["pins"]:
        reader.error(f"pin {pin.name} appears twice")
    design["pins"][pin.name] = pin


# pin order and kit views

def read_pin_order(path):
    order = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["edge", "pin"]:
            raise ParseError(f"{path}:1: the header is not 'edge,pin'")
        for number, row in enumerate(rows, 2):
            if len(row) != 2 or row[0].strip() not in EDGES:
                raise ParseError(f"{path}:{number}: not 'edge,pin' with a known edge")
            edge, name = row[0].strip(), row[1].strip()
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                names = [f"{match.group(1)}[{i}]" for i in range(first, last + step, step)]
            elif re.fullmatch(r"\w+", name):
                names = [name]
            else:
                raise ParseError(f"{path}:{number}: '{name}' is not a port or a bus range")
            for port in names:
                if port in order:
                    raise ParseError(f"{path}:{number}: {port} is listed twice")
                order[port] = edge
    return order


def read_layer_map(technology):
    root = ElementTree.parse(technology).getroot()
    name = root.findtext(".//lefdef/map-file")
    if not name:
        raise ParseError(f"{technology}: the technology names no layer map")
    path = name if os.path.isabs(name) else os.path.join(os.path.dirname(technology), name)
    layers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                raise ParseError(f"{path}:{number}: not 'name purposes layer datatype'")
            for purpose in words[1].split(","):
                layers.setdefault((words[0], purpose), []).append((int(words[2]), int(words[3])))
    return path, layers


def read_spacings(path, names):
    """Minimum spacing of each routing layer in nm, the first entry of its spacing table or its SPACING."""
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    spacings = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if name not in names:
            continue
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+[^;]*?\bWIDTH\s+(\S+)\s+(\S+)", body)
        plain = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)
        if table and Decimal(table.group(1)) != 0:
            raise ParseError(f"{path}: the spacing table of {name} does not begin at width 0")
        value = table.group(2) if table else plain.group(1) if plain else None
        if value is not None:
            try:
                spacings[name] = int(Decimal(value) * NM_PER_UM)
            except InvalidOperation:
                raise ParseError(f"{path}: the spacing of {name} is not a number: {value}")
    missing = [name for name in names if name not in spacings]
    if missing:
        raise ParseError(f"{path}: no spacing rule for {', '.join(missing)}")
    return spacings


def only_layer(layers, key):
    found = layers.get(key, [])
    if len(found) != 1:
        raise ParseError(f"the layer map gives {len(found)} layers for {key[0]} {key[1]}")
    return found[0]


def edge_of(shape, width, height):
    x1, y1, x2, y2 = shape
    touched = [edge for edge, hit in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if hit]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "none"


def region(boxes):
    result = db.Region()
    for x1, y1, x2, y2 in boxes:
        result.insert(db.Box(x1, y1, x2, y2))
    return result.merged()


def um(value):
    return f"{value / NM_PER_UM:.2f}"


class Checker:
    def __init__(self):
        self.failures = 0

    def __call__(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"check_abstract: FAIL {message}")
        return bool(condition)


def read_views(arguments):
    # read the LEF, the DEF and the pin order
    macro = read_lef(arguments.lef)
    print(f"check_abstract: LEF {arguments.lef}: macro {macro['name']}, {len(macro['pins'])} pins, "
          f"{len(macro['obstructions'])} obstruction shapes")
    design = read_def(arguments.def_file)
    print(f"check_abstract: DEF {arguments.def_file}: design {design['name']}, {len(design['pins'])} pins, "
          f"{len(design['rows'])} rows")
    order = read_pin_order(arguments.pin_order)
    print(f"check_abstract: pin order {arguments.pin_order}: {len(order)} ports")

    # find the kit's pin and text layers
    map_path, layer_map = read_layer_map(arguments.technology)
    layers = {"pin": {}, "label": {}, "drawing": {}, "free": set()}
    for name in ROUTING_LAYERS:
        layers["drawing"][name] = only_layer(layer_map, (name, "NET"))
        # Take the pin datatype that nets do not use, because the map sends pins to the drawing datatype too.
        own = [pair for pair in layer_map.get((name, "PIN"), []) if pair not in layer_map.get((name, "NET"), [])]
        if len(own) != 1:
            raise ParseError(f"{map_path}: no datatype for the pins of {name} alone")
        layers["pin"][name] = own[0]
        layers["label"][name] = only_layer(layer_map, ("NAME", f"{name}/PIN"))
    layers["die"] = only_layer(layer_map, ("DIEAREA", "ALL"))
    for (name, purpose), pairs in layer_map.items():
        if name in FREE_LAYERS or (name == "NAME" and purpose.split("/")[0] in FREE_LAYERS):
            layers["free"] |= {number for number, _ in pairs}
    print(f"check_abstract: layer map {map_path}: pins on "
          + ", ".join(f"{number}/{datatype}" for number, datatype in layers["pin"].values())
          + ", labels on " + ", ".join(f"{number}/{datatype}" for number, datatype in layers["label"].values()))

    # read the GDS
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError(f"{arguments.gds}: {len(tops)} top cells")
    if abs(layout.dbu * NM_PER_UM - 1) > 1e-9:
        raise ParseError(f"{arguments.gds}: the database unit is {layout.dbu} um, not 1 nm")
    print(f"check_abstract: GDS {arguments.gds}: top cell {tops[0].name}, {layout.cells()} cells")

    # read the spacing rules
    spacings = read_spacings(arguments.tech_lef, ROUTING_LAYERS)
    print(f"check_abstract: technology LEF {arguments.tech_lef}: minimum spacing of "
          + ", ".join(f"{name} {um(gap)} um" for name, gap in spacings.items()))
    return macro, design, order, layers, layout, spacings


def main():
    parser = argparse.ArgumentParser(description="Checks a block's LEF abstract against its routed DEF and GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology (.lyt) that names the layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers' spacing rules")
    arguments = parser.parse_args()
    check = Checker()

    # read every view
    paths = [arguments.lef, arguments.def_file, arguments.gds, arguments.pin_order, arguments.technology,
             arguments.tech_lef]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"check_abstract: FAIL missing {', '.join(missing)}")
        return 1
    try:
        macro, design, order, layers, layout, spacings = read_views(arguments)
    except (OSError, ParseError, ElementTree.ParseError, RuntimeError, IndexError, ValueError) as error:
        print(f"check_abstract: FAIL cannot read {error}")
        return 1
    top = layout.top_cells()[0]

    # Compare shapes in the die's frame: a DEF shape less the die's corner, a LEF shape plus the macro's origin.
    die_x, die_y, die_right, die_top = design["die"]
    width, height = die_right - die_x, die_top - die_y
    origin_x, origin_y = macro["origin"]

    def from_lef(shapes):
        return sorted((layer, (x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y))
                      for layer, (x1, y1, x2, y2) in shapes)

    def from_def(shapes):
        return sorted((layer, (x1 - die_x, y1 - die_y, x2 - die_x, y2 - die_y)) for layer, (x1, y1, x2, y2) in shapes)

    # compare die, size and origin
    gds_corner = (-die_x - origin_x, -die_y - origin_y)
    check(macro["name"] == design["name"] == top.name,
          f"the LEF macro {macro['name']}, DEF design {design['name']} and GDS cell {top.name} differ")
    check(macro["class"] == "BLOCK", f"the macro is of class {macro['class']}, not BLOCK")
    check(macro["size"] == (width, height),
          f"the LEF size {um(macro['size'][0])} x {um(macro['size'][1])} is not the die {um(width)} x {um(height)}")
    check(macro["foreign"] == (top.name, gds_corner),
          f"FOREIGN {macro['foreign']} does not put the GDS cell's origin at the DEF's")
    every_shape = from_lef(macro["obstructions"] + [shape for pin in macro["pins"].values() for shape in pin.shapes])
    outside = [shape for shape in every_shape if not (0 <= shape[1][0] and 0 <= shape[1][1]
                                                       and shape[1][2] <= width and shape[1][3] <= height)]
    check(not outside, f"{len(outside)} LEF shapes lie outside the macro, such as {outside[:1]}")
    outline = [shape.box for shape in top.shapes(layout.layer(*layers["die"])).each() if shape.is_box()]
    check(outline == [db.Box(*design["die"])],
          f"the GDS die outline on {layers['die'][0]}/{layers['die'][1]} is {outline}, not the DEF's die")
    check(top.bbox() == db.Box(*design["die"]), f"the GDS spans {top.bbox()}, not the die")
    print(f"check_abstract: die {um(width)} x {um(height)} um at ({um(die_x)}, {um(die_y)}); LEF size "
          f"{um(macro['size'][0])} x {um(macro['size'][1])}, origin ({um(origin_x)}, {um(origin_y)}), FOREIGN "
          f"{macro['foreign']}; {len(every_shape) - len(outside)} of {len(every_shape)} LEF shapes inside; GDS outline "
          f"{len(outline)}")

    # compare the signal pins
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin.use not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in design["pins"].items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        check(False, f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        check(False, f"{name} is in the LEF, not in the DEF")
    for name in sorted(set(order) - set(def_signals)):
        check(False, f"{name} of the pin order is not in the DEF")
    for name in sorted(set(def_signals) - set(order)):
        check(False, f"{name} of the DEF is not in the pin order")
    matched = 0
    edges = dict.fromkeys(EDGES, 0)
    for name in sorted(set(def_signals) & set(lef_signals)):
        lef_shapes = from_lef(lef_signals[name].shapes)
        def_shapes = from_def(def_signals[name].shapes)
        good = check(len(def_shapes) == 1, f"{name} has {len(def_shapes)} shapes in the DEF, not one")
        good &= check(lef_shapes == def_shapes, f"{name} is {lef_shapes} in the LEF but {def_shapes} in the DEF")
        good &= check(lef_signals[name].direction == def_signals[name].direction,
                      f"{name} is {lef_signals[name].direction} in the LEF but {def_signals[name].direction} in the DEF")
        if not (good and lef_shapes):
            continue
        lef_edge = edge_of(lef_shapes[0][1], width, height)
        def_edge = edge_of(def_shapes[0][1], width, height)
        if check(lef_edge == def_edge == order.get(name, def_edge),
                 f"{name} is on the {lef_edge} edge in the LEF, the {def_edge} edge in the DEF "
                 f"and the {order.get(name)} edge in the pin order"):
            matched += 1
            edges[def_edge] += 1
    print(f"check_abstract: signal pins: {len(def_signals)} in the DEF, {len(lef_signals)} in the LEF, {len(order)} in "
          f"the pin order; {matched} of the same layer, rectangle, direction and edge ("
          + ", ".join(f"{edge} {count}" for edge, count in edges.items() if count) + ")")

    # find each port's label and pin shape in the GDS
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts.setdefault(shape.text.string, []).append(((info.layer, info.datatype), shape.text.x, shape.text.y))
    pin_boxes = {}
    for name, pair in layers["pin"].items():
        index = layout.find_layer(*pair)
        shapes = top.shapes(index).each() if index is not None else []
        pin_boxes[name] = {(shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)
                           for shape in shapes if shape.is_box()}
    labelled = 0
    for name in sorted(def_signals):
        if not def_signals[name].shapes:
            continue
        layer, (x1, y1, x2, y2) = def_signals[name].shapes[0]
        found = texts.get(name, [])
        wanted = layers["label"].get(layer)
        good = check(len(found) == 1, f"{name} has {len(found)} labels in the GDS, not one")
        good &= check(all(pair == wanted for pair, _, _ in found),
                      f"{name} is labelled on {sorted({pair for pair, _, _ in found})}, not on {wanted} of {layer}")
        good &= check(all(x1 <= x <= x2 and y1 <= y <= y2 for _, x, y in found), f"the label of {name} is off its pin")
        good &= check((x1, y1, x2, y2) in pin_boxes.get(layer, set()), f"{name} has no {layer} pin shape in the GDS")
        labelled += good
    supply_labels = 0
    for name in SUPPLIES:
        found = texts.get(name, [])
        wanted = layers["label"][SUPPLY_LAYER]
        shapes = [shape for _, shape in design["pins"][name].shapes] if name in design["pins"] else []
        good = check(found, f"{name} has no label in the GDS")
        good &= check(all(pair == wanted for pair, _, _ in found), f"{name} is labelled off {SUPPLY_LAYER}")
        good &= check(all(any(a <= x <= c and b <= y <= d for a, b, c, d in shapes) for _, x, y in found),
                      f"a label of {name} is off its pins")
        supply_labels += good
    label_pairs = set(layers["label"].values())
    strays = sorted(name for name, found in texts.items() if name not in def_signals and name not in SUPPLIES
                    and any(pair in label_pairs for pair, _, _ in found))
    check(not strays, f"{len(strays)} labels name no port, such as {strays[:3]}")
    print(f"check_abstract: labels: {labelled} of {len(def_signals)} signal ports labelled once on the text layer of "
          f"their pin layer, inside a pin shape of the GDS; {supply_labels} of {len(SUPPLIES)} supplies; "
          f"{len(strays)} stray")

    # check the supply pins
    for name, use in SUPPLIES.items():
        lef_pin = macro["pins"].get(name)
        def_pin = design["pins"].get(name)
        if not check(lef_pin and def_pin, f"{name} is missing from the LEF or the DEF"):
            continue
        pin_layers = sorted({layer for layer, _ in lef_pin.shapes})
        check(lef_pin.use == use, f"{name} is USE {lef_pin.use} in the LEF, not {use}")
        check(pin_layers == [SUPPLY_LAYER], f"{name} is on {pin_layers} in the LEF, not on {SUPPLY_LAYER} alone")
        check(from_lef(lef_pin.shapes) == from_def(def_pin.shapes), f"the shapes of {name} differ between LEF and DEF")
        print(f"check_abstract: supply {name}: {len(lef_pin.shapes)} shapes on {', '.join(pin_layers)} in the LEF, "
              f"{len(def_pin.shapes)} in the DEF")
    extra = sorted(name for name, pin in macro["pins"].items() if pin.use in ("POWER", "GROUND") and name not in SUPPLIES)
    check(not extra, f"supply pins {extra} are neither VDD nor VSS")

    # check that the obstructions cover the core, which the rows span
    rows = design["rows"]
    heights = sorted({y for _, y, *_ in rows})
    if not check(len(heights) > 1, "the DEF has fewer than two row heights, so the core is unknown"):
        return 1
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(x for x, *_ in rows) - die_x, heights[0] - die_y,
            max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows) - die_x, heights[-1] + row_height - die_y)
    obstructions = from_lef(macro["obstructions"])
    blocked = {name: region([shape for layer, shape in obstructions if layer == name]) for name in ROUTING_LAYERS}
    covered = [name for name in ROUTING_LAYERS if (region([core]) - blocked[name]).is_empty()]
    for name in sorted(set(ROUTING_LAYERS) - set(covered)):
        check(False, f"the {name} obstructions leave part of the core open")
    other = sorted({layer for layer, _ in obstructions} - set(ROUTING_LAYERS))
    check(not other, f"obstructions on {other}, outside {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")
    print(f"check_abstract: obstructions: {len(covered)} of {len(ROUTING_LAYERS)} layers cover the core "
          f"({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])})")

    # Each signal pin must be clear of its own layer's obstruction, out to the die's edge, by the
    # layer's minimum spacing, the cut must hold no metal of another wire, and the obstruction must
    # cover the rest.
    clearances = {name: db.Region() for name in ROUTING_LAYERS}
    drawn = {name: layout.find_layer(*layers["drawing"][name]) for name in ROUTING_LAYERS}
    used = {}
    cleared = 0
    uncovered = 0
    for name, pin in sorted(lef_signals.items()):
        shapes = from_lef(pin.shapes)
        if len(shapes) != 1 or shapes[0][0] not in ROUTING_LAYERS:
            check(False, f"{name} is not one shape on a routing layer, so its clearance is unknown")
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        edge = edge_of((x1, y1, x2, y2), width, height)
        if not check(edge in EDGES, f"{name} lies on the die's edges '{edge}', not on exactly one"):
            continue
        gap = spacings[layer]
        used[layer] = gap
        clearance = [max(0, x1 - gap), max(0, y1 - gap), min(width, x2 + gap), min(height, y2 + gap)]
        reach = {"west": (0, 0), "east": (2, width), "south": (1, 0), "north": (3, height)}[edge]
        clearance[reach[0]] = reach[1]
        clearances[layer].insert(db.Box(*clearance))
        inside = region([clearance]) & blocked[layer]
        if check(inside.is_empty(), f"the {layer} obstruction reaches within {um(gap)} um of {name} or its way "
                                    f"out to the {edge} edge, such as {inside.bbox()}"):
            cleared += 1
        cut = db.Box(*clearance).moved(die_x, die_y)
        pin_box = db.Region(db.Box(x1, y1, x2, y2).moved(die_x, die_y))
        metal = db.Region() if drawn[layer] is None else db.Region(top.begin_shapes_rec_touching(drawn[layer], cut))
        strays = ((metal & db.Region(cut)).merged()).not_interacting(pin_box)
        uncovered += not check(strays.is_empty(), f"the cut of {name} uncovers {layer} of another wire in the GDS, "
                                                  f"such as {strays.bbox()}")
    whole = {}
    for name in ROUTING_LAYERS:
        open_area = region([(0, 0, width, height)]) - blocked[name] - clearances[name].merged()
        whole[name] = check(open_area.is_empty(), f"the {name} obstructions leave {open_area.area() / 1e6:.3f} um2 "
                                                  f"open away from the pins, such as {open_area.bbox()}")
    print(f"check_abstract: pin clearances: {cleared} of {len(lef_signals)} signal pins clear of their own layer's "
          f"obstruction out to the die's edge, by "
          + ", ".join(f"{um(gap)} um on {layer}" for layer, gap in sorted(used.items()))
          + f"; {uncovered} cuts with metal of another wire in the GDS; {sum(whole.values())} of "
          f"{len(ROUTING_LAYERS)} layers blocked everywhere else")

    # check that nothing is on the chip's layers above
    lef_layers = {layer for pin in macro["pins"].values() for layer, _ in pin.shapes}
    lef_layers |= {layer for layer, _ in macro["obstructions"]}
    lef_free = sorted(lef_layers & set(FREE_LAYERS))
    check(not lef_free, f"the LEF has shapes on {lef_free}")
    free_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in layers["free"]]
    gds_free = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in free_indexes)
    check(gds_free == 0, f"the GDS has {gds_free} shapes on {' and '.join(FREE_LAYERS)}")
    print(f"check_abstract: {' and '.join(FREE_LAYERS)}: {len(lef_free)} of the LEF's layers {sorted(lef_layers)}; "
          f"{gds_free} shapes in {layout.cells()} GDS cells on layer numbers {sorted(layers['free'])}")

    if check.failures:
        print(f"check_abstract: FAIL {check.failures} mismatches")
        return 1
    print("check_abstract: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
