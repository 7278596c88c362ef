#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

DEFAULT_PERIOD_NS = 1.0
MONITOR_SUFFIX = ".u_gate_duty"
FIGURES = ["peak_start_ns", "peak_end_ns", "pass_cycles"]


def fail(message):
    print(f"gate duty: FAIL {message}")
    sys.exit(1)


# RUN LOG
def read_log(path):
    if not path.is_file():
        fail(f"no run log {path}")
    figures = {}
    period_ns = None
    log_cycles = None
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"{path}: cannot read the figure in '{line}'")
        match = re.search(r"clk period ([0-9.]+) ns", line)
        if match:
            period_ns = float(match.group(1))
        match = re.search(r"result beats in \d+ packets checked, (\d+) clk cycles", line)
        if match:
            log_cycles = int(match.group(1))
        if line.startswith("BENCH PASS"):
            passed = True
        if "BENCH FAIL" in line:
            fail(f"{path}: the testbench failed ({line.strip()})")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path}: no FIGURE line for {', '.join(missing)}")
    if not passed:
        fail(f"{path}: no BENCH PASS line")
    if log_cycles is None:
        fail(f"{path}: no count of clk cycles")
    return figures, period_ns or DEFAULT_PERIOD_NS, log_cycles


# TRACE
def read_trace(path):
    if not path.is_file():
        fail(f"no trace {path}")
    names = {}
    runs = {}
    edges = {}
    clock = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "gate" and len(fields) == 3:
                    index = int(fields[1])
                    if index in names:
                        raise ValueError("gate declared twice")
                    names[index] = fields[2]
                    runs[index] = []
                elif fields[0] == "edges" and len(fields) == 4:
                    edges[int(fields[1])] = (int(fields[2]), int(fields[3]))
                elif fields[0] == "clock" and len(fields) == 4:
                    clock = (int(fields[1]), float(fields[2]), float(fields[3]))
                elif len(fields) == 3 and fields[2] in ("0", "1"):
                    index, cycle = int(fields[0]), int(fields[1])
                    if index not in runs:
                        raise ValueError("transition of an undeclared gate")
                    if runs[index] and cycle <= runs[index][-1][0]:
                        raise ValueError("cycles out of order")
                    runs[index].append((cycle, int(fields[2])))
                else:
                    raise ValueError("unknown record")
            except (ValueError, IndexError) as error:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}' ({error})")
    if not names:
        fail(f"{path}: no clock gate was seen")
    if clock is None:
        fail(f"{path}: no clock record, so the run did not finish")
    unfinished = [names[index] for index in names if index not in edges]
    if unfinished:
        fail(f"{path}: no edge count for {len(unfinished)} gate(s), first {unfinished[0]}")
    return names, runs, edges, clock


# DUTY
def enabled_cycles(run, first, last):
    count = 0
    for position, (start, value) in enumerate(run):
        end = run[position + 1][0] - 1 if position + 1 < len(run) else last
        low = max(start, first)
        high = min(end, last)
        if value and high >= low:
            count += high - low + 1
    return count


def openings(run, first, last):
    count = 1 if enabled_cycles(run, first, first) else 0
    return count + sum(1 for cycle, value in run if value and first < cycle <= last)


def schedule(duty):
    if duty == 0:
        return "closed"
    return f"1 in {max(1, round(1 / duty))}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Tabulate each clock gate's enable duty over the workload run.")
    parser.add_argument("--trace", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    figures, period_ns, log_cycles = read_log(args.log)
    names, runs, edges, clock = read_trace(args.trace)
    cycles, first_ns, last_ns = clock

    # CLOCK AND WINDOW
    # The window is mapped onto root cycles from the edge times, so the clock must have run without a gap.
    if cycles != log_cycles:
        fail(f"the trace counts {cycles} root cycles and the log {log_cycles}")
    if cycles < 2:
        fail(f"only {cycles} root cycle(s) traced")
    measured_ns = (last_ns - first_ns) / (cycles - 1)
    if abs(measured_ns - period_ns) > 1e-3 * period_ns:
        fail(f"root clock averaged {measured_ns:.4f} ns against a period of {period_ns:.4f} ns")
    peak_first = math.ceil((figures["peak_start_ns"] - first_ns) / period_ns - 1e-6) + 1
    peak_last = math.floor((figures["peak_end_ns"] - first_ns) / period_ns + 1e-6) + 1
    if not 1 <= peak_first < peak_last <= cycles:
        fail(f"peak window cycles {peak_first} to {peak_last} lie outside the run of {cycles} cycles")
    peak_cycles = peak_last - peak_first + 1

    # TABLE
    rows = []
    never_closed = []
    open_peak = []
    for index in sorted(names, key=lambda index: natural(names[index])):
        run = runs[index]
        passed, gate_cycles = edges[index]
        if gate_cycles != cycles:
            fail(f"{names[index]} counted {gate_cycles} root cycles, not {cycles}")
        if not run or run[0][0] != 1:
            fail(f"{names[index]} has no enable value at cycle 1")
        path = names[index].removesuffix(MONITOR_SUFFIX)
        run_enabled = enabled_cycles(run, 1, cycles)
        if passed > run_enabled:
            fail(f"{names[index]} passed {passed} edges in {run_enabled} enabled cycles, so the trace is not aligned "
                 "with the gate's latch")
        run_duty = run_enabled / cycles
        peak_duty = enabled_cycles(run, peak_first, peak_last) / peak_cycles
        closings = sum(1 for position in range(1, len(run)) if run[position][1] == 0)
        note = ""
        if closings == 0:
            note = "never closes"
            never_closed.append(path)
        elif peak_duty == 1:
            note = "open through the peak"
            open_peak.append(path)
        rows.append([path, f"{run_duty:.4f}", f"{peak_duty:.4f}", str(openings(run, peak_first, peak_last)),
                     schedule(peak_duty), str(passed), note])

    header = ["instance", "run duty", "peak duty", "peak openings", "peak schedule", "gated edges", "note"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        f"root clock {period_ns:.3f} ns, {cycles} cycles in the run, peak window cycles {peak_first} to {peak_last} "
        f"({peak_cycles} cycles), pass of {int(figures['pass_cycles'])} cycles",
        "",
    ]
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    print("\n".join(lines))
    print(f"gate duty: {len(rows)} gates, {len(never_closed)} never close, {len(open_peak)} open through the peak, "
          f"table in {args.out}")


if __name__ == "__main__":
    main()
