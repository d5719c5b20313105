#!/usr/bin/env python3
"""SRAM coverage of the bench runs."""

import argparse
import json
import sys

PORT_KEYS = ("writes", "reads", "mismatches", "bist_cycles")
PORT_MAPS = ("written_addresses", "read_addresses", "written_zero", "written_one",
             "read_zero", "read_one", "mask_active", "mask_inactive")


class SummaryError(Exception):
    pass


def short_name(path):
    # drop the bench top, the model instance and any block name after it
    name = path.split(".u_macro")[0]
    top = "siarnaq_adr_tb.dut."
    return name[len(top):] if name.startswith(top) else name


def words(text, width, depth):
    digits = width // 4
    if len(text) != digits * depth:
        raise SummaryError(f"march line holds {len(text)} digits, not {digits * depth}")
    return [int(text[i * digits:(i + 1) * digits], 16) for i in range(depth)]


def check_log(path):
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("- ")]
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        raise SummaryError(f"the run failed, log {path}")


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("run "):
        raise SummaryError(f"{path} has no run line")
    if lines[-1] != "done":
        raise SummaryError(f"{path} is cut short, the run did not finish")

    macros = {}
    macro = None
    port = None
    for number, line in enumerate(lines[1:-1], start=2):
        key, _, rest = line.partition(" ")
        if key == "macro":
            macro = {"path": rest, "ports": {}}
            port = None
        elif macro is None:
            raise SummaryError(f"{path}:{number}: {key} outside a macro")
        elif key == "kind":
            macro[key] = rest
        elif key in ("width", "depth", "collisions"):
            macro[key] = int(rest)
        elif key == "port":
            port = macro["ports"].setdefault(rest, {})
        elif key in PORT_KEYS and port is not None:
            port[key] = int(rest)
        elif key in PORT_MAPS and port is not None:
            port[key] = int(rest, 16)
        elif key in ("march_zero", "march_one"):
            if "width" not in macro or "depth" not in macro:
                raise SummaryError(f"{path}:{number}: {key} before the width and depth")
            macro[key] = words(rest, macro["width"], macro["depth"])
        elif key == "end":
            missing = [k for k in ("kind", "width", "depth", "march_zero", "march_one") if k not in macro]
            for name, values in macro["ports"].items():
                missing += [f"port {name} {k}" for k in PORT_KEYS + PORT_MAPS if k not in values]
            if missing or not macro["ports"]:
                raise SummaryError(f"{path}: {macro['path']} lacks {', '.join(missing) or 'ports'}")
            macros[short_name(macro["path"])] = macro
            macro = None
        else:
            raise SummaryError(f"{path}:{number}: unexpected line {line[:40]}")
    if macro is not None:
        raise SummaryError(f"{path}: the last macro has no end line")
    return macros


def merge(total, macro):
    if total is None:
        return json.loads(json.dumps(macro))
    if (total["kind"], total["width"], total["depth"]) != (macro["kind"], macro["width"], macro["depth"]):
        raise SummaryError(f"{macro['path']} changed its kind between runs")
    total["collisions"] += macro["collisions"]
    for name, values in macro["ports"].items():
        port = total["ports"][name]
        for key in PORT_KEYS:
            port[key] += values[key]
        for key in PORT_MAPS:
            port[key] |= values[key]
    for key in ("march_zero", "march_one"):
        total[key] = [a | b for a, b in zip(total[key], macro[key])]
    return total


def ones(value):
    return bin(value).count("1")


def figures(macro):
    width = macro["width"]
    depth = macro["depth"]
    ports = macro["ports"].values()
    written = read = 0
    written_zero = written_one = read_zero = read_one = 0
    mask_both = 0
    for port in ports:
        written |= port["written_addresses"]
        read |= port["read_addresses"]
        written_zero |= port["written_zero"]
        written_one |= port["written_one"]
        read_zero |= port["read_zero"]
        read_one |= port["read_one"]
        if port["writes"]:
            mask_both |= port["mask_active"] & port["mask_inactive"]
    march_zero = sum(ones(w) for w in macro["march_zero"])
    march_one = sum(ones(w) for w in macro["march_one"])
    cells = width * depth
    return {
        "kind": macro["kind"],
        "width": width,
        "depth": depth,
        "written_addresses": ones(written),
        "read_addresses": ones(read),
        "bits_written_both": ones(written_zero & written_one),
        "bits_read_both": ones(read_zero & read_one),
        "mask_bits_both": ones(mask_both),
        "march_zero": march_zero / cells,
        "march_one": march_one / cells,
        "march": (march_zero + march_one) / (2 * cells),
        "writes": sum(p["writes"] for p in ports),
        "reads": sum(p["reads"] for p in ports),
        "mismatches": sum(p["mismatches"] for p in ports),
        "bist_cycles": sum(p["bist_cycles"] for p in ports),
        "collisions": macro["collisions"],
    }


def percent(value):
    return f"{100.0 * value:.1f}%"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(widths[i]) if i else str(cell).ljust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * w for w in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summaries", required=True, help="folder of the runs' summaries")
    parser.add_argument("--tests", required=True, help="the runs, separated by spaces")
    parser.add_argument("--logs", help="folder of the runs' logs, each of which must pass")
    parser.add_argument("--macros", type=int, default=10, help="macros that every run must report")
    parser.add_argument("--table", help="also write the tables to this file")
    parser.add_argument("--json", help="also write the merged figures to this file")
    args = parser.parse_args()

    tests = args.tests.split()
    if not tests:
        sys.exit("memory_coverage: FAIL no runs given")

    # read and merge every run
    totals = {}
    per_run = {}
    failures = []
    for test in tests:
        path = f"{args.summaries}/{test}.txt"
        try:
            if args.logs:
                check_log(f"{args.logs}/{test}.log")
            macros = read_summary(path)
            if len(macros) != args.macros:
                raise SummaryError(f"{path} reports {len(macros)} macros, not {args.macros}")
            if totals and set(macros) != set(totals):
                raise SummaryError(f"{path} reports other macros than the first run")
            for name, macro in macros.items():
                totals[name] = merge(totals.get(name), macro)
        except SummaryError as error:
            print(f"memory_coverage: {test}: FAIL {error}")
            failures.append(test)
            continue
        per_run[test] = {name: figures(macro) for name, macro in macros.items()}
        writes = sum(f["writes"] for f in per_run[test].values())
        reads = sum(f["reads"] for f in per_run[test].values())
        print(f"memory_coverage: {test}: {len(macros)} macros, {writes} writes, {reads} reads")

    if failures:
        sys.exit(f"memory_coverage: FAIL {len(failures)} of {len(tests)} summaries unusable: "
                 + " ".join(failures))

    merged = {name: figures(macro) for name, macro in sorted(totals.items())}

    # merged table
    rows = []
    for name, f in merged.items():
        rows.append([name, f["kind"], f"{f['written_addresses']}/{f['depth']}",
                     f"{f['read_addresses']}/{f['depth']}",
                     f"{f['bits_written_both']}/{f['width']}", f"{f['bits_read_both']}/{f['width']}",
                     f"{f['mask_bits_both']}/{f['width']}", percent(f["march_zero"]),
                     percent(f["march_one"]), percent(f["march"])])
    lines = [f"SRAM coverage over {len(tests)} runs: {' '.join(tests)}", ""]
    lines += table(rows, ["macro", "kind", "addr written", "addr read", "bits 0+1 written",
                          "bits 0+1 read", "mask both", "read after 0", "read after 1", "march"])

    # each run alone
    names = list(merged)
    banks = [n for n in names if n.startswith("g_engine")]
    rows = []
    for test in tests:
        f = per_run[test]
        row = [test]
        for name in names:
            if not name.startswith("g_engine"):
                row.append(percent(f[name]["march"]))
        row.append(percent(sum(f[n]["march"] for n in banks) / len(banks)) if banks else "-")
        rows.append(row)
    header = ["run"] + [n.split(".")[-1] for n in names if not n.startswith("g_engine")]
    header.append("raster mean")
    lines += ["", "march fraction of each run alone", ""] + table(rows, header)

    # checks of the monitor itself
    mismatches = sum(f["mismatches"] for f in merged.values())
    collisions = sum(f["collisions"] for f in merged.values())
    bist = sum(f["bist_cycles"] for f in merged.values())
    lines += ["", f"DOUT differing from the written value: {mismatches} reads",
              f"two ports on one address in one edge: {collisions}",
              f"cycles with a BIST enable high: {bist}"]

    for line in lines:
        print(line)
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"memory_coverage: tables written to {args.table}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"runs": tests, "merged": merged, "per_run": per_run}, out, indent=1)
        print(f"memory_coverage: figures written to {args.json}")

    if mismatches:
        sys.exit("memory_coverage: FAIL the monitor saw DOUT differ from the written value")
    print("memory_coverage: passed")


if __name__ == "__main__":
    main()
