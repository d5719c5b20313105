#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def drop_outputs(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no such port: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # turn each removed output into a wire
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_output.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_outputs(text, ports))
    print(f"{copy}: {source} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
