"""Vectors for the solver unit bench (tests/unit/solver_tb.sv).

Run as `python3 -m model.solver_vectors --out build/unit/solver`. The bench's
front end plays back the sums that the model's passes return, so the solver
and the problem control are checked apart from the front-end RTL. The sums
come from a double-precision pinhole pass in this file, quantized to the
accumulator formats, which keeps the bench independent of the front-end
models.
"""

import argparse
import math
from pathlib import Path

import numpy as np

from model import lm_reference
from model.fp32 import to_bits
from model.problem import solve_problem
from model.solver import MASK48, RES_EXP, COST_EXP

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


def synthetic_pass(params, records, lanes):
    rotation, translation, intrinsics, z_min, k, cauchy = decode_params(params)
    problem = {"intrinsics": intrinsics, "k": k, "cauchy": cauchy, "z_min": z_min,
               "points": [], "observed": [], "priors": [], "excluded": []}
    for record in records:
        point, observed, prior, excluded = decode_record(record)
        problem["points"].append(point)
        problem["observed"].append(observed)
        problem["priors"].append(prior)
        problem["excluded"].append(excluded)
    cost, normal, gradient = lm_reference.evaluate(problem, rotation, translation)
    exponent = math.ceil(math.log2(max(intrinsics[0], intrinsics[1]) / max(z_min, 2 ** -14))) - 15
    jac_exp = [exponent] * 6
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

    def wrapped(params, records, lanes):
        sums, cost, saturated, jac_exp, entries = run_pass(params, records, lanes)
        if state["count"] == index:
            saturated = True
        state["count"] += 1
        return sums, cost, saturated, jac_exp, entries
    return wrapped


def corner_word(rng, corners):
    if rng.uniform() < 0.4:
        return corners[rng.integers(len(corners))]
    return int(rng.integers(0, 1 << 32))


def random_pass(rng, definite):
    """Sums of random size and sign with random column exponents, so that the
    conversions meet rounding, overflow to infinity and flush to zero. With
    definite set, H is B B^T for a random integer B, so that the solve, the
    exponential map and the candidate pose run on random values."""
    state = {"jac_exp": None}

    def run(params, records, lanes):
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
        return sums, cost, False, list(state["jac_exp"]), entries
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
    """(name, config words, records, load errors, pass function)"""
    rotation, translation, records = scene(1, 64)
    yield "accepted", config(rotation, translation, 64, 12, eps=1e-5), records, 0, synthetic_pass

    rotation, translation, records = scene(304, 16, rotation_error=0.6, translation_error=0.5,
                                           depth=(0.5, 1.5))
    yield "rejected", config(rotation, translation, 16, 12, cauchy=True, lambda0=1e-9), records, 0, synthetic_pass

    rotation, translation, records = scene(3, 32, excluded=True)
    yield "zero_normal", config(rotation, translation, 32, 5), records, 0, synthetic_pass

    rotation, translation, records = scene(4, 8)
    yield "empty", config(rotation, translation, 0, 4), [], 1, synthetic_pass

    rotation, translation, records = scene(5, 48)
    yield "saturated_start", config(rotation, translation, 48, 6), records, 0, saturating(synthetic_pass, 0)

    rotation, translation, records = scene(6, 40)
    yield "limit_zero", config(rotation, translation, 40, 0), records[:33], 0b101, synthetic_pass

    rotation, translation, records = scene(8, 64)
    yield "saturated_candidate", config(rotation, translation, 64, 6, eps=1e-5), records, 0, \
        saturating(synthetic_pass, 1)

    rotation, translation, records = scene(7, 100, rotation_error=0.1, translation_error=0.3)
    yield "cauchy", config(rotation, translation, 100, 20, cauchy=True, k=1.0, eps=2e-8), records, 0, synthetic_pass

    # conversion corners: ties, saturation, zeros, subnormals, infinities, NaN
    rng = np.random.default_rng(9)
    corners = [0x30000000, 0xB0000000, 0x3F800000, 0xBF800000, 0x40000000, 0xC0000000,
               0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x3EFFFFFF,
               0x4EFFFFFF, 0xCF000000, 0x38800000, 0x38C00000, 0xB8A00000, 0x46FFFE00, 0x3F000000]
    for index in range(4):
        words = [corner_word(rng, corners) for _ in range(24)] + [0x01000000 * (index & 1), 0, 0, 0]
        yield f"random_config_{index}", words, [], 1, synthetic_pass

    # random sums and exponents through the whole solve
    for index in range(4):
        rotation, translation, records = scene(10 + index, 10)
        words = config(rotation, translation, 10, 6, lambda0=1e-3)
        yield f"random_sums_{index}", words, records, 0, random_pass(np.random.default_rng(20 + index), index > 0)


# VECTOR FILE

def problem_lines(config_words, records, load_errors, control):
    lines = list(config_words)
    lines.append(len(records) | (load_errors << 16))
    lines.append(len(control.passes))
    for final, (sums, cost, saturated, jac_exp, *_) in control.passes:
        exponents = sum((value & 0xFF) << (8 * index) for index, value in enumerate(jac_exp))
        lines.append(int(bool(saturated)) | (int(final) << 1) | (exponents << 8))
        lines.append(cost & MASK48)
        lines += [term & MASK48 for term in sums]
    lines.append(len(control.param_writes))
    lines += [(address << 32) | value for address, value in control.param_writes]
    lines += control.header
    lines.append(control.count)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the solver unit bench vectors.")
    parser.add_argument("--out", default="build/unit/solver")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    cases = list(problems())
    lines = [len(cases)]
    for name, config_words, records, load_errors, run_pass in cases:
        control = solve_problem(config_words, records, load_errors, LANES, run_pass)
        lines += problem_lines(config_words, records, load_errors, control)
        summary = (control.header[3] >> 64) & 0xFFFFFFFF
        counts = {event: control.events.count(event) for event in ("accept", "reject", "bad_pivot")}
        print(f"{name}: n={control.count} attempts={control.attempts} passes={len(control.passes)} "
              f"accepted={counts['accept']} rejected={counts['reject']} bad pivots={counts['bad_pivot']} "
              f"summary=0x{summary:08x} solver cycles={control.solver_cycles}")
    lines.append((1 << 128) - 1)
    (folder / "vectors.hex").write_text("".join(f"{value:032x}\n" for value in lines))


if __name__ == "__main__":
    main()
