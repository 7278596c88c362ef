#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one cell moved, as a bad input for the floorplan check.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("instance", help="the cell's name as the DEF writes it")
    parser.add_argument("x", type=int, help="new origin in DEF units")
    parser.add_argument("y", type=int)
    args = parser.parse_args()

    text = open(args.def_file).read()
    entry = re.search(r"^\s+- " + re.escape(args.instance) + r" \S+.*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.M)
    if not entry:
        sys.exit(f"move_inst: no placed cell {args.instance} in {args.def_file}")
    text = text[:entry.start(1)] + f"( {args.x} {args.y} )" + text[entry.end(1):]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"moved on purpose: {args.instance} to ({args.x}, {args.y})")


if __name__ == "__main__":
    main()
