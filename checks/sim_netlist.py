#!/usr/bin/env python3

import argparse
import re
import sys

WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s+[A-Za-z]\w*\s+)(\\\S+|\w+)(\s+\()", re.M)


# The instance is the first whose name starts with the given prefix
def broken(text, prefix, pin, loop):
    head = None
    for match in re.finditer(r"^\s+\w+\s+\\?(\S+)\s*\(", text, re.M):
        if match.group(1).startswith(prefix):
            head = match
            break
    if head is None:
        sys.exit(f"sim_netlist: no instance starts with {prefix}")
    end = text.index(";", head.end())
    body = text[head.end():end]
    output = re.search(r"\.QN\(([^()]*)\)", body)
    replacement = (output.group(1).strip() if output else None) if loop else "1'b0"
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if connection is None or replacement is None:
        sys.exit(f"sim_netlist: {head.group(1)} has no pin {pin} to break")
    print(f"broken on purpose: {head.group(1)} pin {pin}, from {connection.group(1).strip()} to {replacement}")
    body = body[:connection.start(1)] + replacement + body[connection.end(1):]
    return text[:head.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a layout netlist for simulation, and optionally break one connection on purpose.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", metavar="INSTANCE/PIN", action="append", default=[],
                        help="connect this pin to 0 instead of its net")
    parser.add_argument("--loop", metavar="INSTANCE", action="append", default=[],
                        help="feed this flop's D from its own QN, as a flop with no reset")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # The scan enable tree names each buffer after the net it drives. Verilog keeps instances and nets in one
    # name space, so the simulator refuses those instances until they are renamed.
    wires = {name.lstrip("\\") for name in WIRE.findall(text)}
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2)
        if name.lstrip("\\") in wires:
            renamed += 1
            return f"{match.group(1)}{name.rstrip()}_cell{match.group(3)}" if not name.startswith("\\") \
                else f"{match.group(1)}{name}_cell {match.group(3)}"
        return match.group(0)

    text = INSTANCE.sub(rename, text)
    if renamed:
        print(f"note: {renamed} instances share their name with a net and are renamed in the copy")

    for target in args.tie + args.loop:
        prefix, pin = target.rsplit("/", 1) if target in args.tie else (target, "D")
        text = broken(text, prefix, pin, target in args.loop)

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
