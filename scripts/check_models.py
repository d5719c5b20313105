#!/usr/bin/env python3
"""Timing models against the block's own port timing."""

import argparse
import re
import sys

GROUPS = ["smp_in", "rl_ready", "rl_out", "ahb_in", "ahb_out", "fabric_rst_n", "core_rst_n",
          "scan_in", "scan_out", "scan_en/test_mode"]
CHECKS = ["setup", "hold"]
CLOCKS = ["core_clk", "fabric_clk"]

# checks that neither side may time, in each mode
UNTIMED = {
    "func": {
        ("core_rst_n", "hold"): "false path for hold",
        ("scan_en/test_mode", "setup"): "held at 0 by case analysis",
        ("scan_en/test_mode", "hold"): "held at 0 by case analysis",
    },
    "shift": {
        ("core_rst_n", "hold"): "false path for hold",
    },
}

# checks whose model arc counts the capture clock arrival
LATENCY_COUNTED = {("core_rst_n", "setup")}

FIELDS = {"slack": 6, "signoff": 6, "counted": 6, "reference": 5, "clock": 7}

PASSED = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
          "set_false_path", "set_load", "set_case_analysis", "set_timing_derate"}
INNER_OBJECT = re.compile(r"\[get_(pins|cells|nets)\b")
EXCEPTIONS = {"set_max_delay", "set_false_path"}
CELL_OBJECT = re.compile(r"\[get_cells \{[^{}]*\}\]")


class Failure(Exception):
    pass


def note(message):
    print(f"check_models: {message}", flush=True)


def read_text(path, size=-1):
    try:
        with open(path) as handle:
            return handle.read(size)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# read the block's ports from the hand-off netlist

def read_ports(netlist, module):
    lines = iter(read_text(netlist, 200000).splitlines())
    header = ""
    for line in lines:
        header += line
        if ";" in line:
            break
    match = re.match(rf"\s*module\s+{re.escape(module)}\s*\(([^)]*)\)\s*;", header)
    if not match:
        raise Failure(f"{netlist} does not begin with module {module}")
    names = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*", line)
        if not match:
            break
        declared[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    missing = [name for name in names if name not in declared]
    if missing:
        raise Failure(f"{netlist} declares no direction for {', '.join(missing)}")
    return [(name, *declared[name]) for name in names]


def write_wrapper(ports, module, path):
    lines = [f"// written by scripts/check_models.py: {module} as one Liberty cell",
             f"module {module}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {module} u_block (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# read a result file of the timing sessions

def read_results(path):
    records = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        records.append(fields)
    return records


def reference_arrivals(records):
    arrivals = {}
    for fields in records:
        if fields[0] == "reference":
            arrivals[fields[2]] = (float(fields[3]), float(fields[4]))
    if not arrivals:
        raise Failure("the own results hold no reference register")
    return arrivals


# translate the own constraints to the model's clock pins

def tcl_words(command):
    words = []
    depth = 0
    current = ""
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def translate_delay(words, arrivals, source):
    command = words[0]
    value = None
    side = None
    reference = None
    options = []
    position = 1
    while position < len(words):
        word = words[position]
        following = words[position + 1] if position + 1 < len(words) else ""
        if word in ("-min", "-max"):
            side = word
            options.append(word)
        elif word == "-add_delay":
            options.append(word)
        elif word == "-clock" and following.startswith("[get_clocks"):
            options += [word, following]
            position += 1
        elif word == "-reference_pin":
            match = re.fullmatch(r"\[get_pins \{([^}]+)\}\]", following)
            if not match:
                raise Failure(f"{source}: unparsed reference pin {following}")
            reference = match.group(1)
            position += 1
        elif word.startswith("[get_ports"):
            options.append(word)
        elif value is None and re.fullmatch(r"-?\d+(\.\d+)?", word):
            value = float(word)
        else:
            raise Failure(f"{source}: unparsed word {word}")
        position += 1
    if value is None or side is None:
        raise Failure(f"{source}: {command} lacks a value or -min or -max")
    if reference is not None:
        if reference not in arrivals:
            raise Failure(f"{source}: no arrival for the reference register {reference}")
        early, late = arrivals[reference]
        # The reference pin launches inputs and captures outputs at its own arrival: late for a
        # setup launch and a hold capture, early for the others.
        if command == "set_input_delay":
            value += late if side == "-max" else early
        else:
            value -= early if side == "-max" else late
    return f"{command} {value:.4f} {' '.join(options)}"


# An exception that starts at registers inside the block has no object in the wrapper. It is left
# out there, so a port path that it bounds on the own side shows as a difference.
def from_inside(words):
    if words[0] not in EXCEPTIONS or "-from" not in words[:-1]:
        return False
    start = words[words.index("-from") + 1]
    rest = " ".join(word for word in words if word != start)
    only_cells = CELL_OBJECT.search(start) and re.sub(r"\s+", "", CELL_OBJECT.sub("", start)) in ("", "[list]")
    return bool(only_cells) and not INNER_OBJECT.search(rest)


def write_constraints(own_sdc, arrivals, path):
    text = read_text(own_sdc).replace("\\\n", " ")
    lines = [f"# written by scripts/check_models.py from {own_sdc}"]
    inside = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = tcl_words(stripped)
        source = f"{own_sdc}:{number}"
        if words[0] == "current_design":
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            lines.append(translate_delay(words, arrivals, source))
        elif words[0] in PASSED and not INNER_OBJECT.search(stripped):
            lines.append(" ".join(words))
        elif from_inside(words):
            inside += 1
        else:
            raise Failure(f"{source}: unparsed line: {stripped}")
    if inside:
        lines.append(f"# {inside} exceptions from registers inside the block left out")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - 1 - bool(inside), inside


# read the clock tree paths of the model

def liberty_group(text, start, name):
    at = text.find("{", start)
    depth = 0
    for position in range(max(at, 0), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[at:position + 1]
    raise Failure(f"group {name} is not closed")


def nominal_conditions(text, path):
    found = {}
    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*(-?[\d.]+)\s*;", text)
        if not match:
            raise Failure(f"{path} has no {key}")
        found[key] = float(match.group(1))
    return found


def tree_paths(text, path, cell, clock):
    cell_at = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', text)
    if not cell_at:
        raise Failure(f"{path} has no cell {cell}")
    body = liberty_group(text, cell_at.start(), cell)
    pin_at = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)', body)
    if not pin_at:
        raise Failure(f"{path}: cell {cell} has no pin {clock}")
    pin = liberty_group(body, pin_at.start(), clock)
    found = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
        group = liberty_group(pin, timing.start(), "timing")
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", group)
        if not table:
            raise Failure(f"{path}: {kind.group(1)} of {clock} has no cell_rise table")
        template = re.search(rf"lu_table_template\s*\(\s*{table.group(1)}\s*\)\s*\{{[^}}]*"
                             r"index_1\s*\(\s*\"([^\"]+)\"", text)
        if not template or float(template.group(1).split(",")[0]) != 0.0:
            raise Failure(f"{path}: table {table.group(1)} does not start at zero transition")
        found[kind.group(1)] = float(table.group(2).split(",")[0])
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in found:
            raise Failure(f"{path}: pin {clock} has no {kind}")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


# compare the two sides

def slacks(records, kind, source):
    found = {}
    for fields in records:
        if fields[0] != kind:
            continue
        key = (fields[1], fields[2])
        if fields[1] not in GROUPS or fields[2] not in CHECKS or key in found:
            raise Failure(f"{source}: unknown or repeated {kind} {fields[1]} {fields[2]}")
        found[key] = None if fields[3] == "none" else (float(fields[3]), fields[4], fields[5])
    return found


def number(value, digits=4):
    return "-" if value is None else f"{value:+.{digits}f}"


class Comparison:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.rows = []
        self.failures = []

    def add(self, mode, corner, item, check, model, own, expected=0.0, signoff=None, note_text="", untimed=None):
        difference = None
        if untimed:
            verdict = "untimed" if model is None and own is None else "FAIL: timed, but should be untimed"
            note_text = untimed
        elif model is None or own is None:
            verdict = f"FAIL: no path on the {'model' if model is None else 'own'} side"
        else:
            difference = model - own
            error = difference - expected
            verdict = "agrees" if abs(error) <= self.tolerance else f"FAIL: {1000 * error:+.1f} ps off"
        if verdict.startswith("FAIL"):
            self.failures.append(f"{mode} {corner} {item} {check}")
        self.rows.append([mode, corner, item, check, number(model), number(own), number(difference),
                          number(expected), number(signoff), verdict, note_text])
        expected_text = f" (expected {number(expected, 3)})" if expected else ""
        print(f"check_models: {mode:<5} {corner:<4} {item:<20} {check:<5} model {number(model, 3):>7}  "
              f"own {number(own, 3):>7}  difference {number(difference, 3):>7}{expected_text}  {verdict}",
              flush=True)

    def write(self, path):
        header = ["mode", "corner", "group", "check", "model", "own", "difference", "expected", "own_with_credit",
                  "verdict", "note"]
        lines = ["# written by scripts/check_models.py; times in ns", "\t".join(header)]
        lines += ["\t".join(row) for row in self.rows]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        note(f"table written to {path}")


def compare_corner(comparison, arguments, mode, library, corner, cell_corner):
    work = f"{arguments.work}/{mode}/{corner}"
    own_records = read_results(f"{work}/own.txt")
    model_records = read_results(f"{work}/model.txt")
    own = slacks(own_records, "slack", f"{work}/own.txt")
    signoff = slacks(own_records, "signoff", f"{work}/own.txt")
    counted = slacks(own_records, "counted", f"{work}/own.txt")
    model = slacks(model_records, "slack", f"{work}/model.txt")

    # compare each port group
    for group in GROUPS:
        for check in CHECKS:
            key = (group, check)
            for side, found in (("own", own), ("model", model), ("credited own", signoff)):
                if key not in found:
                    raise Failure(f"{mode} {corner}: the {side} results lack {group} {check}")
            own_slack = own[key] and own[key][0]
            model_slack = model[key] and model[key][0]
            signoff_slack = signoff[key] and signoff[key][0]
            expected = 0.0
            note_text = f"{own[key][1]} to {own[key][2]}" if own[key] else ""
            if key in LATENCY_COUNTED:
                if not counted.get(key) or own_slack is None:
                    raise Failure(f"{mode} {corner}: the own results lack {group} {check} with the clock arrival")
                expected = counted[key][0] - own_slack
                note_text = f"model counts the clock arrival at {counted[key][2]}"
            comparison.add(mode, corner, group, check, model_slack, own_slack, expected, signoff_slack, note_text,
                           UNTIMED[mode].get(key))

    # check the model's corner against its cell library
    library = library.replace("CORNER", corner)
    text = read_text(library)
    cell_library = arguments.cell_library.replace("CORNER", cell_corner)
    if nominal_conditions(text, library) != nominal_conditions(read_text(cell_library, 20000), cell_library):
        raise Failure(f"{library} was not written at the conditions of {cell_library}")

    # compare the insertion delays
    clocks = {fields[1]: [float(value) for value in fields[2:]] for fields in own_records if fields[0] == "clock"}
    for clock in CLOCKS:
        if clock not in clocks:
            raise Failure(f"{mode} {corner}: the own results lack the arrivals of {clock}")
        mean, earliest, latest, nominal_earliest, nominal_latest = clocks[clock]
        tree_min, tree_max = tree_paths(text, library, arguments.top, clock)
        comparison.add(mode, corner, f"{clock} insertion", "min", tree_min, nominal_earliest,
                       note_text=f"earliest sink, derated {earliest:.3f} ns, mean arrival {mean:.3f} ns")
        comparison.add(mode, corner, f"{clock} insertion", "max", tree_max, nominal_latest,
                       note_text=f"latest sink, derated {latest:.3f} ns, mean arrival {mean:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write the wrapper netlist and constraints of one corner")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--work", required=True, help="folder of the corner's own results")

    check = commands.add_parser("compare", help="compare every mode and corner and write the table")
    check.add_argument("--work", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--modes", nargs="+", required=True, metavar="MODE=LIBRARY",
                       help="model Liberty path of each mode, with CORNER for the corner")
    check.add_argument("--corners", nargs="+", required=True, metavar="CORNER=CELL_CORNER")
    check.add_argument("--cell-library", required=True, help="cell Liberty path, with CORNER for the corner")
    check.add_argument("--tolerance", type=float, required=True, help="agreement in ns")
    check.add_argument("--table", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            ports = read_ports(arguments.netlist, arguments.top)
            write_wrapper(ports, arguments.top, f"{arguments.work}/wrapper.v")
            note(f"wrapper of {len(ports)} ports written to {arguments.work}/wrapper.v")
            arrivals = reference_arrivals(read_results(f"{arguments.work}/own.txt"))
            count, inside = write_constraints(f"{arguments.work}/own.sdc", arrivals, f"{arguments.work}/wrapper.sdc")
            note(f"{count} constraints written to {arguments.work}/wrapper.sdc, "
                 f"port delays moved by the arrivals of {len(arrivals)} reference registers, "
                 f"{inside} exceptions from registers inside the block left out")
            return 0
        comparison = Comparison(arguments.tolerance)
        for mode_item in arguments.modes:
            mode, separator, library = mode_item.partition("=")
            if not separator or mode not in UNTIMED:
                raise Failure(f"mode {mode_item} is not given as MODE=LIBRARY of a known mode "
                              f"({', '.join(UNTIMED)})")
            for item in arguments.corners:
                corner, separator, cell_corner = item.partition("=")
                if not separator:
                    raise Failure(f"corner {item} is not given as CORNER=CELL_CORNER")
                compare_corner(comparison, arguments, mode, library, corner, cell_corner)
        comparison.write(arguments.table)
    except Failure as error:
        note(f"FAIL {error}")
        return 1
    if comparison.failures:
        note(f"FAIL {len(comparison.failures)} of {len(comparison.rows)} items: {', '.join(comparison.failures)}")
        return 1
    note(f"PASS {len(comparison.rows)} items, every one within {1000 * arguments.tolerance:.0f} ps or untimed "
         "on both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
