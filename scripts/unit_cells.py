#!/usr/bin/env python3

import glob
import os
import re
import sys
from collections import Counter

# CELL AREAS
# Standard cells from the platform's LEF views, when FLOW_HOME names it; macros are left out
areas = {}
lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
for lef in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")):
    master = None
    for line in open(lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            master = fields[1]
        elif len(fields) >= 4 and fields[0] == "SIZE" and master:
            areas[master] = float(fields[1]) * float(fields[3])

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
cells = Counter()
registers = Counter()
area = Counter()
slvt = 0
for line in open(sys.argv[1]):
    match = INSTANCE.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name = match.groups()
    unit = name.split(".")[0] if "." in name else "top"
    cells[unit] += 1
    area[unit] += areas.get(master, 0.0)
    slvt += master.endswith("_SL")
    if re.match(r"(DFF|SDF|ASYNC)", master):
        registers[unit] += 1

print(f"{'unit':22s} {'cells':>8s} {'registers':>10s} {'area um2':>10s}")
for unit, count in cells.most_common():
    print(f"{unit:22s} {count:8d} {registers[unit]:10d} {area[unit]:10.1f}")
print(f"{'total':22s} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(area.values()):10.1f}")
print(f"SLVT cells {slvt}, {100.0 * slvt / max(1, sum(cells.values())):.1f}% of all cells")
if not areas:
    print("no cell areas: FLOW_HOME names no platform LEF")
