#!/usr/bin/env python3

import argparse
import hashlib
import math
import os
import pathlib
import re
import subprocess

import ir_report
from ir_report import BadInput, figure

POWER_MARGIN = 1.25         # the specification's drop limit holds at this multiple of the workload's power
MILLIWATT_TOLERANCE = 1e-3


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def heading(title, mark="-"):
    return [title, mark * len(title), ""]


# LAYOUT AND RUN
def sha256(path):
    digest = hashlib.sha256()
    try:
        with ir_report.need(path).open("rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise BadInput(f"{path} cannot be read ({error})")
    return digest.hexdigest()


def verdict_line(report, path):
    checks = report.get("checks")
    if not isinstance(checks, dict) or not all(isinstance(check, dict) for check in checks.values()) \
            or not isinstance(report.get("verdict"), str) or not isinstance(report.get("name"), str):
        raise BadInput(f"{path} holds no verdict with its checks")

    def named(*states):
        return [name for name, check in checks.items() if check.get("status") in states]

    # The same wording as the line that the sign-off command prints last
    parts = [f"{len(named('pass'))} passed"] + [f"{words}: {', '.join(names)}" for words, names in (
        ("failed", named("fail", "error")), ("open", named("open")), ("not applicable", named("n/a")),
        ("not run", report.get("not_run", []))) if names]
    verdict = report["verdict"]
    return f"SIGNOFF {verdict} {report['name']}{'' if verdict == 'PASS' else ' (not signed off)'}: {'; '.join(parts)}"


def checkout():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise BadInput(f"git cannot name the commit of the checkout ({error})")
    return head + (" with local changes" if changes.strip() else "")


def changed_sources(report):
    # The run's build outputs are judged through the DEF; its sources are compared with the checkout
    changed = []
    sources = [name for name in report.get("inputs", {}) if not name.startswith("build/")]
    for name in sources:
        path = pathlib.Path(name)
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != report["inputs"][name]:
            changed.append(name)
    return sources, changed


# WORKLOAD
def check_items(report, name, path):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise BadInput(f"{path} holds no {name} check with its items")
    return {item.get("name"): str(item.get("text", "")) for item in check["items"] if isinstance(item, dict)}, \
        [str(note) for note in check.get("notes", [])]


def workload(report, path):
    items, notes = check_items(report, "power", path)
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not run:
        raise BadInput(f"{path} does not name the workload run of its power check")
    length = figure(report, "workload_ns", path)
    peak = (figure(report, "bench_peak_start_ns", path), figure(report, "bench_peak_end_ns", path))

    # Sign-off notes a window only when its power settings ask for one; otherwise the whole run counts
    window = (0.0, length)
    for note in notes:
        counted = re.search(r"activity is counted from ([-+.\deE]+) to ([-+.\deE]+) ns", note)
        if counted:
            window = (float(counted[1]), float(counted[2]))
            if not math.isclose(window[1] - window[0], length, rel_tol=1e-4, abs_tol=0.05):
                raise BadInput(f"{path} counts activity from {counted[1]} to {counted[2]} ns, but workload_ns is {length}")
    return {"run": run[1], "mode": run[2], "corner": run[3], "window": window, "whole": window == (0.0, length),
            "peak": peak, "on_peak": all(math.isclose(a, b, abs_tol=0.01) for a, b in zip(window, peak))}


# POWER
def power_groups(report, path, instances, macros):
    total = figure(report, "power_mw", path)
    groups = {name: figure(report, f"{name}_power_mw", path) for name in ("sequential", "combinational", "clock", "macro", "pad")}
    if not math.isclose(sum(groups.values()), total, abs_tol=MILLIWATT_TOLERANCE):
        raise BadInput(f"{path} gives power groups that add up to {sum(groups.values()):.4f} mW, not its power_mw {total:.4f}")
    liberty = sum(row[2] for row in macros)
    estimate = sum(row[3] for row in macros)
    listed = 1e3 * sum(watts for _, _, watts in instances) + estimate
    if not math.isclose(listed, total, abs_tol=MILLIWATT_TOLERANCE) \
            or not math.isclose(liberty + estimate, groups["macro"], abs_tol=MILLIWATT_TOLERANCE):
        raise BadInput(f"power/instances.tsv and {path} disagree on the power ({listed:.4f} against {total:.4f} mW); "
                       f"they come from different runs")
    return total, groups, liberty, estimate


# DROP
def check_drops(report, path, rails):
    items, _ = check_items(report, "ir", path)
    for rail in rails:
        judged = re.match(r"([\d.]+) %", items.get(f"drop/{rail['net']}", ""))
        if not judged:
            raise BadInput(f"{path} gives no drop of {rail['net']}")
        if not math.isclose(float(judged[1]), rail["share"], abs_tol=1e-3):
            raise BadInput(f"ir/{rail['net']}.voltage.csv gives {rail['share']:.4f}%, but {path} {judged[1]}%; "
                           f"they come from different runs")
    worst = max(rails, key=lambda rail: rail["share"])
    if not math.isclose(figure(report, "ir_drop_mv", path), 1e3 * worst["worst"][2], abs_tol=0.005):
        raise BadInput(f"{path} gives ir_drop_mv {figure(report, 'ir_drop_mv', path)}, "
                       f"but the voltage files {1e3 * worst['worst'][2]:.3f} mV")


def report_text(args, run, inputs, rails, map_names):
    report = inputs["report"]
    report_path = run / "report.json"
    limit_pct = inputs["limit_pct"]
    margin_pct = limit_pct * POWER_MARGIN
    supply_mv = 1e3 * ir_report.SUPPLY_V

    # LAYOUT AND RUN
    if not isinstance(report.get("inputs"), dict):
        raise BadInput(f"{report_path} lists no inputs with their sha256")
    def_path = pathlib.Path(os.path.normpath(args.def_file))
    digest = sha256(def_path)
    judged = report["inputs"].get(str(def_path))
    if judged is None:
        raise BadInput(f"{report_path} lists no input {def_path}; the run judged another layout")
    if judged != digest:
        raise BadInput(f"{def_path} is not the layout that {run} judged (sha256 {digest[:12]} against {judged[:12]})")
    verdict = verdict_line(report, report_path)
    commit = checkout()
    sources, changed = changed_sources(report)
    if changed:
        source_text = f"{len(changed)} of the {len(sources)} source files that the run read differ: {', '.join(changed)}"
    else:
        source_text = f"the {len(sources)} source files that the run read equal the checkout's"

    # WORKLOAD AND POWER
    load = workload(report, report_path)
    macros = ir_report.macro_power(inputs["instances"], inputs["macro_mw"])
    total, groups, liberty, estimate = power_groups(report, report_path, inputs["instances"], macros)
    check_drops(report, report_path, rails)
    period = figure(report, "period_clk_ns", report_path)
    plusargs = " ".join(f"+{word}" for word in load["run"].split(","))

    lines = [f".. generated by checks/ir_view.py from {run}", ""]
    lines += heading("Ixora-PRU static IR drop", "=")
    lines += [f"The block ``{report.get('top') or report['name']}`` is fed only at the package's bump sites, "
              f"through the feed points listed below. These figures come from the static IR analysis of the sign-off "
              f"run ``{run}`` on the final layout, at the power of the workload run (mode {load['mode']}, corner "
              f"{load['corner']}). Every drop is a share of the {ir_report.SUPPLY_V} V supply of that corner.", ""]

    lines += heading("Layout and run")
    lines += list_table(["item", "value"], [
        ["final DEF", f"``{def_path}``, sha256 ``{digest}``, the layout that the run judged"],
        ["sign-off run", f"``{run}``, signoff {report.get('version', 'of unknown version')}"],
        ["verdict", f"``{verdict}``"],
        ["checkout", f"``{commit}``"],
        ["sources", source_text],
    ], widths=[20, 80])

    lines += heading("Static drop")
    rows = []
    for rail in rails:
        drop_mv, share = 1e3 * rail["worst"][2], rail["share"]
        rows.append([rail["net"], f"{drop_mv:.2f} mV, {share:.3f}%", f"{limit_pct:g}%",
                     f"{POWER_MARGIN * drop_mv:.2f} mV, {POWER_MARGIN * share:.3f}%", f"{margin_pct:g}%",
                     "within" if share <= limit_pct and POWER_MARGIN * share <= margin_pct else "OVER"])
    lines += list_table(["rail", f"at {total:.2f} mW", "limit", f"at {POWER_MARGIN:g} x {total:.2f} mW", "limit",
                         "result"], rows)
    lines += ["The drops are read from the analysis's voltage files and agree with the run's own ir check. "
              f"The figures at {POWER_MARGIN:g} times the power are the measured drops multiplied by "
              f"{POWER_MARGIN:g}. Static drop is linear in the current while the feeds and the grid stay fixed. "
              f"No separate analysis was run at {POWER_MARGIN:g} times the power.", ""]

    lines += heading("Worst points")
    lines += list_table(["rail", "location (um)", "instance", "nearest feed of the rail"], [
        [rail["net"], f"({rail['worst'][0]:.3f}, {rail['worst'][1]:.3f})", f"``{rail['instance']}``",
         f"{rail['distance']:.1f} um"] for rail in rails])

    lines += heading("Workload")
    lines += [f"The power comes from the testbench run ``{plusargs}`` on the final netlist with extracted "
              f"parasitics, with ``clk`` at {period:g} ns. The testbench marks the peak window, the accumulation "
              f"pass while the other record set loads, from {load['peak'][0]:,.3f} to {load['peak'][1]:,.3f} ns "
              f"(bench_peak_start_ns and bench_peak_end_ns).", ""]
    if load["on_peak"]:
        lines += ["Sign-off counted the activity in that window only, so the drops above are at the power of the "
                  "peak window.", ""]
    elif load["whole"]:
        lines += [f"Sign-off counted the activity over the whole run, from 0 to {load['window'][1]:,.3f} ns "
                  f"(workload_ns), because its power settings select no window. The drops above are therefore at "
                  f"the mean power of the run, not at the power of the peak window alone.", ""]
    else:
        lines += [f"Sign-off counted the activity from {load['window'][0]:,.3f} to {load['window'][1]:,.3f} ns, "
                  f"which is not the peak window.", ""]

    lines += heading("Power by group")
    group_rows = [["logic (sequential and combinational cells)", f"{groups['sequential'] + groups['combinational']:.2f}"],
                  ["clock tree", f"{groups['clock']:.2f}"],
                  ["macros, Liberty", f"{liberty:.2f}"],
                  ["macros, estimate", f"{estimate:.2f}"]]
    if groups["pad"]:
        group_rows.append(["pads", f"{groups['pad']:.2f}"])
    group_rows.append(["total (sign-off's power_mw)", f"{total:.2f}"])
    lines += list_table(["group", "mW"], group_rows)

    estimates = ", ".join(f"{value:g} mW for each ``{cell}``" for cell, value in sorted(inputs["macro_mw"].items()))
    lines += [f"The macro estimates ({estimates}) are not Liberty figures but the specification's estimates, "
              f"scaled with the clock rate. They are added to each macro's Liberty power, and every figure that "
              f"includes them is an estimate.", ""]
    lines += list_table(["instance", "macro", "Liberty mW", "estimate mW", "total mW"], [
        [f"``{name}``", cell, f"{liberty_mw:.3f}", f"{estimate_mw:g} (estimate)", f"{liberty_mw + estimate_mw:.3f}"]
        for name, cell, liberty_mw, estimate_mw in macros])

    lines += heading("Feed points")
    feed_rows = []
    for net, points in sorted(inputs["feeds"].items()):
        for layer, y in sorted({(layer, y) for layer, _, y in points}, key=lambda key: key[1]):
            xs = sorted(x for point_layer, x, point_y in points if (point_layer, point_y) == (layer, y))
            feed_rows.append([net, layer, f"{y:.3f}", ", ".join(f"{x:.3f}" for x in xs)])
    lines += [f"Each rail is fed at {min(len(points) for points in inputs['feeds'].values())} points "
              f"(``{args.sources}``), as ideal supplies in the analysis.", ""]
    lines += list_table(["rail", "layer", "y (um)", "x (um)"], feed_rows, widths=[10, 10, 10, 70])

    lines += heading("Drop maps")
    lines += [f"The maps show the die at {ir_report.SCALE / ir_report.PIXEL_UM:g} pixels per um with north up, each "
              f"square um in the colour of its worst drop: {ir_report.LEGEND}, grey where no pin lies (the macros). "
              f"The limit is {limit_pct:g}% of the supply ({limit_pct / 100 * supply_mv:.1f} mV).", ""]
    for rail, name in zip(rails, map_names):
        lines += [f".. figure:: {name}", "", f"   {rail['net']}, worst drop {1e3 * rail['worst'][2]:.2f} mV", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the IR hand-off report of a whole sign-off run.")
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--sources", required=True, help="the feed points given to sign-off")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the run judged")
    parser.add_argument("--out", required=True, help="the report; the drop maps are written beside it")
    args = parser.parse_args()

    run = pathlib.Path(args.signoff)
    out = pathlib.Path(args.out)

    # Everything is read and drawn before the first file is written, so that a bad input leaves no partial view
    try:
        inputs = ir_report.read_run(run, pathlib.Path(args.sources), pathlib.Path(args.limits))
        rails = ir_report.rail_drops(inputs["voltage_files"], inputs["feeds"], inputs["instances"])
        maps = {out.with_name(f"{out.stem}_{rail['net'].lower()}.png"): ir_report.rail_map(rail, inputs["limit_pct"])
                for rail in rails}
        text = report_text(args, run, inputs, rails, [path.name for path in maps])
    except BadInput as error:
        ir_report.fail(error, "ir-view")
    except (KeyError, TypeError, ValueError, AttributeError, IndexError) as error:
        ir_report.fail(f"an input cannot be parsed ({type(error).__name__}: {error})", "ir-view")

    out.parent.mkdir(parents=True, exist_ok=True)
    for path, pixels in maps.items():
        ir_report.write_png(path.with_name(path.name + ".new"), pixels)
        os.replace(path.with_name(path.name + ".new"), path)
    out.with_name(out.name + ".new").write_text(text)
    os.replace(out.with_name(out.name + ".new"), out)
    print(f"ir-view: {out} and {', '.join(str(path) for path in maps)}")


if __name__ == "__main__":
    main()
