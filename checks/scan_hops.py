#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist
from scan_chains import trace

TREE_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*")


# The clock gate above a register, through the tree's buffers and inverters; None for the ungated root
def gate_of(netlist, drivers, inst):
    net = inst.pins.get("CLK")
    while net in drivers:
        driver = drivers[net]
        if driver.master.startswith("ICG"):
            return driver.name
        if not TREE_CELL.match(driver.master):
            return None
        net = driver.pins.get("A")
    return None


def hops(netlist_path, count):
    netlist = Netlist(netlist_path)
    drivers = {}
    for inst in netlist.instances.values():
        for pin in ("Y", "GCLK"):
            if isinstance(inst.pins.get(pin), str):
                drivers[inst.pins[pin]] = inst
    crossings = []
    total = 0
    for chain in range(count):
        members, _, fault = trace(netlist, chain, len(netlist.instances))
        if fault:
            sys.exit(f"scan hops: chain {chain} {fault}")
        for before, after in zip(members, members[1:]):
            total += 1
            if gate_of(netlist, drivers, before) != gate_of(netlist, drivers, after):
                crossings.append((chain, before.name, after.name))
    return total, crossings


# The kit's clock gates pass CLK to GCLK only when "(ENA) + (!ENA * SE)", which OpenSTA reads as a condition that
# leaves every gated register without a rising edge in shift mode, so the session reads copies without it
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.M)


def libraries(lib_dir, folder):
    for vt in ("LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{vt}_FF_nldm_220123.lib"
        text, count = GATE_CONDITION.subn("", open(f"{lib_dir}/{name}").read())
        if count == 0:
            sys.exit(f"scan hops: {name} has no clock-gate condition")
        with open(f"{folder}/{name}", "w") as out:
            out.write(text)


# Endpoint lines of the session's report: pin, required, arrival, slack
def report(log, expected):
    text = open(log).read()
    rows = re.findall(r"^(\S+/SI) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", text, re.M)
    if len(rows) != expected:
        sys.exit(f"scan hops: {len(rows)} endpoints in {log}, {expected} expected")
    rows.sort(key=lambda row: float(row[3]))
    for pin, required, arrival, slack in rows[:5]:
        print(f"  {pin}  hold slack {float(slack):.1f} ps")
    worst = float(rows[0][3])
    print(f"scan hops: worst hold slack {worst:.1f} ps at FF in shift mode over {len(rows)} hops between gated subtrees")
    if worst < 0:
        sys.exit("scan hops: FAIL")


def main():
    parser = argparse.ArgumentParser(description="Hold at the scan hops between registers under different clock gates.")
    parser.add_argument("step", choices=("pins", "libraries", "report"))
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()
    if args.step == "libraries":
        libraries(*args.inputs)
        return
    if args.step == "report":
        report(args.inputs[0], sum(1 for line in open(args.inputs[1]) if line.strip()))
        return
    netlist, pins = args.inputs
    total, crossings = hops(netlist, args.count)
    if not crossings:
        sys.exit("scan hops: no hop between gated subtrees, which no stitched netlist has")
    with open(pins, "w") as out:
        for chain, before, after in crossings:
            # the timer reads brackets in a name as a bus index unless they are escaped
            out.write(after.replace("[", "\\[").replace("]", "\\]") + "/SI\n")
    print(f"scan hops: {total} hops on {args.count} chains, {len(crossings)} between registers under different gates")


if __name__ == "__main__":
    main()
