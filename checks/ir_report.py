#!/usr/bin/env python3

import argparse
import csv
import json
import math
import pathlib
import struct
import sys
import tomllib
import zlib

SUPPLY_V = 0.7              # ASAP7 typical corner, at which sign-off runs the IR analysis
MACRO_COUNT = 12
PIXEL_UM = 1.0
SCALE = 3                   # screen pixels per map pixel
LEGEND = "blue no drop, red at the limit, magenta above it, white feeds, black the worst point"


class BadInput(Exception):
    pass


def fail(message, program="ir-report"):
    print(f"{program}: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        raise BadInput(f"{path} is missing; the report needs the ir and power output of a whole sign-off run")
    return path


# READERS
# Each reader names its file when the file cannot be parsed, so that a failure fits on one line
def read_json(path):
    try:
        return json.loads(need(path).read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise BadInput(f"{path} cannot be read ({error})")


def read_toml(path):
    try:
        return tomllib.loads(need(path).read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise BadInput(f"{path} cannot be read ({error})")


def read_rows(path, delimiter=","):
    try:
        with need(path).open(newline="") as table:
            return list(csv.DictReader(table, delimiter=delimiter))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise BadInput(f"{path} cannot be read ({error})")


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise BadInput(f"{path} has no number in column {key!r} ({row.get(key)!r})")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise BadInput(f"{path} gives no figure {name}")
    return float(value)


# RUN INPUTS
def read_run(run, sources, limits):
    report = read_json(run / "report.json")
    limit_table = read_toml(limits)
    try:
        limit_pct = float(limit_table["limits"]["ir_drop_pct"])
        macro_mw = {name: float(value) for name, value in limit_table["power"]["macro_mw"].items()}
    except (KeyError, TypeError, ValueError, AttributeError):
        raise BadInput(f"{limits} gives no limits.ir_drop_pct or power.macro_mw")
    try:
        feeds = read_toml(sources)["power"]["sources"]
        feeds = {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in feeds.items()}
    except (KeyError, TypeError, ValueError, AttributeError):
        raise BadInput(f"{sources} gives no power.sources as [layer, x, y] points")
    voltage_files = sorted((run / "ir").glob("*.voltage.csv")) if (run / "ir").is_dir() else []
    if not voltage_files:
        raise BadInput(f"{run / 'ir'} holds no voltage file; the report needs the ir output of a whole sign-off run")
    instances_path = run / "power" / "instances.tsv"
    instances = [(row.get("instance"), row.get("cell"), number(row, "total_w", instances_path))
                 for row in read_rows(instances_path, delimiter="\t")]
    if not instances:
        raise BadInput(f"{instances_path} lists no instance")
    return {"report": report, "limit_pct": limit_pct, "macro_mw": macro_mw, "feeds": feeds,
            "voltage_files": voltage_files, "instances": instances}


# POWER
def macro_power(instances, macro_mw):
    macros = sorted((name, cell, 1e3 * watts, macro_mw[cell]) for name, cell, watts in instances if cell in macro_mw)
    if len(macros) != MACRO_COUNT:
        raise BadInput(f"instances.tsv lists {len(macros)} macros with an estimate, not {MACRO_COUNT}")
    return macros


# DROP PER RAIL
def rail_drops(voltage_files, feeds, instances):
    # Several pins can share the worst node; a cell that draws current names it, not a filler beside it
    drawing = {name for name, _, watts in instances if watts > 0}
    rails = []
    die = None
    for path in voltage_files:
        net = path.name.split(".")[0]
        rows = read_rows(path)
        if not rows:
            raise BadInput(f"{path} holds no voltages")
        nominal = SUPPLY_V if net in ("VDD",) else 0.0
        points = [(number(row, "X location", path), number(row, "Y location", path),
                   abs(number(row, "Voltage", path) - nominal)) for row in rows]
        if die is None:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        index = max(range(len(points)), key=lambda i: (points[i][2], rows[i].get("Instance") in drawing))
        worst = points[index]
        net_feeds = [(x, y) for _, x, y in feeds.get(net, [])]
        if not net_feeds:
            raise BadInput(f"the power sources give no feed of {net}")
        rails.append({"net": net, "points": points, "worst": worst, "instance": rows[index].get("Instance", "?"),
                      "distance": min(math.dist(worst[:2], feed) for feed in net_feeds),
                      "share": 100 * worst[2] / SUPPLY_V, "feeds": net_feeds})
    for rail in rails:
        rail["die"] = die
    return rails


def rail_map(rail, limit_pct):
    return drop_map(rail["points"], rail["die"], limit_pct / 100 * SUPPLY_V, rail["feeds"], rail["worst"])


# A plain RGB PNG, so that no plotting package is needed
def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # dark blue for no drop through green and yellow to red at the limit, magenta above it
    if fraction > 1.0:
        return (230, 0, 230)
    stops = [(0.0, (20, 30, 110)), (0.33, (30, 160, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def drop_map(points, die, limit_v, feeds, worst):
    width = int(math.ceil((die[2] - die[0]) / PIXEL_UM))
    height = int(math.ceil((die[3] - die[1]) / PIXEL_UM))
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, max(0, int((x - die[0]) / PIXEL_UM)))
        row = min(height - 1, max(0, int((die[3] - y) / PIXEL_UM)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    pixels = [[(60, 60, 60) if value is None else colour(value / limit_v) for value in row] for row in grid]
    for x, y in feeds:
        mark(pixels, die, x, y, (255, 255, 255))
    mark(pixels, die, worst[0], worst[1], (0, 0, 0))
    return [[pixel for pixel in row for _ in range(SCALE)] for row in pixels for _ in range(SCALE)]


def mark(pixels, die, x, y, shade):
    column = int((x - die[0]) / PIXEL_UM)
    row = int((die[3] - y) / PIXEL_UM)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if 0 <= row + dy < len(pixels) and 0 <= column + dx < len(pixels[0]) and abs(dx) + abs(dy) <= 2:
                pixels[row + dy][column + dx] = shade


def report_lines(run, args, out):
    inputs = read_run(run, pathlib.Path(args.sources), pathlib.Path(args.limits))
    limit_pct = inputs["limit_pct"]
    macro_mw = inputs["macro_mw"]
    lines = []

    # POWER
    figures = inputs["report"].get("figures", {})
    total_w = sum(watts for _, _, watts in inputs["instances"])
    macros = macro_power(inputs["instances"], macro_mw)
    estimate_w = sum(estimate for *_, estimate in macros) / 1e3
    lines.append(f"workload power {1e3 * (total_w + estimate_w):.2f} mW: cells and macros by Liberty "
                 f"{1e3 * total_w:.2f} mW, macro estimates {1e3 * estimate_w:.1f} mW "
                 f"(sign-off's power_mw {figures.get('power_mw', 'not given')})")
    lines.append("")
    lines.append(f"{'macro':44s} {'Liberty mW':>10s} {'estimate mW':>12s} {'total mW':>9s}")
    for name, _, liberty_mw, estimate_mw in macros:
        lines.append(f"{name:44s} {liberty_mw:10.3f} {estimate_mw:12.3f} {liberty_mw + estimate_mw:9.3f}")
    figures_text = " and ".join(f"{value:g} mW ({cell})" for cell, value in sorted(macro_mw.items()))
    lines.append(f"The macro figures of {figures_text} are the specification's estimates, scaled with the clock rate.")
    lines.append("")

    # DROP PER RAIL
    out.mkdir(parents=True, exist_ok=True)
    for rail in rail_drops(inputs["voltage_files"], inputs["feeds"], inputs["instances"]):
        net, worst, share = rail["net"], rail["worst"], rail["share"]
        lines.append(f"{net}: worst drop {1e3 * worst[2]:.2f} mV ({share:.2f}% of {SUPPLY_V} V), limit {limit_pct}% "
                     f"({'within' if share <= limit_pct else 'OVER'})")
        lines.append(f"  at {rail['instance']} ({worst[0]:.1f}, {worst[1]:.1f}) um, "
                     f"{rail['distance']:.1f} um from the nearest {net} feed")
        picture = out / f"drop_{net}.png"
        write_png(picture, rail_map(rail, limit_pct))
        lines.append(f"  map {picture}: {LEGEND}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Report the static drop of each rail from a whole sign-off run.")
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--sources", required=True, help="the feed points given to sign-off")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = pathlib.Path(args.signoff)
    out = pathlib.Path(args.out)
    try:
        lines = report_lines(run, args, out)
    except BadInput as error:
        fail(error)
    text = "\n".join(lines) + "\n"
    (out / "ir_report.txt").write_text(f"generated by checks/ir_report.py from {run}\n\n" + text)
    print(text, end="")


if __name__ == "__main__":
    main()
