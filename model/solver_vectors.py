"""Vectors for the solver unit bench (tests/unit/solver_tb.sv).

Run as `python3 -m model.solver_vectors --out build/unit/solver`. The bench's
front end plays back the sums that the model's passes return, so the solver
and the problem control are checked apart from the front-end RTL. The sums
come from a double-precision pinhole pass in this file, quantized to the
accumulator formats, which keeps the bench independent of the front-end
models. Some passes miss their column scale, and the pass after a kept miss
repeats it with other sums.
"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

from model import lm_reference
from model.fp32 import to_bits
from model.problem import ProblemControl
from model.solver import MASK48, RES_EXP, COST_EXP, Solver

LANES = 6
ACC_LIMIT = (1 << 47) - 1
INTRINSICS = (800.0, 800.0, 640.0, 360.0)


# DOUBLE-PRECISION PASS

def decode_params(params):
    value = lambda address, exponent: params.get(address, 0) * 2.0 ** exponent
    rotation = np.array([value(index, -30) for index in range(9)]).reshape(3, 3)
    translation = np.array([value(index, -14) for index in range(9, 12)])
    intrinsics = [value(index, -8) for index in range(12, 16)]
    return rotation, translation, intrinsics, value(16, -14), value(17, -8), bool(params.get(18, 0) & 1)


def decode_record(record):
    def signed(field, bits):
        return field - (1 << bits) if field >> (bits - 1) else field
    point = np.array([signed((record >> shift) & 0xFFFFFF, 24) / 2 ** 14 for shift in (0, 24, 48)])
    observed = np.array([((record >> 72) & 0xFFFF) / 16.0, ((record >> 88) & 0xFFFF) / 16.0])
    return point, observed, ((record >> 104) & 0xFFFF) / 65536.0, bool((record >> 120) & 1)


def quantize(value, exponent):
    scaled = int(round(value * 2.0 ** -exponent))
    return max(-ACC_LIMIT, min(ACC_LIMIT, scaled)), abs(scaled) > ACC_LIMIT


def scene_problem(params, records):
    rotation, translation, intrinsics, z_min, k, cauchy = decode_params(params)
    problem = {"intrinsics": intrinsics, "k": k, "cauchy": cauchy, "z_min": z_min,
               "points": [], "observed": [], "priors": [], "excluded": []}
    for record in records:
        point, observed, prior, excluded = decode_record(record)
        problem["points"].append(point)
        problem["observed"].append(observed)
        problem["priors"].append(prior)
        problem["excluded"].append(excluded)
    return problem, rotation, translation


def nearest_records(problem, rotation, translation):
    """The nearest quarter of the records in front of z_min that carry weight."""
    z_min = max(problem["z_min"], lm_reference.Z_MIN_FLOOR)
    depths = []
    for index, point in enumerate(problem["points"]):
        depth = float(rotation[2] @ point + translation[2])
        if not problem["excluded"][index] and problem["priors"][index] > 0 and depth >= z_min:
            depths.append((depth, index))
    depths.sort()
    return [index for _, index in depths[:max(1, len(depths) // 4)]]


def synthetic_pass(params, records, lanes, below=False, shift=0):
    """With below set, the nearest records add no translation terms, as when they lie below the
    column scale. shift moves the exponents of the translation columns."""
    problem, rotation, translation = scene_problem(params, records)
    cost, normal, gradient = lm_reference.evaluate(problem, rotation, translation)
    if below:
        near = nearest_records(problem, rotation, translation)
        subset = dict(problem)
        for key in ("points", "observed", "priors", "excluded"):
            subset[key] = [problem[key][index] for index in near]
        _, near_normal, near_gradient = lm_reference.evaluate(subset, rotation, translation)
        translation_terms = np.ones((6, 6))
        translation_terms[3:, 3:] = 0.0
        normal = normal - near_normal * translation_terms
        gradient = gradient - near_gradient * np.array([1.0] * 3 + [0.0] * 3)
    intrinsics = problem["intrinsics"]
    exponent = math.ceil(math.log2(max(intrinsics[0], intrinsics[1]) / max(problem["z_min"], 2 ** -14))) - 15
    jac_exp = [exponent + shift] * 3 + [exponent] * 3
    sums = []
    saturated = False
    for row in range(6):
        for column in range(row, 6):
            term, clipped = quantize(normal[row, column], jac_exp[row] + jac_exp[column])
            sums.append(term)
            saturated |= clipped
    for row in range(6):
        term, clipped = quantize(gradient[row], jac_exp[row] + RES_EXP)
        sums.append(term)
        saturated |= clipped
    cost_sum, clipped = quantize(cost, COST_EXP)
    saturated |= clipped
    entries = [(index * 0x10001) & 0xFFFFFFFFFFFF for index in range(len(records))]
    return sums, max(cost_sum, 0), saturated, jac_exp, entries


def saturating(run_pass, index):
    """The same passes with pass number index reported saturated."""
    state = {"count": 0}

    def wrapped(params, records, lanes, **scale):
        sums, cost, saturated, jac_exp, entries = run_pass(params, records, lanes, **scale)
        if state["count"] == index:
            saturated = True
        state["count"] += 1
        return sums, cost, saturated, jac_exp, entries
    return wrapped


# FRONT END
# How a pass misses its column scale, and how its repeat at the scale of its records differs:
# (below, shift) of the missed pass and of the repeat.
MISSES = {
    "coarse": ((False, 0), (False, -5)),      # scale more than 4 bits below the records'
    "below": ((True, 0), (False, 1)),         # nearest records below the scale
}


class SyntheticFrontEnd:
    """The front end of the bench: a pass function whose passes miss their column scale where
    miss(pass number) names a reason. keep() returns the miss of the last pass. A kept miss moves
    the scale to that pass's records, so the next pass at the same pose meets it and plays back the
    cost and saturation of the kept pass with other sums. That pass is a repeat when no parameter
    write came before it, and the final pass when the limit left no attempt. With stale set, a
    repeat plays back the missed pass's own sums, which is what a solver that kept the missed
    equations would see."""

    def __init__(self, run_pass, miss=None, stale=False):
        self.function = run_pass
        self.miss = miss or (lambda number: None)
        self.stale = stale
        self.reasons = []
        self.missed = []
        self.repeats = []
        self.rescaled = False
        self.written = False
        self.last = None

    def load(self, start_bits):
        pass

    def param(self, address, value):
        self.written = True

    def keep(self, params):
        self.rescaled = self.missed[-1]
        self.written = False
        return self.missed[-1]

    def run_pass(self, params, records, lanes):
        if self.rescaled:
            below, shift = MISSES[self.reasons[-1]][1]
            sums, _, _, jac_exp, entries = self.function(params, records, lanes, below=below, shift=shift)
            kept = self.last
            repeat = not self.written
            if repeat and self.stale:
                sums, jac_exp = kept[0], kept[3]
            if repeat:
                self.repeats.append(len(self.missed))
            result = (sums, kept[1], kept[2], jac_exp, entries, 0)
            self.rescaled = False
            reason = None
            missed = False
        else:
            reason = self.miss(len(self.missed))
            below, shift = MISSES[reason][0] if reason else (False, 0)
            result = tuple(self.function(params, records, lanes, below=below, shift=shift)) + (0,)
            missed = reason is not None
        self.reasons.append(reason)
        self.missed.append(missed)
        self.last = result
        return result


def solve(config_words, records, load_errors, front_end):
    control = ProblemControl(config_words, records, load_errors, LANES, front_end)
    solver = Solver()
    solver.run(control)
    control.solver_cycles = solver.cycles
    return control


def corner_word(rng, corners):
    if rng.uniform() < 0.4:
        return corners[rng.integers(len(corners))]
    return int(rng.integers(0, 1 << 32))


def random_pass(rng, definite):
    """Sums of random size and sign with random column exponents, so that the
    conversions meet rounding, overflow to infinity and flush to zero. With
    definite set, H is B B^T for a random integer B, so that the solve, the
    exponential map and the candidate pose run on random values. A shift moves
    the exponents of the translation columns."""
    state = {"jac_exp": None}

    def run(params, records, lanes, below=False, shift=0):
        if definite:
            if state["jac_exp"] is None:
                state["jac_exp"] = [int(rng.integers(-30, 4)) for _ in range(6)]
            basis = [[int(rng.integers(-(1 << 20), 1 << 20)) for _ in range(6)] for _ in range(6)]
            normal = [[sum(basis[row][k] * basis[column][k] for k in range(6)) for column in range(6)]
                      for row in range(6)]
            sums = [normal[row][column] for row in range(6) for column in range(row, 6)]
            sums += [int(rng.integers(-(1 << 40), 1 << 40)) for _ in range(6)]
        else:
            state["jac_exp"] = [int(rng.integers(-128, 128)) for _ in range(6)]
            bits = [int(rng.integers(0, 48)) for _ in range(27)]
            sums = [int(rng.integers(-(1 << bit), 1 << bit)) for bit in bits]
        cost = int(rng.integers(0, 1 << int(rng.integers(0, 48))))
        entries = [index for index in range(len(records))]
        jac_exp = [value + shift for value in state["jac_exp"][:3]] + state["jac_exp"][3:]
        return sums, cost, False, jac_exp, entries
    return run


# SCENES

def rotation_from_vector(omega):
    rotation, _ = lm_reference.exp_se3(np.concatenate([np.zeros(3), omega]))
    return rotation


def scene(seed, count, rotation_error=0.03, translation_error=0.1, depth=(2.0, 20.0), noise=0.3,
          excluded=False):
    rng = np.random.default_rng(seed)
    fx, fy, cx, cy = INTRINSICS
    true_rotation = rotation_from_vector(rng.normal(0.0, 0.05, 3))
    true_translation = rng.normal(0.0, 0.5, 3)
    records = []
    for _ in range(count):
        z = rng.uniform(*depth)
        u = rng.uniform(40.0, 1240.0)
        v = rng.uniform(40.0, 680.0)
        camera = np.array([(u - cx) * z / fx, (v - cy) * z / fy, z])
        world = true_rotation.T @ (camera - true_translation)
        observed = np.array([u, v]) + rng.normal(0.0, noise, 2)
        record = 0
        for index, coordinate in enumerate(world):
            record |= (int(round(coordinate * 2 ** 14)) & 0xFFFFFF) << (24 * index)
        record |= min(max(int(round(observed[0] * 16)), 0), 0xFFFF) << 72
        record |= min(max(int(round(observed[1] * 16)), 0), 0xFFFF) << 88
        record |= 0xFFC0 << 104
        record |= int(excluded) << 120
        records.append(record)
    rotation = rotation_from_vector(rng.normal(0.0, rotation_error, 3)) @ true_rotation
    translation = true_translation + rng.normal(0.0, translation_error, 3)
    return rotation, translation, records


def config(rotation, translation, count, limit, cauchy=False, k=2.0, lambda0=1e-3, up=10.0, down=0.1,
           lambda_min=1e-7, lambda_max=1e7, z_min=0.1, eps=1e-10):
    values = list(INTRINSICS)
    for row in range(3):
        values += list(rotation[row]) + [translation[row]]
    values += [k, lambda0, up, down, lambda_min, lambda_max, z_min, eps]
    words = [to_bits(float(value)) for value in values]
    words += [(count & 0x7FF) | ((limit & 0xFF) << 16) | (int(cauchy) << 24), 0, 0, 0]
    return words


def problems():
    """(name, config words, records, load errors, pass function, passes that miss)"""
    rotation, translation, records = scene(1, 64)
    yield "accepted", config(rotation, translation, 64, 12, eps=1e-5), records, 0, synthetic_pass, None

    rotation, translation, records = scene(304, 16, rotation_error=0.6, translation_error=0.5,
                                           depth=(0.5, 1.5))
    yield "rejected", config(rotation, translation, 16, 12, cauchy=True, lambda0=1e-9), records, 0, \
        synthetic_pass, None

    rotation, translation, records = scene(3, 32, excluded=True)
    yield "zero_normal", config(rotation, translation, 32, 5), records, 0, synthetic_pass, None

    rotation, translation, records = scene(4, 8)
    yield "empty", config(rotation, translation, 0, 4), [], 1, synthetic_pass, None

    rotation, translation, records = scene(5, 48)
    yield "saturated_start", config(rotation, translation, 48, 6), records, 0, saturating(synthetic_pass, 0), None

    rotation, translation, records = scene(6, 40)
    yield "limit_zero", config(rotation, translation, 40, 0), records[:33], 0b101, synthetic_pass, None

    rotation, translation, records = scene(8, 64)
    yield "saturated_candidate", config(rotation, translation, 64, 6, eps=1e-5), records, 0, \
        saturating(synthetic_pass, 1), None

    rotation, translation, records = scene(7, 100, rotation_error=0.1, translation_error=0.3)
    yield "cauchy", config(rotation, translation, 100, 20, cauchy=True, k=1.0, eps=2e-8), records, 0, \
        synthetic_pass, None

    # conversion corners: ties, saturation, zeros, subnormals, infinities, NaN
    rng = np.random.default_rng(9)
    corners = [0x30000000, 0xB0000000, 0x3F800000, 0xBF800000, 0x40000000, 0xC0000000,
               0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x3EFFFFFF,
               0x4EFFFFFF, 0xCF000000, 0x38800000, 0x38C00000, 0xB8A00000, 0x46FFFE00, 0x3F000000]
    for index in range(4):
        words = [corner_word(rng, corners) for _ in range(24)] + [0x01000000 * (index & 1), 0, 0, 0]
        yield f"random_config_{index}", words, [], 1, synthetic_pass, None

    # random sums and exponents through the whole solve
    for index in range(4):
        rotation, translation, records = scene(10 + index, 10)
        words = config(rotation, translation, 10, 6, lambda0=1e-3)
        yield f"random_sums_{index}", words, records, 0, \
            random_pass(np.random.default_rng(20 + index), index > 0), None

    # kept passes that miss their column scale
    rotation, translation, records = scene(14, 64, depth=(4.0, 30.0))
    yield "start_missed", config(rotation, translation, 64, 12, eps=1e-5), records, 0, synthetic_pass, \
        lambda number: "coarse" if number == 0 else None

    rotation, translation, records = scene(15, 64, rotation_error=0.1, translation_error=0.3)
    yield "candidate_missed", config(rotation, translation, 64, 16, eps=1e-6), records, 0, synthetic_pass, \
        lambda number: "below" if number % 2 else None

    rotation, translation, records = scene(16, 32, rotation_error=0.1, translation_error=0.3)
    yield "missed_at_limit", config(rotation, translation, 32, 2), records, 0, synthetic_pass, \
        lambda number: "coarse" if number == 0 else "below"

    rotation, translation, records = scene(17, 40)
    yield "limit_zero_missed", config(rotation, translation, 40, 0), records, 0, synthetic_pass, \
        lambda number: "coarse" if number == 0 else None

    rotation, translation, records = scene(18, 10)
    yield "random_sums_missed", config(rotation, translation, 10, 6, lambda0=1e-3), records, 0, \
        random_pass(np.random.default_rng(24), True), lambda number: "coarse" if number == 0 else "below"


# VECTOR FILE

def problem_lines(config_words, records, load_errors, control, missed):
    lines = list(config_words)
    lines.append(len(records) | (load_errors << 16))
    lines.append(len(control.passes))
    for (final, (sums, cost, saturated, jac_exp, *_)), miss in zip(control.passes, missed):
        exponents = sum((value & 0xFF) << (8 * index) for index, value in enumerate(jac_exp))
        lines.append(int(bool(saturated)) | (int(final) << 1) | (int(miss) << 2) | (exponents << 8))
        lines.append(cost & MASK48)
        lines += [term & MASK48 for term in sums]
    lines.append(len(control.param_writes))
    lines += [(address << 32) | value for address, value in control.param_writes]
    lines += control.header
    lines.append(control.count)
    return lines


def kept_misses(control, missed):
    """Missed passes kept at the start, accepted and repeated, accepted at the limit and rejected."""
    counts = {"keep": 0, "accept": 0, "limit": 0, "reject": 0}
    passes = 0
    kept = None
    for event in control.events:
        if event in ("pass", "final"):
            if kept == "accept" and event == "final":
                kept = "limit"
            if kept:
                counts[kept] += 1
            kept = None
            passes += 1
        elif event in counts and missed[passes - 1]:
            if event == "reject":
                counts[event] += 1
            else:
                kept = event
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the solver unit bench vectors.")
    parser.add_argument("--out", default="build/unit/solver")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    cases = list(problems())
    lines = [len(cases)]
    totals = {"keep": 0, "accept": 0, "limit": 0, "reject": 0}
    for (name, config_words, records, load_errors, run_pass, miss), stale_case in zip(cases, problems()):
        front_end = SyntheticFrontEnd(run_pass, miss)
        control = solve(config_words, records, load_errors, front_end)
        lines += problem_lines(config_words, records, load_errors, control, front_end.missed)
        misses = kept_misses(control, front_end.missed)
        for event, count in misses.items():
            totals[event] += count

        # The bench sees the repeat's equations only where a solver that kept the missed ones ends
        # differently.
        if front_end.repeats:
            stale = solve(config_words, records, load_errors, SyntheticFrontEnd(stale_case[4], stale_case[5], True))
            if stale.param_writes == control.param_writes and stale.header == control.header:
                sys.exit(f"{name}: the repeated passes' equations change no parameter write or header")

        summary = (control.header[3] >> 64) & 0xFFFFFFFF
        counts = {event: control.events.count(event) for event in ("accept", "reject", "bad_pivot")}
        print(f"{name}: n={control.count} attempts={control.attempts} passes={len(control.passes)} "
              f"accepted={counts['accept']} rejected={counts['reject']} bad pivots={counts['bad_pivot']} "
              f"repeats={len(front_end.repeats)} summary=0x{summary:08x} solver cycles={control.solver_cycles}")
    print(f"missed passes: {totals['keep']} kept at the start, {totals['accept']} accepted and repeated, "
          f"{totals['limit']} accepted at the limit, {totals['reject']} rejected")
    if min(totals.values()) == 0:
        sys.exit("the problems do not miss at the start, at an accept, at an accept at the limit and at a reject")
    lines.append((1 << 128) - 1)
    (folder / "vectors.hex").write_text("".join(f"{value:032x}\n" for value in lines))


if __name__ == "__main__":
    main()
