#!/usr/bin/env python3

import argparse
import math
import pathlib
import re
import sys
import tomllib

# SPECIFICATION TARGETS
UTILIZATION = 0.54
UTILIZATION_RANGE = 0.01             # a die widened to take a bump column moves it by under one point
ASPECT = 1.8
ASPECT_RANGE = 0.05
SLVT_SHARE = 0.35
PIN_PITCH = 0.768
PIN_LAYER = "M5"
NORTH_PINS = 268
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
FROZEN_DIE = (297.594, 167.4)           # outline fixed at the release 1.0 RTL freeze
PORT_REGISTER_SPREAD_PS = 30.0       # port registers within this of the mean clock arrival
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_PAD = 20.0
COLUMN_REACH = 6.0                   # a die this close to the next bump column is widened to take it
WEST = ("clk", "rst_n", "tck", "trst_n", "tms", "tdi", "tdo", "test_mode", "scan_en", "scan_in[")
EAST = ("scan_out[",)

results = []


def check(name, ok, figure, target, note=""):
    results.append(ok)
    print(f"{'pass' if ok else 'FAIL'}  {name:22s} {figure:38s} target {target}" + (f"  ({note})" if note else ""))


def lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"class": "", "area": 0.0}
            elif name and words[:1] == ["CLASS"]:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                cells[name]["area"] = float(words[1]) * float(words[3])
    return cells


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.signal_layers = set()
        section = None
        entry = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section in ("COMPONENTS", "PINS"):
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    self._entry(section, entry.split())
                    entry = ""
            elif section == "NETS":
                self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))

    def _entry(self, section, words):
        if section == "COMPONENTS":
            self.components.append((words[1], words[2]))
            return
        name = words[1]
        pin = {"layer": None, "at": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            elif word == "USE":
                pin["use"] = words[index + 1]
        self.pins[name] = pin


def outline_checks(floorplan, cells):
    # Starting utilization counts the scan netlist's cells and the macros over the core, taps left out
    core_left = min(row[0] for row in floorplan.rows)
    core_bottom = min(row[1] for row in floorplan.rows)
    core_right = max(row[2] for row in floorplan.rows)
    row_height = min(b[1] - a[1] for a, b in zip(sorted(floorplan.rows, key=lambda row: row[1]),
                                                 sorted(floorplan.rows, key=lambda row: row[1])[1:]) if b[1] > a[1])
    core_top = max(row[1] for row in floorplan.rows) + row_height
    area = sum(cells[master]["area"] for _, master in floorplan.components if cells[master]["class"] != "CORE WELLTAP")
    core_area = (core_right - core_left) * (core_top - core_bottom)
    utilization = area / core_area
    check("start_utilization", utilization <= UTILIZATION + UTILIZATION_RANGE,
          f"{100 * utilization:.1f}% ({area:.0f} of {core_area:.0f} um2)",
          f"at most {100 * (UTILIZATION + UTILIZATION_RANGE):.0f}% in the outline frozen at {100 * UTILIZATION:.0f}%",
          f"from {floorplan.path}; 53.9% at the release 1.0 freeze")
    width, height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    check("frozen_outline", abs(width - FROZEN_DIE[0]) < 0.001 and abs(height - FROZEN_DIE[1]) < 0.001,
          f"die {width:.3f} x {height:.3f} um", f"{FROZEN_DIE[0]} x {FROZEN_DIE[1]} um, the release 1.0 outline")
    width, height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    check("aspect", abs(width / height - ASPECT) <= ASPECT_RANGE and width > height,
          f"{width / height:.3f}:1 ({width:.1f} x {height:.1f} um)", f"{ASPECT}:1 +-{ASPECT_RANGE}, long side north")


def cell_checks(layout, cells):
    standard = [master for _, master in layout.components
                if cells[master]["class"].startswith("CORE") and cells[master]["class"] not in ("CORE WELLTAP", "CORE SPACER")
                and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    check("slvt_share", slvt <= SLVT_SHARE * len(standard), f"{100 * slvt / len(standard):.1f}% ({slvt} of {len(standard)})",
          f"at most {100 * SLVT_SHARE:.0f}%")


def pin_checks(layout, order_file):
    order = [line.strip() for line in open(order_file) if line.strip() and not line.startswith("#")]
    left, bottom, right, top = layout.die
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in sorted(signal.items()):
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        if name.startswith(WEST) and (name in WEST or name.startswith("scan_in[")):
            edge, on = "west", abs(x - left) < 0.5
        elif name.startswith(EAST):
            edge, on = "east", abs(x - right) < 0.5
        else:
            edge, on = "north", abs(y - top) < 0.5 and name in order
        if not on:
            misplaced.append(f"{name} off the {edge} edge at ({x:.2f}, {y:.2f})")
    check("pin_edges", not misplaced, f"{len(signal) - len(misplaced)} of {len(signal)} pins on their edge",
          "clock, reset, TAP, scan_in west; scan_out east; the rest north", "; ".join(misplaced[:3]))

    problems = []
    previous = None
    for name in order:
        pin = signal.get(name)
        if pin is None or pin["at"] is None:
            problems.append(f"{name} missing")
            continue
        if pin["layer"] != PIN_LAYER:
            problems.append(f"{name} on {pin['layer']}")
        x = pin["at"][0]
        if previous is not None:
            if x <= previous[1]:
                problems.append(f"{name} lies west of {previous[0]}")
            elif abs(x - previous[1] - PIN_PITCH) > 0.002:
                problems.append(f"{name} at {x - previous[1]:.3f} um from {previous[0]}")
        previous = (name, x)
    check("north_order", not problems and len(order) == NORTH_PINS,
          f"{len(order)} pins, {len(problems)} out of order or pitch", f"pin-order file, west to east, {PIN_PITCH} um on {PIN_LAYER}",
          "; ".join(problems[:3]))


def layer_checks(layout, flow_config):
    pin_layers = {pin["layer"] for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    wire_layers = {layer for layer in layout.signal_layers if layer.startswith("M")}
    if wire_layers:
        extra = sorted((wire_layers | pin_layers) - set(SIGNAL_LAYERS))
        check("signal_layers", not extra, f"wires on {', '.join(sorted(wire_layers))}", "M1 to M7", f"above M7: {extra}" if extra else "")
        return
    settings = {}
    for line in open(flow_config):
        match = re.match(r"\s*set\s+(signal_layers|clock_layers|top_signal_layer)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    tops = [settings.get(key, "").split("-")[-1] for key in ("signal_layers", "clock_layers", "top_signal_layer")]
    ok = all(top in SIGNAL_LAYERS for top in tops) and pin_layers <= set(SIGNAL_LAYERS)
    check("signal_layers", ok, f"not routed; the flow routes on {settings.get('signal_layers')}",
          "M1 to M7", f"settings of {flow_config}, pins on {', '.join(sorted(pin_layers))}")


def clock_checks(report):
    if report is None:
        print("note  port_registers         no clock tree in this layout, so skew and insertion delay are not measured")
        return
    text = pathlib.Path(report).read_text()
    figures = dict(re.findall(r"^(\w+) (-?[\d.]+)$", text, re.M))
    needed = ("registers", "mean_ps", "min_ps", "max_ps", "port_registers", "port_min_ps", "port_max_ps")
    if any(key not in figures for key in needed) or int(figures["port_registers"]) == 0:
        check("port_registers", False, "no figures", f"within {PORT_REGISTER_SPREAD_PS:.0f} ps of the mean", f"unreadable {report}")
        return
    mean = float(figures["mean_ps"])
    worst = max(abs(float(figures["port_min_ps"]) - mean), abs(float(figures["port_max_ps"]) - mean))
    parasitics = re.search(r"^parasitics (.*)$", text, re.M)
    if parasitics is None:
        check("port_registers", False, "no figures", f"within {PORT_REGISTER_SPREAD_PS:.0f} ps of the mean",
              f"{report} does not say which parasitics timed the tree")
        return
    print(f"info  insertion_delay        {figures['registers']} registers of clk, {float(figures['min_ps']):.0f} to "
          f"{float(figures['max_ps']):.0f} ps, mean {mean:.0f} ps at SS, parasitics {parasitics.group(1)}")
    check("port_register_skew", worst <= PORT_REGISTER_SPREAD_PS,
          f"{figures['port_registers']} registers, {float(figures['port_min_ps']):.0f} to {float(figures['port_max_ps']):.0f} ps",
          f"within {PORT_REGISTER_SPREAD_PS:.0f} ps of the mean {mean:.0f} ps", f"worst {worst:.0f} ps off")
    for line in re.findall(r"^worst .*$", text, re.M)[:3]:
        print(f"      {line}")
    gate_keys = ("gates", "macro_gates", "gate_registers_max", "gates_outside", "depth_min", "depth_max")
    if any(key not in figures for key in gate_keys):
        check("clock_gates", False, "no figures", "each gate inside its registers' box", f"unreadable {report}")
        return
    print(f"info  clock_tree             {figures['gates']} gates ({figures['macro_gates']} beside their macros), "
          f"up to {figures['gate_registers_max']} registers a gate, {figures['depth_min']} to {figures['depth_max']} cells deep")
    check("clock_gates", int(figures["gates_outside"]) == 0, f"{figures['gates_outside']} gates outside their registers' box",
          "each gate inside its registers' box", ", ".join(re.findall(r"^outside (\S+)$", text, re.M)[:3]))


# VDD at even i + j: the corner rule of the integration notes puts the die's lower-left corner at a VDD site
# minus (25, 25) um, so the block's own sites carry the nets that the grid assumes
def bump_checks(floorplan, sources_file):
    left, bottom, right, top = floorplan.die
    width, height = right - left, top - bottom
    columns = int((width - BUMP_OFFSET - BUMP_PAD / 2) // BUMP_PITCH) + 1
    rows = int((height - BUMP_OFFSET - BUMP_PAD / 2) // BUMP_PITCH) + 1
    short = BUMP_OFFSET + columns * BUMP_PITCH + BUMP_PAD / 2 - width
    check("bump_columns", short > COLUMN_REACH, f"{columns} columns, next {short:.1f} um beyond the die",
          f"not within {COLUMN_REACH:.0f} um of another column")
    sites = {(i, j): ("VDD" if (i + j) % 2 == 0 else "VSS", left + BUMP_OFFSET + BUMP_PITCH * i, bottom + BUMP_OFFSET + BUMP_PITCH * j)
             for i in range(columns) for j in range(rows - 1)}
    sources = tomllib.loads(pathlib.Path(sources_file).read_text())["power"]["sources"]
    for net in ("VDD", "VSS"):
        fed = set()
        stray = []
        for _, x, y in sources.get(net, []):
            site = [key for key, (owner, sx, sy) in sites.items() if abs(x - sx) <= BUMP_PAD / 2 and abs(y - sy) <= BUMP_PAD / 2]
            if not site or sites[site[0]][0] != net:
                stray.append(f"({x:.1f}, {y:.1f})")
            else:
                fed.add(site[0])
        expected = {key for key, value in sites.items() if value[0] == net}
        corners = [(left, top), (right, top), (left, bottom), (right, bottom)]
        farthest = max(min(math.dist(corner, sites[key][1:]) for key in expected) for corner in corners) if expected else float("inf")
        check(f"bump_feeds_{net}", fed == expected and not stray and bool(expected),
              f"{len(fed)} bumps, {len(sources.get(net, []))} points", f"{len(expected)} sites at {'even' if net == 'VDD' else 'odd'} i + j in rows 0 to {rows - 2}",
              f"farthest corner {farthest:.0f} um from a feed" + (f"; not on a {net} pad: {', '.join(stray[:3])}" if stray else "")
              + (f"; unfed: {sorted(expected - fed)}" if expected - fed else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the layout to the specification's targets that sign-off does not measure.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--layout", required=True, help="DEF of the latest stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--sources", required=True, help="the sign-off power sources")
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--clock-report", help="port register clock figures, once the layout has a tree")
    args = parser.parse_args()

    for path in [args.floorplan, args.layout, args.pin_order, args.sources, args.flow_config] + args.lef:
        if not pathlib.Path(path).is_file():
            print(f"targets: {path} is missing")
            sys.exit(1)
    cells = lef_cells(args.lef)
    floorplan = Def(args.floorplan)
    layout = floorplan if args.layout == args.floorplan else Def(args.layout)
    print(f"layout {args.layout}")
    outline_checks(floorplan, cells)
    cell_checks(layout, cells)
    pin_checks(layout, args.pin_order)
    layer_checks(layout, args.flow_config)
    clock_checks(args.clock_report)
    bump_checks(floorplan, args.sources)
    print(f"targets: {sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
