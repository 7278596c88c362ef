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


def fail(message):
    print(f"ir-report: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing; the report needs the ir and power output of a whole sign-off run")
    return path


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


def main():
    parser = argparse.ArgumentParser(description="Report the static drop of each rail from a whole sign-off run.")
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--sources", required=True, help="the feed points given to sign-off")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = pathlib.Path(args.signoff)
    report = json.loads(need(run / "report.json").read_text())
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    limit_pct = limits["limits"]["ir_drop_pct"]
    macro_mw = limits["power"]["macro_mw"]
    feeds = tomllib.loads(need(pathlib.Path(args.sources)).read_text())["power"]["sources"]
    voltage_files = sorted((run / "ir").glob("*.voltage.csv")) if (run / "ir").is_dir() else []
    if not voltage_files:
        fail(f"{run / 'ir'} holds no voltage file; the report needs the ir output of a whole sign-off run")
    instances = list(csv.reader(need(run / "power" / "instances.tsv").open(), delimiter="\t"))[1:]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    # POWER
    figures = report.get("figures", {})
    total_w = sum(float(row[5]) for row in instances)
    macros = [row for row in instances if row[1] in macro_mw]
    if len(macros) != MACRO_COUNT:
        fail(f"instances.tsv lists {len(macros)} macros with an estimate, not {MACRO_COUNT}")
    estimate_w = sum(macro_mw[row[1]] for row in macros) / 1e3
    lines.append(f"workload power {1e3 * (total_w + estimate_w):.2f} mW: cells and macros by Liberty "
                 f"{1e3 * total_w:.2f} mW, macro estimates {1e3 * estimate_w:.1f} mW "
                 f"(sign-off's power_mw {figures.get('power_mw', 'not given')})")
    lines.append("")
    lines.append(f"{'macro':44s} {'Liberty mW':>10s} {'estimate mW':>12s} {'total mW':>9s}")
    for row in sorted(macros):
        liberty_mw = 1e3 * float(row[5])
        lines.append(f"{row[0]:44s} {liberty_mw:10.3f} {macro_mw[row[1]]:12.1f} {liberty_mw + macro_mw[row[1]]:9.3f}")
    lines.append("The macro figures of 3.5 mW (256x128) and 2.0 mW (256x64) are estimates.")
    lines.append("")

    # DROP PER RAIL
    die = None
    for path in voltage_files:
        net = path.name.split(".")[0]
        rows = list(csv.DictReader(path.open()))
        if not rows:
            fail(f"{path} holds no voltages")
        nominal = SUPPLY_V if net in ("VDD",) else 0.0
        points = [(float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - nominal)) for row in rows]
        if die is None:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        worst = max(points, key=lambda point: point[2])
        worst_row = rows[points.index(worst)]
        net_feeds = [(x, y) for _, x, y in feeds.get(net, [])]
        if not net_feeds:
            fail(f"{args.sources} gives no feed of {net}")
        distance = min(math.dist(worst[:2], feed) for feed in net_feeds)
        share = 100 * worst[2] / SUPPLY_V
        lines.append(f"{net}: worst drop {1e3 * worst[2]:.2f} mV ({share:.2f}% of {SUPPLY_V} V), limit {limit_pct}% "
                     f"({'within' if share <= limit_pct else 'OVER'})")
        lines.append(f"  at {worst_row['Instance']} ({worst[0]:.1f}, {worst[1]:.1f}) um, {distance:.1f} um from the nearest {net} feed")
        picture = out / f"drop_{net}.png"
        write_png(picture, drop_map(points, die, limit_pct / 100 * SUPPLY_V, net_feeds, worst))
        lines.append(f"  map {picture}: blue no drop, red at the limit, magenta above it, white feeds, black the worst point")

    text = "\n".join(lines) + "\n"
    (out / "ir_report.txt").write_text(f"generated by checks/ir_report.py from {run}\n\n" + text)
    print(text, end="")


if __name__ == "__main__":
    main()
