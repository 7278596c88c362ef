#!/usr/bin/env python3

import json
import sys

with open(sys.argv[1] if len(sys.argv) > 1 else "design.json") as handle:
    design = json.load(handle)
for name in design["files"]:
    print(name)
