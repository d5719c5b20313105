#!/usr/bin/env python3
# Raster loop slack

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_raster_loop.py RASTER_LOOP_REPORT")
report = sys.argv[1]

# read the worst path of the raster_loop group
try:
    text = open(report).read()
except OSError as error:
    print(f"FAIL cannot read {report}: {error}")
    sys.exit(1)
groups = re.findall(r"Path Group: (\S+)", text)
slacks = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.MULTILINE)
if not groups or set(groups) != {"raster_loop"} or not slacks:
    print(f"FAIL {report} holds no path of the group raster_loop")
    sys.exit(1)
start = re.search(r"Startpoint: (\S+)", text).group(1)
end = re.search(r"Endpoint: (\S+)", text).group(1)
worst = min(float(value) for value, _ in slacks)
print(f"raster loop: {len(slacks)} paths, worst setup slack {worst:.3f} ns, {start} to {end}")

# one cycle from the read register to port B
if worst < 0:
    print(f"FAIL the raster loop misses one cycle by {-worst:.3f} ns")
    sys.exit(1)
print("PASS raster loop closes in one cycle")
