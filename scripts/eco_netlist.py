"""Flat gate-level netlists, cell functions and logic signatures"""

import hashlib
import re
from collections import defaultdict

# liberty

GROUP_START = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
SEQUENTIAL_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, cells, macro=False):
    """Add the cells of one Liberty file: pin directions, output functions, sequential or not."""
    bus_types = {}
    stack = []
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    for line in text.splitlines():
        match = GROUP_START.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            group = {"kind": kind, "name": name, "pins": []}
            parent = stack[-1] if stack else None
            if kind == "cell" and len(stack) == 1:
                group["cell"] = cells.setdefault(name, Cell(name))
                group["cell"].macro = macro
            elif parent is not None and parent["kind"] == "cell":
                if kind in SEQUENTIAL_GROUPS:
                    parent["cell"].sequential = True
                elif kind == "pin":
                    group["pins"] = [part.strip() for part in name.split(",")]
                elif kind == "bus":
                    group["pins"] = [name]
            stack.append(group)
            if "}" in line[match.end():]:
                stack.pop()
            continue
        match = ATTRIBUTE.match(line)
        if match and stack:
            key, value = match.group(1), match.group(2).strip()
            group = stack[-1]
            parent = stack[-2] if len(stack) > 1 else None
            if group["kind"] == "type":
                bus_types.setdefault(group["name"], {})[key] = value
            elif group["kind"] == "cell" and key == "clock_gating_integrated_cell":
                group["cell"].sequential = True
            elif parent is not None and parent["kind"] == "cell" and group["kind"] in ("pin", "bus"):
                cell = parent["cell"]
                if key == "bus_type":
                    bus_type = bus_types[value]
                    high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                    step = -1 if high >= low else 1
                    group["pins"] = [f"{group['name']}[{bit}]" for bit in range(high, low + step, step)]
                elif key == "direction":
                    for pin in group["pins"]:
                        cell.directions[pin] = value
                elif key == "function":
                    for pin in group["pins"]:
                        cell.functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clocks.update(group["pins"])
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cells


def truth_table(expression, names):
    """Truth table of a Liberty function over the given inputs, bit i for the assignment i."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", expression)
    position = 0

    def parse_or():
        nonlocal position
        value = parse_xor()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            right = parse_xor()
            value = ("or", value, right)
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = ("xor", value, parse_and())
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] not in ")+|^'"):
            if tokens[position] in "*&":
                position += 1
            value = ("and", value, parse_not())
        return value

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            value = ("not", parse_not())
        elif tokens[position] == "(":
            position += 1
            value = parse_or()
            position += 1
        else:
            value = ("leaf", tokens[position])
            position += 1
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = ("not", value)
        return value

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {expression!r}")

    def evaluate(node, values):
        kind = node[0]
        if kind == "leaf":
            if node[1] in ("0", "1"):
                return int(node[1])
            return values[node[1]]
        if kind == "not":
            return 1 - evaluate(node[1], values)
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    table = 0
    for assignment in range(1 << len(names)):
        values = {name: (assignment >> index) & 1 for index, name in enumerate(names)}
        if evaluate(tree, values):
            table |= 1 << assignment
    return table, tree


def combinational_functions(cells):
    """Truth table and input order of each output of each combinational cell."""
    for cell in cells.values():
        cell.tables = {}
        cell.trees = {}
        if cell.sequential or cell.macro:
            continue
        inputs = cell.inputs()
        for pin, expression in cell.functions.items():
            table, tree = truth_table(expression, inputs)
            cell.tables[pin] = (inputs, table)
            cell.trees[pin] = tree


# Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def connect(self):
        self.driver.clear()
        self.loads.clear()
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.cells[cell].directions.get(pin) if cell in self.cells else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_verilog(path, cells):
    """Read a flat structural netlist; bus pins and nets are split into bits, most significant first."""
    netlist = Netlist(path)
    netlist.cells = cells
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    ranges = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def bits_of(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "const":
            take()
            return constant_bits(value)
        if kind == "id":
            take()
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{value}[{high}]"]
            return bits_of(value)
        raise ValueError(f"{path}: cannot read {value!r} in a connection")

    while position < len(tokens):
        kind, value = take()
        if value in ("input", "output", "inout", "wire"):
            declared_range = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                declared_range = (high, low)
            while True:
                name = take()[1]
                if declared_range:
                    ranges[name] = declared_range
                if value != "wire":
                    for bit in bits_of(name):
                        netlist.ports[bit] = value
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif value == "module":
            take()
            while take()[1] != ";":
                pass
        elif value == "endmodule":
            break
        elif value == "assign":
            raise ValueError(f"{path}: assign statements are not handled")
        elif kind == "id":
            cell, name = value, take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = [] if peek()[1] == ")" else expression()
                take(")")
                if pin in cells.get(cell, Cell(cell)).directions or len(bits) <= 1:
                    pins[pin] = bits[0] if bits else None
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)
    netlist.connect()
    return netlist


# signatures

def digest(key):
    return hashlib.blake2b(repr(key).encode(), digest_size=12).digest()


class Signatures:
    """Structural signatures of nets that do not depend on instance or net names.

    Buffers vanish, inverter pairs cancel, input inversions and constants fold into the
    function, and inputs are ordered by their own signatures, so that resized, swapped,
    buffered and cloned gates keep the signature of the logic they compute."""

    CONSTANT = {0: digest(("const", 0)), 1: digest(("const", 1))}

    def __init__(self):
        self.keys = {self.CONSTANT[0]: ("const", 0), self.CONSTANT[1]: ("const", 1)}

    def make(self, key):
        signature = digest(key)
        self.keys[signature] = key
        return signature

    def invert(self, signature):
        key = self.keys[signature]
        if key[0] == "const":
            return self.CONSTANT[1 - key[1]]
        if key[0] == "inv":
            return key[1]
        return self.make(("inv", signature))

    def gate(self, table, children):
        children = list(children)
        count = len(children)

        # fold constants and input inversions
        index = 0
        while index < count:
            key = self.keys[children[index]]
            if key[0] == "const":
                table = cofactor(table, count, index, key[1])
                del children[index]
                count -= 1
                continue
            if key[0] == "inv":
                table = flip_input(table, count, index)
                children[index] = key[1]
            index += 1

        # merge inputs that carry one signal
        index = 0
        while index < count:
            other = children.index(children[index])
            if other < index:
                table = merge_inputs(table, count, other, index)
                del children[index]
                count -= 1
                continue
            index += 1

        # drop inputs the function ignores
        index = 0
        while index < count:
            if cofactor(table, count, index, 0) == cofactor(table, count, index, 1):
                table = cofactor(table, count, index, 0)
                del children[index]
                count -= 1
                continue
            index += 1

        full = (1 << (1 << count)) - 1
        if count == 0:
            return self.CONSTANT[table & 1]
        if count == 1 and table == 0b10:
            return children[0]
        if count == 1 and table == 0b01:
            return self.invert(children[0])
        # AND and OR trees flatten into one node of literals, whatever their grouping
        minterms = [assignment for assignment in range(1 << count) if (table >> assignment) & 1]
        if len(minterms) == 1:
            return self.conjunction(self.literals(children, minterms[0]))
        if len(minterms) == (1 << count) - 1:
            missing = next(assignment for assignment in range(1 << count) if not (table >> assignment) & 1)
            return self.invert(self.conjunction(self.literals(children, missing)))
        if table & 1:
            return self.invert(self.gate(table ^ full, children))

        # order the inputs by signature
        order = sorted(range(count), key=lambda position: children[position])
        table = permute(table, count, order)
        return self.make(("fn", table, tuple(children[position] for position in order)))


    def literals(self, children, assignment):
        return [child if (assignment >> index) & 1 else self.invert(child) for index, child in enumerate(children)]

    def conjunction(self, literals):
        flat = set()
        pending = list(literals)
        while pending:
            literal = pending.pop()
            key = self.keys[literal]
            if key[0] == "and":
                pending.extend(key[1])
            elif key[0] == "const":
                if key[1] == 0:
                    return self.CONSTANT[0]
            else:
                flat.add(literal)
        for literal in flat:
            if self.invert(literal) in flat:
                return self.CONSTANT[0]
        if not flat:
            return self.CONSTANT[1]
        if len(flat) == 1:
            return next(iter(flat))
        return self.make(("and", tuple(sorted(flat))))


def cofactor(table, count, index, value):
    result = 0
    out = 0
    for assignment in range(1 << count):
        if (assignment >> index) & 1 != value:
            continue
        if (table >> assignment) & 1:
            result |= 1 << out
        out += 1
    return result


def flip_input(table, count, index):
    result = 0
    for assignment in range(1 << count):
        if (table >> assignment) & 1:
            result |= 1 << (assignment ^ (1 << index))
    return result


def merge_inputs(table, count, keep, drop):
    """Restrict the table to input drop equal to input keep, and remove input drop."""
    result = 0
    out = 0
    for assignment in range(1 << count):
        if ((assignment >> keep) & 1) != ((assignment >> drop) & 1):
            continue
        if (table >> assignment) & 1:
            result |= 1 << out
        out += 1
    return result


def permute(table, count, order):
    """New input j is old input order[j]."""
    result = 0
    for assignment in range(1 << count):
        old = 0
        for new_index, old_index in enumerate(order):
            if (assignment >> new_index) & 1:
                old |= 1 << old_index
        if (table >> old) & 1:
            result |= 1 << assignment
    return result


def net_signatures(netlist, signatures):
    """Signature of every net: leaves are ports, outputs of registers, clock gates and macros."""
    cells = netlist.cells
    result = {}

    def leaf(driver):
        if driver[0] == "port":
            return signatures.make(("port", driver[1]))
        return signatures.make(("out", driver[0], driver[1]))

    for start in list(netlist.driver) + list(netlist.loads):
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            if net.startswith("1'b"):
                result[net] = Signatures.CONSTANT[int(net[3])]
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                result[net] = signatures.make(("undriven", net))
                stack.pop()
                continue
            if driver[0] == "port":
                result[net] = leaf(driver)
                stack.pop()
                continue
            cell_name, pins = netlist.instances[driver[0]]
            cell = cells.get(cell_name)
            if cell is None or cell.sequential or cell.macro or driver[1] not in cell.tables:
                result[net] = leaf(driver)
                stack.pop()
                continue
            inputs, table = cell.tables[driver[1]]
            waiting = [pins.get(pin) for pin in inputs if pins.get(pin) is not None and pins.get(pin) not in result]
            if waiting:
                if len(stack) > 100000:
                    raise RecursionError("combinational loop")
                stack.extend(waiting)
                continue
            children = []
            for pin in inputs:
                input_net = pins.get(pin)
                children.append(result[input_net] if input_net is not None else signatures.make(("open",)))
            result[net] = signatures.gate(table, children)
            stack.pop()
    return result


def endpoints(netlist, skip_pins=(), skip_ports=(), skip_cells=r"sg13g2_sdf\w+"):
    """Inputs of registers, clock gates and macros, and output ports; skip_pins apply to skip_cells."""
    cells = netlist.cells
    result = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or not (cell.sequential or cell.macro):
            continue
        for pin in cell.inputs():
            if pin in skip_pins and re.fullmatch(skip_cells, cell_name):
                continue
            result[(name, pin)] = pins.get(pin)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            result[("port", port)] = port
    return result


# random simulation

DENSITIES = (1, 2, 4, 6, 7)


def leaf_pattern(name, width):
    """Random bits for one leaf, the same in every netlist: equal shares at 1/8, 2/8, 4/8, 6/8 and 7/8 ones."""
    import random
    generator = random.Random(hashlib.blake2b(repr(name).encode(), digest_size=8).digest())
    share = width // len(DENSITIES)
    value = 0
    for index, eighths in enumerate(DENSITIES):
        if eighths == 4:
            bits = generator.getrandbits(share)
        elif eighths in (2, 6):
            bits = generator.getrandbits(share) & generator.getrandbits(share)
            if eighths == 6:
                bits ^= (1 << share) - 1
        else:
            bits = generator.getrandbits(share) & generator.getrandbits(share) & generator.getrandbits(share)
            if eighths == 7:
                bits ^= (1 << share) - 1
        value |= bits << (index * share)
    return value


def simulate(netlist, width, leaf_value=None):
    """Values of every net over random leaf patterns, as integers of the given width."""
    cells = netlist.cells
    if leaf_value is None:
        leaf_value = lambda key: leaf_pattern(key, width)
    mask = (1 << width) - 1
    values = {}

    def evaluate(node, inputs):
        kind = node[0]
        if kind == "leaf":
            if node[1] in ("0", "1"):
                return mask if node[1] == "1" else 0
            return inputs[node[1]]
        if kind == "not":
            return evaluate(node[1], inputs) ^ mask
        left, right = evaluate(node[1], inputs), evaluate(node[2], inputs)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                values[net] = mask if net[3] == "1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = leaf_value(("undriven", net))
                stack.pop()
                continue
            if driver[0] == "port":
                values[net] = leaf_value(("port", driver[1]))
                stack.pop()
                continue
            cell_name, pins = netlist.instances[driver[0]]
            cell = cells[cell_name]
            if cell.sequential or cell.macro or driver[1] not in cell.trees:
                values[net] = leaf_value(("out", driver[0], driver[1]))
                stack.pop()
                continue
            inputs = cell.tables[driver[1]][0]
            waiting = [pins.get(pin) for pin in inputs if pins.get(pin) is not None and pins.get(pin) not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[net] = evaluate(cell.trees[driver[1]], {pin: values[pins[pin]] if pins.get(pin) is not None else 0
                                                          for pin in inputs})
            stack.pop()
    return values


# cones as BLIF, for a proof by ABC

def leaf_key(netlist, net):
    """Name of the leaf that drives a net, the same in every netlist, or None for logic."""
    if net.startswith("1'b"):
        return None
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] == "port":
        return ("port", driver[1])
    cell = netlist.cells[netlist.instances[driver[0]][0]]
    if cell.sequential or cell.macro or driver[1] not in cell.tables:
        return ("out", driver[0], driver[1])
    return None


def write_cones_blif(netlist, roots, leaf_names, path, declared=()):
    """Write the fan-in cones of the roots (output name to net) down to their leaves as BLIF, with
    the declared inputs too. leaf_names maps leaf keys to input names and grows with the leaves found."""
    cells = netlist.cells
    names = {}
    lines = []
    inputs = set()
    seen = set()
    stack = list(roots.values())

    def name_of(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            lines.append(f".names {name_of(net)}" + ("\n1" if net[3] == "1" else ""))
            continue
        key = leaf_key(netlist, net)
        if key is not None:
            if key not in leaf_names:
                leaf_names[key] = f"i{len(leaf_names)}"
            inputs.add(leaf_names[key])
            lines.append(f".names {leaf_names[key]} {name_of(net)}\n1 1")
            continue
        instance, pin = netlist.driver[net]
        cell_name, pins = netlist.instances[instance]
        input_pins, table = cells[cell_name].tables[pin]
        input_nets = [pins.get(input_pin) or "1'b0" for input_pin in input_pins]
        rows = []
        for assignment in range(1 << len(input_pins)):
            if (table >> assignment) & 1:
                rows.append("".join(str((assignment >> index) & 1) for index in range(len(input_pins))) + " 1")
        lines.append(f".names {' '.join(name_of(n) for n in input_nets)} {name_of(net)}" +
                     ("\n" + "\n".join(rows) if rows else ""))
        stack.extend(input_nets)
    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(sorted(inputs | set(declared))) + "\n")
        handle.write(".outputs " + " ".join(roots) + "\n")
        handle.write("\n".join(lines) + "\n")
        for output, net in roots.items():
            handle.write(f".names {name_of(net)} {output}\n1 1\n")
        handle.write(".end\n")
    return inputs


def simulate_patterns(netlist, patterns, leaf_names):
    """Values of every net under given patterns, each a dict of input name to bit; other leaves are 0."""
    width = len(patterns)
    by_name = {name: key for key, name in leaf_names.items()}
    fixed = {}
    for index, pattern in enumerate(patterns):
        for name, bit in pattern.items():
            if bit and name in by_name:
                fixed[by_name[name]] = fixed.get(by_name[name], 0) | (1 << index)
    return simulate(netlist, width, lambda key: fixed.get(key, 0))
