#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from netlist import Netlist

FLOP = re.compile(r"(S?DFF\w*|SDF[HL]\w*)_ASAP7")
PASS_THROUGH = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
WRAPPERS = ["pru_sync", "pru_reset_sync"]


# RTL
def read_modules(files):
    modules = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def instantiations(modules):
    found = {}
    for parent, body in modules.items():
        for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.M | re.S):
            if match.group(1) in modules:
                found.setdefault(parent, []).append((match.group(1), match.group(2)))
    return found


def instance_count(module, top, children):
    if module == top:
        return 1
    return sum(instance_count(parent, top, children)
               for parent, kids in children.items() for child, _ in kids if child == module)


def wrapper_stages(body):
    outputs = re.findall(r"\boutput\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", body)
    registers = []
    for block in re.findall(r"always_ff\b(.*?)\bend\b\s*$", body, re.S | re.M):
        for name in re.findall(r"(\w+)\s*<=", block):
            if name not in registers:
                registers.append(name)

    # A stage that stores the inverse of an output drives it through an assign
    for output, register in re.findall(r"\bassign\s+(\w+)\s*=\s*[~!]?\s*(\w+)\s*;", body):
        if output in outputs and register in registers:
            outputs.append(register)
    return registers, outputs


# NETLIST
def register_name(flop):
    return flop.split("$")[0]


def loads(netlist, net, own_prefix, seen=None):
    # Pins that a net reaches through buffers, inverters and the synchronizer's own gates
    seen = set() if seen is None else seen
    reached = []
    if net in seen:
        return reached
    seen.add(net)
    if netlist.ports.get(net) == "output":
        reached.append(("port", net, None))
    for inst, pin in netlist.connections.get(net, []):
        if pin in OUTPUT_PINS:
            continue
        own_gate = inst.name.startswith(own_prefix + ".") and not FLOP.match(inst.master)
        if FLOP.match(inst.master):
            reached.append(("pin", inst, pin))
        elif PASS_THROUGH.match(inst.master) or own_gate:
            for out_pin in OUTPUT_PINS & set(inst.pins):
                reached += loads(netlist, inst.pins[out_pin], own_prefix, seen)
        else:
            reached.append(("pin", inst, pin))
    return reached


def between(netlist, net, target, own_prefix, path=None, depth=0):
    # The cells that carry a stage's output to the next stage's D
    path = [] if path is None else path
    for inst, pin in netlist.connections.get(net, []):
        if pin in OUTPUT_PINS:
            continue
        if inst is target and pin == "D":
            return path
        if depth < 4 and not FLOP.match(inst.master) and (PASS_THROUGH.match(inst.master) or inst.name.startswith(own_prefix + ".")):
            for out_pin in OUTPUT_PINS & set(inst.pins):
                found = between(netlist, inst.pins[out_pin], target, own_prefix, path + [inst], depth + 1)
                if found is not None:
                    return found
    return None


def driver(netlist, net):
    for inst, pin in netlist.connections.get(net, []):
        if pin in OUTPUT_PINS:
            return inst
    return None


def describe(load):
    kind, what, pin = load
    return f"port {what}" if kind == "port" else f"{what.name}/{pin}"


def synchronizers(netlist, design_path, wrappers=None):
    # Every instance of a synchronizer module, with its stages in order and what each stage's output reaches
    design = json.loads(Path(design_path).read_text())
    modules = read_modules(Path(design_path).parent / name for name in design["files"])
    children = instantiations(modules)
    flops = [inst for inst in netlist.instances.values() if FLOP.match(inst.master)]
    found = []
    faults = []
    for wrapper in wrappers or WRAPPERS:
        if wrapper not in modules:
            faults.append(f"{wrapper} is not a module of the design")
            continue
        registers, outputs = wrapper_stages(modules[wrapper])
        names = {name for kids in children.values() for module, name in kids if module == wrapper}
        expected = instance_count(wrapper, design["top"], children)
        prefixes = {}
        for flop in flops:
            prefix, _, register = register_name(flop.name).rpartition(".")
            if register in registers and prefix.rpartition(".")[2] in names:
                prefixes.setdefault(prefix, []).append(flop)
        if len(prefixes) != expected:
            faults.append(f"{wrapper}: {len(prefixes)} instances in the netlist, {expected} in the RTL")
        for prefix in sorted(prefixes):
            by_register = {register_name(flop.name).rpartition(".")[2]: flop for flop in prefixes[prefix]}
            missing = [register for register in registers if register not in by_register]
            if missing:
                faults.append(f"{prefix}: stages {', '.join(missing)} not found")
                continue
            stages = []
            for index, register in enumerate(registers):
                flop = by_register[register]
                following = by_register[registers[index + 1]] if index + 1 < len(registers) else None
                out_net = flop.pins.get("QN") or flop.pins.get("Q")
                reached = loads(netlist, out_net, prefix) if out_net else []
                own = [load for load in reached if following is not None and load[0] == "pin"
                       and load[1] is following and load[2] in ("D", "SI")]
                stages.append({
                    "register": register, "flop": flop, "next": following,
                    "role": "output" if register in outputs else "stage",
                    "reached": reached, "outside": [load for load in reached if load not in own],
                    "path": between(netlist, out_net, following, prefix) if following is not None else None,
                    "straight": following is not None and flop.pins.get("QN") is not None
                    and following.pins.get("D") == flop.pins.get("QN"),
                })
            found.append({"wrapper": wrapper, "prefix": prefix, "stages": stages})
    return found, faults


def main():
    parser = argparse.ArgumentParser(description="List every stage of every synchronizer in a netlist and what "
                                     "each stage drives; fail where a stage before the synchronizer's output "
                                     "drives a pin outside its own synchronizer, or where a stage's D is not the "
                                     "previous stage's QN net.")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--wrapper", action="append", help="synchronizer module (default: pru_sync, pru_reset_sync)")
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    found, faults = synchronizers(netlist, args.design, args.wrapper)
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    stage_count = 0
    for synchronizer in found:
        prefix = synchronizer["prefix"]
        stages = synchronizer["stages"]
        say(f"synchronizer {prefix} ({synchronizer['wrapper']}), clock net {stages[0]['flop'].pins.get('CLK', '?')}")
        for index, stage in enumerate(stages):
            stage_count += 1
            flop = stage["flop"]
            register = stage["register"]
            gate = ""
            if stage["next"] is not None:
                if stage["straight"]:
                    gate = f", QN to {stages[index + 1]['register']}/D"
                else:
                    gate = f", to {stages[index + 1]['register']} through " + (
                        " ".join(f"{cell.master.split('_ASAP7')[0]} {cell.name}" for cell in stage["path"])
                        if stage["path"] else "no path found")
            scan = [describe(load) for load in stage["reached"] if load[0] == "pin" and load[2] == "SI"]
            say(f"  {index + 1} {register:<11} {flop.master.split('_ASAP7')[0]:<9} {stage['role']:<6} {flop.name}{gate}; "
                f"scan hop to {', '.join(scan) or 'none'}")
            if stage["next"] is not None and stage["path"] is None:
                faults.append(f"{prefix}: no path from {register} to the next stage's D")

            # A cell between stages takes time from the first stage's resolution, and a reset there moves the
            # output's reset by an edge
            following = stage["next"]
            if following is not None and not stage["straight"]:
                if stage["path"]:
                    cause = "through " + " ".join(f"{cell.master.split('_ASAP7')[0]} {cell.name}" for cell in stage["path"])
                else:
                    d_net = following.pins.get("D")
                    source = driver(netlist, d_net)
                    if source is not None:
                        cause = f"driven by {source.master.split('_ASAP7')[0]} {source.name}"
                    elif netlist.ports.get(d_net) == "input":
                        cause = f"driven by port {d_net}"
                    else:
                        cause = f"net {d_net} has no driver"
                faults.append(f"{prefix} stage {index + 2} ({stages[index + 1]['register']}) D is not stage "
                              f"{index + 1} QN, {cause}")
            outside = stage["outside"]
            if outside:
                say(f"      outside its synchronizer: {len(outside)} pins, " + ", ".join(describe(load) for load in outside[:6])
                    + (" ..." if len(outside) > 6 else ""))
            # A stage before the synchronizer's first output may hold a metastable value, so it feeds only its
            # own next stage
            if stage["role"] == "stage":
                for load in outside:
                    faults.append(f"{prefix} stage {index + 1} ({register}) drives {describe(load)} outside its synchronizer")

    verdict = "SYNC FAIL" if faults else "SYNC PASS"
    for fault in faults:
        say(f"FAIL {fault}")
    say(f"{verdict}: {len(found)} synchronizers, {stage_count} stages in {args.netlist}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
