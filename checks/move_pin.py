#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with two pins swapped, as a bad input for the layout target check.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    text = open(args.def_file).read()
    places = {}
    for name in (args.first, args.second):
        entry = re.search(r"^\s+- " + re.escape(name) + r" .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.S | re.M)
        if not entry:
            sys.exit(f"move_pin: no placed pin {name} in {args.def_file}")
        places[name] = entry
    first, second = places[args.first], places[args.second]
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    with open(args.output, "w") as out:
        out.write(text)
    print(f"moved on purpose: {args.first} and {args.second} swap places")


if __name__ == "__main__":
    main()
