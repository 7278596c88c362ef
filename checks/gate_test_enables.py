#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist
from scan_chains import SCAN_FLOP, trace

GATE = re.compile(r"ICGx\w*")
FLOP = re.compile(r"(DFF|SDF)\w*")
BUFFER = re.compile(r"(BUF|HB)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
TIE_LOW = re.compile(r"TIELO\w*")
CONSTANT_LOW = {"1'b0", "1'h0", "0"}


# Nets that carry the port through buffers and an even number of inverters
def port_tree(netlist, port):
    tree = set()
    frontier = [(port, 0)]
    while frontier:
        net, parity = frontier.pop()
        if (net, parity) in tree:
            continue
        tree.add((net, parity))
        for inst, pin in netlist.connections.get(net, []):
            if pin == "A" and "Y" in inst.pins and (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
                frontier.append((inst.pins["Y"], parity ^ bool(INVERTER.match(inst.master))))
    return {net for net, parity in tree if parity == 0}


# Flops, macros and further gates that a gate's output clocks, through the tree's buffers and inverters
def clocked(netlist, gate):
    flops, macros, gates = [], [], []
    seen = set()
    frontier = [gate.pins.get("GCLK")]
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.connections.get(net, []):
            if pin == "A" and "Y" in inst.pins and (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
                frontier.append(inst.pins["Y"])
            elif pin == "CLK" and GATE.match(inst.master):
                gates.append(inst)
                frontier.append(inst.pins.get("GCLK"))
            elif pin == "CLK" and FLOP.match(inst.master):
                flops.append(inst)
            elif pin.lower() == "clk" and inst.master.startswith("fakeram"):
                macros.append(inst)
    return flops, macros, gates


def main():
    parser = argparse.ArgumentParser(description="Check the test enable of every clock gate of a netlist against the scan chains.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rule-out", help="write the gates whose test enable must be tied low")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    on_chains = set()
    scan_flops = {inst.name for inst in netlist.of_master(SCAN_FLOP.pattern)}
    for chain in range(args.chains):
        members, parity, fault = trace(netlist, chain, len(scan_flops))
        if fault:
            print(f"FAIL chain {chain} {fault}")
            sys.exit(1)
        on_chains.update(inst.name for inst in members)
    if not on_chains:
        print(f"FAIL no scan chain in {args.netlist}")
        sys.exit(1)

    scan_enable = port_tree(netlist, "scan_en")
    tie_nets = {inst.pins["L"] for inst in netlist.of_master(TIE_LOW.pattern) if "L" in inst.pins}
    gates = sorted(netlist.of_master(GATE.pattern), key=lambda inst: inst.name)
    if not gates:
        print(f"FAIL no clock gate in {args.netlist}")
        sys.exit(1)

    faults = []
    tied = []
    counts = {"tied low": 0, "scan_en": 0}
    with open(args.report, "w") as report:
        report.write("# gate, flops clocked (on chains), macros, gates below, test enable net, rule, verdict\n")
        for gate in gates:
            flops, macros, below = clocked(netlist, gate)
            chained = sum(1 for flop in flops if flop.name in on_chains)
            enable = gate.pins.get("SE")
            if flops and chained == 0:
                rule = "tied low"
                tied.append(gate.name)
                good = enable in tie_nets or enable in CONSTANT_LOW
            else:
                rule = "scan_en"
                good = enable in scan_enable
            counts[rule] += 1
            verdict = "ok" if good else "FAIL"
            report.write(f"{gate.name} {len(flops)} ({chained}) {len(macros)} {len(below)} {enable} {rule.replace(' ', '_')} {verdict}\n")
            if not good:
                faults.append(f"{gate.name} clocks {len(flops)} flops, {chained} on chains, and {len(macros)} macros; "
                              f"its SE is on {enable}, not {'a tie-low output' if rule == 'tied low' else 'the scan_en tree'}")

    if args.rule_out:
        with open(args.rule_out, "w") as out:
            out.write("".join(f"{name}\n" for name in tied))
    print(f"{len(gates)} clock gates in {args.netlist}, {len(on_chains)} flops on {args.chains} chains")
    print(f"rule: {counts['tied low']} gates with every flop off the chains, test enable tied low")
    for name in tied:
        print(f"  {name}")
    print(f"rule: {counts['scan_en']} gates on the scan_en tree")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"GATES {'FAIL' if faults else 'PASS'}: {len(faults)} of {len(gates)} gates break the rule")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
