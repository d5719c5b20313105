"""Cells of a LEF library and components and connections of a DEF"""

import re

from eco_netlist import read_liberty, read_verilog


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.directions = {}


def read_lef(paths):
    """Masters with their size in microns, class and pin directions, and the site widths."""
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters.setdefault(words[1], Master(words[1]))
                elif words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    if master is not None:
                        master.width, master.height = float(words[1]), float(words[3])
                    elif site is not None:
                        sites[site] = float(words[1])
                elif words[0] == "CLASS" and master is not None and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master is not None and pin is not None:
                    master.directions[pin] = words[1].lower()
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif master is not None and words[1] == master.name:
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


def plain(name):
    """A DEF or Verilog name without its escapes."""
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.nets = {}


def statements(handle, end_word):
    """The statements of a DEF section, each as its list of words, up to END."""
    words = []
    for line in handle:
        parts = line.split()
        if parts[:2] == ["END", end_word]:
            return
        for word in parts:
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    raise ValueError(f"the DEF ends inside its {end_word} section")


def read_def(path):
    """Components as name: (master, x, y, orient, status) in microns, and each net's pins."""
    design = Design()
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                design.units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                sections.add("COMPONENTS")
                for words in statements(handle, "COMPONENTS"):
                    name, master = plain(words[1]), words[2]
                    place = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            x, y = int(words[index + 2]), int(words[index + 3])
                            place = (x / design.units, y / design.units, words[index + 5], word)
                    design.components[name] = (master,) + (place or (None, None, None, "UNPLACED"))
            elif words[:1] == ["NETS"]:
                sections.add("NETS")
                for words in statements(handle, "NETS"):
                    pins = []
                    index = 2
                    while index + 3 < len(words) and words[index] == "(":
                        pins.append((plain(words[index + 1]), words[index + 2]))
                        index += 4
                    design.nets[plain(words[1])] = pins
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise ValueError(f"{path} has no {section} section")
    return design


def pin_nets(design):
    """Net of each (instance, pin)."""
    nets = {}
    for net, pins in design.nets.items():
        for pin in pins:
            nets[pin] = net
    return nets


def read_netlist(path, liberty, macro_liberty):
    """A flat netlist with the cells of the standard-cell and macro libraries."""
    cells = {}
    for library in liberty:
        read_liberty(library, cells)
    for library in macro_liberty:
        read_liberty(library, cells, macro=True)
    return read_verilog(path, cells)


def verdict(name, failures):
    """Print the faults of a check and its verdict; the exit status."""
    for failure in failures[:20]:
        print(f"{name}: {failure}")
    if failures:
        print(f"{name}: FAIL, {len(failures)} faults")
        return 1
    print(f"{name}: PASS")
    return 0
