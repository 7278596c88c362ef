#!/usr/bin/env python3
"""Print the RTL files of design.json, one a line, for synthesis and the equivalence reference."""

import json
import sys

with open(sys.argv[1] if len(sys.argv) > 1 else "design.json") as handle:
    design = json.load(handle)
for name in design["files"]:
    print(name)
