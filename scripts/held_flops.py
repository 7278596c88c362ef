#!/usr/bin/env python3
"""Cells by unit and class, and the flops that hold their value through the logic at D."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from netlist import Netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "dout"}
FLOP = re.compile(r"(DFF|SDF|ASYNC)")
CLASSES = [
    ("flop", FLOP),
    ("clock gate", re.compile(r"ICG")),
    ("latch", re.compile(r"DHL|DLL")),
    ("macro", re.compile(r"fakeram")),
    ("inverter", re.compile(r"INV")),
    ("buffer", re.compile(r"BUF|HB\d")),
    ("and-or", re.compile(r"A[O]\d|AOI\d|OA\d|OAI\d")),
    ("adder", re.compile(r"FA|HA|MAJ")),
    ("tie", re.compile(r"TIE")),
]
DEPTH = 4


def cell_class(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "other logic"


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--list", help="write each held flop's name to this file")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)

    driver = {}
    for inst in netlist.instances.values():
        for pin, net in inst.pins.items():
            if pin in OUTPUTS and isinstance(net, str):
                driver[net] = inst

    def reaches(net, targets, depth):
        inst = driver.get(net)
        if inst is None or FLOP.match(inst.master) or depth == 0:
            return False
        for pin, value in inst.pins.items():
            if pin in OUTPUTS:
                continue
            for source in value if isinstance(value, list) else [value]:
                if source in targets:
                    return True
                if reaches(source, targets, depth - 1):
                    return True
        return False

    cells = Counter()
    classes = Counter()
    unit_classes = Counter()
    flops = Counter()
    held = Counter()
    gates = Counter()
    held_names = []
    for inst in netlist.instances.values():
        unit = unit_of(inst.name)
        kind = cell_class(inst.master)
        cells[unit] += 1
        classes[kind] += 1
        unit_classes[unit, kind] += 1
        if kind == "clock gate":
            gates[unit] += 1
        if kind != "flop":
            continue
        flops[unit] += 1
        own = {net for pin, net in inst.pins.items() if pin in ("Q", "QN")}
        data = inst.pins.get("D")
        if isinstance(data, str) and reaches(data, own, DEPTH):
            held[unit] += 1
            held_names.append(inst.name)

    print(f"{'unit':22s} {'cells':>8s} {'flops':>7s} {'held':>6s} {'gates':>6s}")
    for unit, count in cells.most_common():
        print(f"{unit:22s} {count:8d} {flops[unit]:7d} {held[unit]:6d} {gates[unit]:6d}")
    print(f"{'total':22s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(held.values()):6d} "
          f"{sum(gates.values()):6d}")
    print()
    print(f"{'class':22s} {'cells':>8s}")
    for kind, count in classes.most_common():
        print(f"{kind:22s} {count:8d}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("\n".join(sorted(held_names)) + "\n")


if __name__ == "__main__":
    main()
