#!/usr/bin/env python3

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
cells = Counter()
registers = Counter()
slvt = 0
for line in open(sys.argv[1]):
    match = INSTANCE.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name = match.groups()
    unit = name.split(".")[0] if "." in name else "top"
    cells[unit] += 1
    slvt += master.endswith("_SL")
    if re.match(r"(DFF|SDF|ASYNC)", master):
        registers[unit] += 1

print(f"{'unit':22s} {'cells':>8s} {'registers':>10s}")
for unit, count in cells.most_common():
    print(f"{unit:22s} {count:8d} {registers[unit]:10d}")
print(f"{'total':22s} {sum(cells.values()):8d} {sum(registers.values()):10d}")
print(f"SLVT cells {slvt}, {100.0 * slvt / max(1, sum(cells.values())):.1f}% of all cells")
