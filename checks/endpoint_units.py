"""Setup endpoints grouped by unit and by register, from the list that endpoint_slack.tcl writes."""
import argparse
import collections
import re
import sys


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    name = pin.split("/")[0]
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top"


def register_of(pin):
    name = pin.split("/")[0]
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\\", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--registers", type=int, default=40, help="register groups to list")
    args = parser.parse_args()

    units = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    with open(args.endpoints) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"endpoint_units: line {number} of {args.endpoints} is not 'slack endpoint startpoint'")
            slack = float(fields[0])
            units[unit_of(fields[1])].append(slack)
            registers[register_of(fields[1])].append(slack)
    if not units:
        print("endpoint_units: no endpoint in the list")
        return

    total = sum(len(slacks) for slacks in units.values())
    print(f"{'unit':<24} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{unit:<24} {len(slacks):>9} {min(slacks):>9.1f} {sum(slacks):>10.1f}")
    print(f"{'all':<24} {total:>9}")
    print()
    print(f"{'register':<64} {'bits':>5} {'worst ps':>9}")
    for register, slacks in sorted(registers.items(), key=lambda item: min(item[1]))[:args.registers]:
        print(f"{register:<64} {len(slacks):>5} {min(slacks):>9.1f}")


if __name__ == "__main__":
    main()
