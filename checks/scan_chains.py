#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist

SCAN_FLOP = re.compile(r"SDF[HL]x\d")
BUFFER = re.compile(r"(BUF|HB)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")


# Follows a net through buffers and inverters to the scan inputs and ports that it reaches
def reached(netlist, net, parity, seen):
    found = []
    if net in seen:
        return found
    seen.add(net)
    if netlist.ports.get(net) == "output":
        found.append(("port", net, parity))
    for inst, pin in netlist.connections.get(net, []):
        if pin == "SI" and SCAN_FLOP.match(inst.master):
            found.append(("flop", inst, parity))
        elif pin == "A" and (BUFFER.match(inst.master) or INVERTER.match(inst.master)) and "Y" in inst.pins:
            found += reached(netlist, inst.pins["Y"], parity ^ bool(INVERTER.match(inst.master)), seen)
    return found


def trace(netlist, chain, limit):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    parity = 0
    members = []
    while len(members) <= limit:
        targets = reached(netlist, net, parity, set())
        flops = [target for target in targets if target[0] == "flop"]
        ports = [target for target in targets if target[0] == "port"]
        where = members[-1].name if members else f"scan_in[{chain}]"
        if len(flops) > 1:
            return members, parity, f"forks after {where} into {', '.join(flop[1].name for flop in flops[:3])}"
        if flops:
            inst = flops[0][1]
            members.append(inst)
            # SDFH has QN only, so every flop inverts
            parity = flops[0][2] ^ 1
            if "QN" not in inst.pins:
                return members, parity, f"stops at {inst.name}, whose QN is open"
            net = inst.pins["QN"]
            continue
        if [target for target in ports if target[1] == port]:
            return members, [target for target in ports if target[1] == port][0][2], None
        if ports:
            return members, parity, f"ends at {ports[0][1]} instead of {port}"
        return members, parity, f"is cut after {where}"
    return members, parity, "loops"


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_in through SI and QN to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="file of chain lengths and inversions for the testbench")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_flops = {inst.name for inst in netlist.of_master(SCAN_FLOP.pattern)}
    on_chains = set()
    faults = []
    rows = []
    for chain in range(args.count):
        members, parity, fault = trace(netlist, chain, len(scan_flops))
        on_chains.update(inst.name for inst in members)
        if fault:
            faults.append(f"chain {chain} {fault}")
        rows.append((chain, len(members), parity))
        print(f"chain {chain:2d}  length {len(members):5d}  {'inverting' if parity else 'non-inverting'}"
              + (f"  FAULT: {fault}" if fault else ""))

    off = sorted(scan_flops - on_chains)
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains & scan_flops)}, off every chain {len(off)}")
    for name in off[:10]:
        print(f"  off chain: {name}")
    if off:
        faults.append(f"{len(off)} scan flops are on no chain")

    with open(args.chains, "w") as out:
        for chain, length, parity in rows:
            out.write(f"{chain} {length} {int(parity)}\n")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
