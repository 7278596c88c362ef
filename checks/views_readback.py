#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
CLOCKS = ["clk", "tck"]
STREAM_INPUTS = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "m_axis_tready"]
STREAM_OUTPUTS = ["s_axis_tready", "m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "status_*"]
TIMED_INPUTS = STREAM_INPUTS + ["scan_in*"]
TIMED_OUTPUTS = STREAM_OUTPUTS + ["scan_out*"]
EXCEPTIONS = ["set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc"]
MACHINE_PATHS = re.compile(r"/work\b|/var\b|/opt\b|/tmp\b|/home\b|/root\b|/usr\b|\bbuild/")

# Both sides are the same timer on the same parasitics, so what is left is table interpolation and SPEF
# rounding, well under 1 ps. A wrong corner, a lost derate or uncertainty moves a value by 10 ps or more.
TOLERANCE_PS = 3.0
# The views pick the port delays' reference pin over two corners, the source constraints over one
REFERENCE_TOLERANCE_PS = 10.0


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, passed, item, text):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {item:<28} {text}")
        if not passed:
            self.failed += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# LEF AND DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    die = None
    pins = {}
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                break
        for line in stream:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None or not text:
        raise ValueError(f"{path}: no DIEAREA or PINS section")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unparsed pin statement '{statement.strip()[:80]}'")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        if name in pins:
            pin = pins[name]
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                pending.append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                move = ORIENTATIONS[orient]
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = move(x0, y0)
                    bx, by = move(x1, y1)
                    pin["shapes"].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
                pending = []
            index += 1
        if pending:
            raise ValueError(f"{path}: pin {name} has shapes without a placement")
        pins[name] = pin
    return die, pins


def read_lef(path):
    size = None
    pins = {}
    units = 1000
    name = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                pins[name]["shapes"].append((layer, x0, y0, x1, y1))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, units


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def check_abstract(report, lef_path, def_path, sources_path):
    die, def_pins = read_def_pins(def_path)
    size, lef_pins, units = read_lef(lef_path)
    die_size = (die[2] - die[0], die[3] - die[1])
    report.add(size == die_size, "lef.size",
               f"SIZE {size[0] / units:g} x {size[1] / units:g} um, die {die_size[0] / units:g} x {die_size[1] / units:g} um")

    signal = sorted(name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    missing = [name for name in signal if name not in lef_pins]
    extra = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in def_pins)
    report.add(not missing and not extra, "lef.pins",
               f"{len(signal)} DEF signal pins, {len(lef_pins)} LEF pins, missing {len(missing)}, extra {len(extra)}")
    for name in missing:
        report.add(False, "lef.pin.missing", name)
    for name in extra:
        report.add(False, "lef.pin.extra", name)

    wrong = 0
    for name in signal:
        if name not in lef_pins:
            continue
        expected, found = def_pins[name], lef_pins[name]
        problems = []
        if expected["direction"] != found["direction"]:
            problems.append(f"direction {found['direction']} against {expected['direction']}")
        if sorted(expected["shapes"]) != sorted(found["shapes"]):
            moved = [shape for shape in expected["shapes"] if not any(overlaps(shape, other) for other in found["shapes"])]
            state = "moved off" if moved else "reshaped"
            problems.append(f"shape {state}: LEF {[tuple(v / units if i else v for i, v in enumerate(s)) for s in found['shapes']]}"
                            f" DEF {[tuple(v / units if i else v for i, v in enumerate(s)) for s in expected['shapes']]}")
        if problems:
            wrong += 1
            report.add(False, "lef.pin", f"{name}: {'; '.join(problems)}")
    report.add(wrong == 0, "lef.pin.geometry", f"{len(signal) - len(missing) - wrong} of {len(signal)} signal pins equal in direction, layer and rectangle")

    sources = tomllib.loads(Path(sources_path).read_text())["power"]["sources"]
    for net, other in (("VDD", "VSS"), ("VSS", "VDD")):
        if net not in lef_pins or net not in def_pins:
            report.add(False, f"lef.supply.{net}", "pin missing in the LEF or the DEF")
            continue
        points = sources[net]
        covered = 0
        for layer, x, y in points:
            x, y = round(x * units), round(y * units)
            own = any(s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in lef_pins[net]["shapes"])
            foreign = any(s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in lef_pins[other]["shapes"])
            if own and not foreign:
                covered += 1
            else:
                report.add(False, f"lef.supply.{net}",
                           f"feed ({x / units:g}, {y / units:g}) on {layer}: {'covered' if own else 'not covered'} by {net}"
                           f"{', covered by ' + other if foreign else ''}")
        report.add(len(points) == 24 and covered == len(points), f"lef.supply.{net}",
                   f"{covered} of {len(points)} feed points under a {net} pin shape and none of {other} (24 expected)")
        lost = [s for s in def_pins[net]["shapes"] if s not in lef_pins[net]["shapes"]]
        report.add(not lost, f"lef.supply.{net}.edge",
                   f"{len(def_pins[net]['shapes']) - len(lost)} of {len(def_pins[net]['shapes'])} DEF strap ends in the LEF")
        if lef_pins[net]["use"] != def_pins[net]["use"] or lef_pins[net]["direction"] != def_pins[net]["direction"]:
            report.add(False, f"lef.supply.{net}.use", f"LEF {lef_pins[net]['use']} {lef_pins[net]['direction']}, "
                       f"DEF {def_pins[net]['use']} {def_pins[net]['direction']}")
    return def_pins


# LIBERTY
def read_liberty_arcs(path):
    """{pin: {"direction", "clock", "arcs": [(related, type, early, value)]}} with each table's first entry, the
    worse of rise and fall."""
    pins = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
            if match and pin is None:
                pin = pins.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": []})
                pin_depth = depth
            elif pin is not None and re.match(r"timing\(\)\s*\{", text):
                timing = {"related": None, "type": None, "early": False, "values": {}}
                timing_depth = depth
            elif timing is not None and (match := re.match(r"(\w+)\((\w+)\)\s*\{", text)):
                table = match.group(1)
            elif timing is not None and (match := re.match(r'related_pin\s*:\s*"([^"]+)"', text)):
                timing["related"] = match.group(1)
            elif timing is not None and (match := re.match(r"timing_type\s*:\s*(\w+)", text)):
                timing["type"] = match.group(1)
            elif timing is not None and text.startswith("sdf_cond"):
                timing["early"] = True
            elif table and text.startswith("values("):
                first = re.match(r'values\("\s*([-0-9.eE+]+)', text)
                if not first:
                    raise ValueError(f"{path}:{number}: unparsed values line")
                timing["values"][table] = float(first.group(1))
                table = None
            elif pin is not None and timing is None and (match := re.match(r"direction\s*:\s*(\w+)", text)):
                pin["direction"] = match.group(1)
            elif pin is not None and timing is None and re.match(r"clock\s*:\s*true", text):
                pin["clock"] = True
            depth += text.count("{") - text.count("}")
            if timing is not None and depth == timing_depth:
                if not timing["type"]:
                    raise ValueError(f"{path}:{number}: timing group without a timing_type")
                delays = [timing["values"][key] for key in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
                          if key in timing["values"]]
                if delays:
                    worst = min(delays) if timing["early"] else max(delays)
                    pin["arcs"].append((timing["related"], timing["type"], timing["early"], worst))
                timing = None
            if pin is not None and depth == pin_depth:
                pin = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    return pins


# TOOL SESSIONS
def run_session(script, environment, log_path):
    result = subprocess.run(["sta", "-no_splash", "-exit", script], env={**os.environ, **environment},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log_path).write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


BENIGN = re.compile(r"^Warning 198: .* module TAPCELL_ASAP7_75t_L not found|^Warning 1140: .*fakeram_256x\d+ was read before")


def session_records(report, item, code, lines, window=None):
    """The session's own records; any other line fails the item, except two known messages of the netlist read."""
    records = []
    inside = False
    done = False
    for line in lines:
        if window and line == window[0]:
            inside = True
            continue
        if window and line == window[1]:
            inside = False
            continue
        if line == "session done":
            done = True
        elif re.match(r"^(pin|input|output|reference|sdc) ", line):
            records.append(line.split())
        elif BENIGN.match(line) and not inside:
            continue
        else:
            report.add(False, item, f"unexpected line: {line[:160]}")
    if code != 0 or not done:
        report.add(False, item, f"session ended with status {code} before its end")
    return records


def check_liberty(report, views, corners, run_dir, lib_dir, sdc_copy, design_ports, jobs):
    timed_inputs = [port for port, direction in design_ports.items() if direction == "input" and matches(port, TIMED_INPUTS)]
    timed_outputs = [port for port, direction in design_ports.items() if direction == "output" and matches(port, TIMED_OUTPUTS)]
    tasks = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for corner in corners:
            liberty = views / f"ixora_pru_{corner}.lib"
            tasks[("read", corner)] = pool.submit(run_session, str(Path(__file__).with_name("views_liberty.tcl")),
                                                  {"LIBERTY": str(liberty)}, run_dir / f"liberty_{corner}.log")
            tasks[("ports", corner)] = pool.submit(run_session, str(Path(__file__).with_name("views_session.tcl")), {
                "SESSION": "ports", "VIEW_CORNER": corner, "VIEWS_DIR": str(views), "LIB_DIR": lib_dir,
                "SDC": str(sdc_copy), "INPUT_PORTS": " ".join(TIMED_INPUTS), "OUTPUT_PORTS": " ".join(TIMED_OUTPUTS),
            }, run_dir / f"ports_{corner}.log")
        results = {key: task.result() for key, task in tasks.items()}

    clock_to_output = {}
    for corner in corners:
        liberty = views / f"ixora_pru_{corner}.lib"
        code, lines = results[("read", corner)]
        records = session_records(report, f"lib.{corner}.read", code, lines)
        read_pins = {record[1]: (record[2], record[3] == "1") for record in records if record[0] == "pin"}
        report.add(code == 0 and bool(read_pins), f"lib.{corner}.read", f"{liberty.name} read alone in OpenSTA, {len(read_pins)} pins")

        problems = []
        for port, direction in design_ports.items():
            if port not in read_pins:
                problems.append(f"{port} missing")
            elif read_pins[port][0] != direction:
                problems.append(f"{port} is {read_pins[port][0]}, netlist {direction}")
        buses = {port.split("[")[0] for port in design_ports if "[" in port}
        problems += [f"{pin} not in the netlist" for pin in read_pins if pin not in design_ports and pin not in buses]
        for problem in problems:
            report.add(False, f"lib.{corner}.port", problem)
        report.add(not problems, f"lib.{corner}.ports", f"{len(design_ports)} netlist ports, {len(read_pins)} Liberty pins, {len(problems)} wrong")
        not_clock = [clock for clock in CLOCKS if not read_pins.get(clock, ("", False))[1]]
        report.add(not not_clock, f"lib.{corner}.clocks", f"clock pins: {', '.join(c for c in CLOCKS if c not in not_clock)}"
                   + (f"; not clocks: {', '.join(not_clock)}" if not_clock else ""))

        arcs = read_liberty_arcs(liberty)
        code, lines = results[("ports", corner)]
        records = session_records(report, f"lib.{corner}.reference", code, lines)
        reference = {}
        for record in records:
            if record[0] in ("input", "output") and record[2] == "unconstrained":
                report.add(False, f"lib.{corner}.reference", f"{record[1]} has no path to or from clk")
            elif record[0] == "input":
                reference[record[1]] = {"setup": float(record[3]), "hold": float(record[5])}
            elif record[0] == "output":
                reference[record[1]] = {"late": float(record[3]), "early": float(record[5])}

        if not reference:
            report.add(False, f"lib.{corner}.compare", "no port timing from the netlist, nothing compared")
            continue
        worst = {}
        missing_arcs = 0
        for port in timed_inputs + timed_outputs:
            pin_arcs = arcs.get(port, {"arcs": []})["arcs"]
            if port in timed_inputs:
                found = {"setup": [v for r, t, e, v in pin_arcs if r == "clk" and t == "setup_rising"],
                         "hold": [v for r, t, e, v in pin_arcs if r == "clk" and t == "hold_rising"]}
            else:
                found = {"late": [v for r, t, e, v in pin_arcs if r == "clk" and t == "rising_edge" and not e],
                         "early": [v for r, t, e, v in pin_arcs if r == "clk" and t == "rising_edge" and e]}
            for kind, values in found.items():
                if not values:
                    if matches(port, STREAM_INPUTS + STREAM_OUTPUTS):
                        missing_arcs += 1
                        report.add(False, f"lib.{corner}.arc", f"{port} has no {kind} arc against clk")
                    continue
                model = max(values) if kind != "early" else min(values)
                if port not in reference:
                    report.add(False, f"lib.{corner}.{kind}", f"{port}: no reference figure")
                    continue
                own = reference[port][kind]
                difference = model - own
                if abs(difference) > TOLERANCE_PS:
                    report.add(False, f"lib.{corner}.{kind}", f"{port}: Liberty {model:.2f} ps, netlist {own:.2f} ps, off by {difference:+.2f} ps")
                if kind not in worst or abs(difference) > abs(worst[kind][2]):
                    worst[kind] = (port, model, difference)
                if kind in ("late", "early"):
                    clock_to_output.setdefault(port, {})[(corner, kind)] = model
        report.add(missing_arcs == 0, f"lib.{corner}.arcs",
                   f"setup and hold on {len(timed_inputs)} inputs, clock-to-output on {len(timed_outputs)} outputs against clk, {missing_arcs} missing")
        for kind in ("setup", "hold", "late", "early"):
            if kind not in worst:
                report.add(False, f"lib.{corner}.{kind}", "nothing compared")
                continue
            port, model, difference = worst[kind]
            label = {"late": "clock-to-output max", "early": "clock-to-output min"}.get(kind, kind)
            report.add(abs(difference) <= TOLERANCE_PS, f"lib.{corner}.{kind}",
                       f"{label} against the netlist with {corner} SPEF, worst {port}: Liberty {model:.2f} ps, "
                       f"netlist {model - difference:.2f} ps, {difference:+.2f} ps (tolerance {TOLERANCE_PS:g} ps)")

    # the fast model must be the fast one
    if set(corners) == set(CORNERS):
        disorder = [port for port, values in clock_to_output.items()
                    if all((corner, "late") in values for corner in CORNERS)
                    and not values[("ff", "late")] < values[("tt", "late")] < values[("ss", "late")]]
        sample = clock_to_output.get("status_done", {})
        figures = ", ".join(f"{corner} {sample[(corner, 'late')]:.1f}" for corner in CORNERS if (corner, "late") in sample)
        report.add(not disorder and bool(clock_to_output), "lib.corner.order",
                   f"clock-to-output ff < tt < ss on {len(clock_to_output) - len(disorder)} of {len(clock_to_output)} outputs"
                   f" (status_done {figures} ps)" + (f"; out of order: {' '.join(disorder[:8])}" if disorder else ""))


# CONSTRAINTS
def exception_keys(path):
    """Exception commands of a write_sdc file, each as its command, options and sorted object names."""
    text = Path(path).read_text().replace("\\\n", " ")
    keys = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in EXCEPTIONS:
            continue
        cleaned = re.sub(r"\[(list|get_ports|get_clocks|get_pins|get_cells|get_nets|get_lib_cells)\b|[\[\]{}]", " ", line)
        groups = []
        current = [words[0], []]
        for word in cleaned.split()[1:]:
            if re.fullmatch(r"-[a-z_]+", word):
                groups.append((current[0], tuple(sorted(current[1]))))
                current = [word, []]
            elif re.fullmatch(r"-?\d+(\.\d+)?", word):
                current[1].append(f"{float(word):g}")
            else:
                current[1].append(word)
        groups.append((current[0], tuple(sorted(current[1]))))
        keys.add(tuple(groups))
    return keys


def describe(key):
    return " ".join(f"{flag} {' '.join(names)}".strip() for flag, names in key)


# The kit's clock gates pass CLK to GCLK only when "(ENA) + (!ENA * SE)", which OpenSTA reads as a condition on
# the arc. With scan_en at 1 in shift mode it then gives every register behind a gate only a falling edge, so
# the port delays' reference would always be an ungated register. The sessions that time the constraints read
# copies of the sequential libraries without that condition, as sign-off's timing does.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.M)


def gated_libraries(lib_dir, corner, run_dir):
    folder = run_dir / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    for vt in ("LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{vt}_{corner.upper()}_nldm_220123.lib"
        text, count = GATE_CONDITION.subn("", (Path(lib_dir) / name).read_text())
        if count == 0:
            raise ValueError(f"{name}: no clock-gate condition found")
        (folder / name).write_text(text)
    return str(folder)


def check_constraints(report, views, modes, constraints, run_dir, lib_dir, jobs):
    sequential_dir = gated_libraries(lib_dir, "ss", run_dir)
    tasks = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode in modes:
            for side, sdc in (("view", views / f"ixora_pru_{mode}.sdc"), ("source", constraints / f"{mode}.sdc")):
                tasks[(mode, side)] = pool.submit(run_session, str(Path(__file__).with_name("views_session.tcl")), {
                    "SESSION": "sdc", "VIEW_CORNER": "ss", "VIEWS_DIR": str(views), "LIB_DIR": lib_dir, "SDC": str(sdc),
                    "SEQUENTIAL_DIR": sequential_dir,
                    "NORMALIZED": str(run_dir / f"{mode}_{side}.sdc"),
                }, run_dir / f"sdc_{mode}_{side}.log")
        results = {key: task.result() for key, task in tasks.items()}

    for mode in modes:
        view_sdc = views / f"ixora_pru_{mode}.sdc"
        paths = [f"{number}: {line.strip()[:100]}" for number, line in enumerate(view_sdc.read_text().splitlines(), 1)
                 if MACHINE_PATHS.search(line)]
        for line in paths[:10]:
            report.add(False, f"sdc.{mode}.path", line)
        report.add(not paths, f"sdc.{mode}.paths", f"{view_sdc.name}: {len(paths)} lines with a path of this machine")

        reference = {}
        for side in ("view", "source"):
            code, lines = results[(mode, side)]
            records = session_records(report, f"sdc.{mode}.{side}.read", code, lines, window=("sdc begin", "sdc end"))
            for record in records:
                if record[0] == "sdc":
                    report.add(False, f"sdc.{mode}.{side}.read", " ".join(record))
                elif record[0] == "reference":
                    reference.setdefault(side, {}).setdefault(record[1], []).append((record[2], record[3]))
            if side == "view":
                report.add(code == 0, f"sdc.{mode}.read", f"{view_sdc.name} read on the netlist in OpenSTA, status {code}")

        view_keys = exception_keys(run_dir / f"{mode}_view.sdc") if (run_dir / f"{mode}_view.sdc").exists() else set()
        source_keys = exception_keys(run_dir / f"{mode}_source.sdc") if (run_dir / f"{mode}_source.sdc").exists() else set()
        lost = sorted(source_keys - view_keys)
        for key in lost:
            report.add(False, f"sdc.{mode}.exception", f"missing: {describe(key)}")
        report.add(bool(source_keys) and not lost, f"sdc.{mode}.exceptions",
                   f"{len(source_keys) - len(lost)} of {len(source_keys)} exceptions of constraints/{mode}.sdc in the view "
                   f"(false paths, max delays, case analysis and the like, each compared after write_sdc)")

        # port delays count from the reference pin, so it must sit at the same clock arrival as the source's
        for clock in sorted(reference.get("source", {})):
            source = reference["source"][clock]
            view = reference.get("view", {}).get(clock, [])
            if len(source) != 1 or len(view) != 1 or source[0][1] == "none" or view[0][1] == "none":
                report.add(False, f"sdc.{mode}.reference.{clock}", f"reference pins: source {source}, view {view}")
                continue
            difference = float(view[0][1]) - float(source[0][1])
            report.add(abs(difference) <= REFERENCE_TOLERANCE_PS, f"sdc.{mode}.reference.{clock}",
                       f"port delays from {view[0][0]} at {float(view[0][1]):.1f} ps; source constraints give "
                       f"{source[0][0]} at {float(source[0][1]):.1f} ps (SS), {difference:+.1f} ps "
                       f"(tolerance {REFERENCE_TOLERANCE_PS:g} ps)")


def netlist_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--lef", help="an abstract in place of the views' own")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", choices=["lef", "lib", "sdc"], action="append")
    args = parser.parse_args()

    report = Report()
    run_dir = args.report.parent / (args.report.stem + "_sessions")
    run_dir.mkdir(parents=True, exist_ok=True)
    parts = args.only or ["lef", "lib", "sdc"]
    lef = Path(args.lef) if args.lef else args.views / "ixora_pru.lef"

    needed = [Path(args.def_path), Path(args.sources), args.views / "ixora_pru.v"]
    if "lef" in parts:
        needed.append(lef)
    if "lib" in parts:
        needed += [args.views / f"ixora_pru_{c}.{kind}" for c in CORNERS for kind in ("lib", "spef")]
        needed.append(args.constraints / "func.sdc")
    if "sdc" in parts:
        needed += [args.views / f"ixora_pru_{m}.sdc" for m in MODES] + [args.views / "ixora_pru_ss.spef"]
        needed += [args.constraints / f"{m}.sdc" for m in MODES]
    missing = [path for path in needed if not path.is_file()]
    for path in missing:
        report.add(False, "file", f"{path} missing")

    if not missing:
        try:
            design_ports = netlist_ports(args.views / "ixora_pru.v")
            report.add(bool(design_ports), "netlist.ports", f"{len(design_ports)} ports in {args.views.name}/ixora_pru.v")
            if "lef" in parts:
                check_abstract(report, lef, args.def_path, args.sources)
            if "lib" in parts:
                # the timing models are written without the ports' driving cells and derates, and so is this copy
                sdc_copy = run_dir / "func_models.sdc"
                source = (args.constraints / "func.sdc").read_text().splitlines(keepends=True)
                dropped = ("set_driving_cell", "set_timing_derate")
                sdc_copy.write_text("".join(line for line in source if not line.startswith(dropped)))
                check_liberty(report, args.views, CORNERS, run_dir, args.lib_dir, sdc_copy, design_ports, args.jobs)
            if "sdc" in parts:
                check_constraints(report, args.views, MODES, args.constraints, run_dir, args.lib_dir, args.jobs)
        except (ValueError, KeyError, IndexError, OSError, tomllib.TOMLDecodeError) as error:
            report.add(False, "readback", f"stopped: {type(error).__name__} {error}")

    passed = len(report.lines) - report.failed
    verdict = f"{'VIEWS PASS' if report.failed == 0 and report.lines else 'VIEWS FAIL'}: {passed} passed, {report.failed} failed"
    text = f"# generated by checks/views_readback.py from {args.views}\n" + "\n".join(report.lines) + f"\n{verdict}\n"
    args.report.write_text(text)
    sys.stdout.write(text)
    return 0 if report.failed == 0 and report.lines else 1


if __name__ == "__main__":
    sys.exit(main())
