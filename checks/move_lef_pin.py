#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with the shapes of two pins swapped, as a bad input for the views check.")
    parser.add_argument("lef_file")
    parser.add_argument("output")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    text = open(args.lef_file).read()
    ports = {}
    for name in (args.first, args.second):
        entry = re.search(r"^  PIN " + re.escape(name) + r"\n.*?(    PORT\n.*?    END\n)", text, re.S | re.M)
        if not entry:
            sys.exit(f"move_lef_pin: no pin {name} in {args.lef_file}")
        ports[name] = entry
    first, second = sorted(ports.values(), key=lambda entry: entry.start(1))
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    with open(args.output, "w") as out:
        out.write(text)
    print(f"moved on purpose: {args.first} and {args.second} swap shapes")


if __name__ == "__main__":
    main()
