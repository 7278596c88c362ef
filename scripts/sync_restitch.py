#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist import Netlist  # noqa: E402
from scan_chains import trace  # noqa: E402
from sync_stages import synchronizers  # noqa: E402


def placements(def_path):
    found = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                found[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return found


def hop(places, source, target):
    if source.startswith("scan_in["):
        return 0.0
    (x1, y1), (x2, y2) = places[source], places[target]
    return abs(x1 - x2) + abs(y1 - y2)


def moved(chains, flop, before):
    # The chains with flop taken out of its place and put in ahead of before
    result = {number: [name for name in members if name != flop] for number, members in chains.items()}
    for number, members in result.items():
        if before in members:
            members.insert(members.index(before), flop)
    return result


def predecessors(chains):
    found = {}
    for number, members in chains.items():
        previous = f"scan_in[{number}]"
        for name in members:
            found[name] = previous
            previous = name
    return found


def main():
    parser = argparse.ArgumentParser(description="Plan the scan re-stitch that lets every synchronizer stage "
                                     "ahead of its output feed only its own next stage.")
    parser.add_argument("netlist")
    parser.add_argument("layout", help="DEF of the same database, for the hop lengths")
    parser.add_argument("plan", help="edits for the layout script: flop and the flop or port that drives its SI")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = placements(args.layout)
    chains = {}
    for number in range(args.chains):
        members, _, fault = trace(netlist, number, len(netlist.instances))
        if fault:
            sys.exit(f"restitch: chain {number} {fault}")
        chains[number] = [inst.name for inst in members]
    original = predecessors(chains)

    found, faults = synchronizers(netlist, args.design)
    if faults:
        sys.exit("restitch: " + "; ".join(faults))

    # Each offending stage either moves ahead of its own next stage, or the next stage moves behind it; the
    # shorter pair of new hops wins, as long as the chains stay within one flop of each other
    for synchronizer in found:
        for stage in synchronizer["stages"]:
            scan_out = [load for load in stage["outside"] if load[0] == "pin" and load[2] == "SI"]
            if stage["role"] != "stage" or not scan_out:
                continue
            flop = stage["flop"].name
            following = stage["next"].name
            if following not in original:
                sys.exit(f"restitch: {following} is on no chain")
            successor = scan_out[0][1].name
            options = [moved(chains, flop, following), moved(chains, following, successor)]
            best = None
            for option in options:
                lengths = [len(members) for members in option.values()]
                if max(lengths) - min(lengths) > 1:
                    continue
                links = predecessors(option)
                current = predecessors(chains)
                added = sum(hop(places, links[name], name) for name in links if links[name] != current.get(name))
                if best is None or added < best[0]:
                    best = (added, option)
            if best is None:
                sys.exit(f"restitch: no order keeps the chains within one flop for {flop}")
            chains = best[1]
            print(f"restitch: {synchronizer['prefix']} {stage['register']} moved next to its own next stage, "
                  f"{best[0]:.1f} um of new hops")

    # Every changed hop must be a plain wire today, because a metal-only change can't take out the buffers of
    # an old hop
    final = predecessors(chains)
    edits = []
    for name in sorted(final, key=lambda name: (final[name], name)):
        if final[name] == original.get(name):
            continue
        inst = netlist.instances[name]
        old_driver = original[name]
        old_net = old_driver if old_driver.startswith("scan_in[") else netlist.instances[old_driver].pins["QN"]
        if inst.pins.get("SI") != old_net:
            sys.exit(f"restitch: {name}/SI is reached from {old_driver} through buffers")
        edits.append((name, old_driver, final[name], hop(places, old_driver, name), hop(places, final[name], name)))

    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/sync_restitch.py: scan input, old driver, new driver\n")
        for name, old_driver, new_driver, _, _ in edits:
            plan.write(f"{name} {old_driver} {new_driver}\n")
    for name, old_driver, new_driver, old_length, new_length in edits:
        print(f"restitch: {name}/SI from {old_driver} ({old_length:.1f} um) to {new_driver} ({new_length:.1f} um)")
    lengths = sorted({len(members) for members in chains.values()})
    print(f"restitch: {len(edits)} scan inputs change; chain lengths {', '.join(str(length) for length in lengths)}")


if __name__ == "__main__":
    main()
