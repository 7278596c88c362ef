"""Writes the bench's stimulus and expected results into tests/cases/ from the bit-accurate model.

Run as `python3 -m model.make_cases --out tests/cases`. Every file it writes is
generated; the double-precision reference checks that the fixed-point model
reaches the right pose.
"""

import argparse
import struct
from pathlib import Path

import numpy as np

from model import lm_reference, stream
from model.depth_bound import DepthBound, depth_bound_bits, solver_params
from model.problem import run_problem
from model.projection import Projection

LANES = 4
DEPTH = 8192
INTRINSICS = (800.0, 800.0, 640.0, 360.0)


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def words_to_beats(words):
    beats = []
    for base in range(0, len(words), 4):
        beat = 0
        for index, word in enumerate(words[base:base + 4]):
            beat |= (word & 0xFFFFFFFF) << (32 * index)
        beats.append(beat)
    return beats


def rotation_from_vector(omega):
    rotation, _ = lm_reference.exp_se3(np.concatenate([np.zeros(3), omega]))
    return rotation


def signed_field(value, bits):
    return int(value) & ((1 << bits) - 1)


# SCENES

def make_scene(rng, count, k=2.0, cauchy=False, noise=0.3, priors=None,
               outliers=0, outlier_offset=(-20.0, 0.0), rotation_error=0.03,
               translation_error=0.10, behind=0, behind_depth=0.04, depth=(2.0, 20.0),
               intrinsics=INTRINSICS):
    """Points in front of a true camera, observed with noise, and a perturbed start."""
    fx, fy, cx, cy = intrinsics
    image = (2.0 * cx, 2.0 * cy)
    true_rotation = rotation_from_vector(rng.normal(0.0, 0.05, 3))
    true_translation = rng.normal(0.0, 0.5, 3)
    points = []
    observed = []
    for index in range(count):
        z = rng.uniform(*depth)
        u = rng.uniform(40.0, image[0] - 40.0)
        v = rng.uniform(40.0, image[1] - 40.0)
        if index < behind:
            z = behind_depth
        camera = np.array([(u - cx) * z / fx, (v - cy) * z / fy, z])
        world = true_rotation.T @ (camera - true_translation)
        points.append(world)
        offset = np.array(outlier_offset) if index >= count - outliers else np.zeros(2)
        observed.append(np.array([u, v]) + rng.normal(0.0, noise, 2) + offset)
    start_rotation = rotation_from_vector(rng.normal(0.0, rotation_error, 3)) @ true_rotation
    start_translation = true_translation + rng.normal(0.0, translation_error, 3)
    if priors is None:
        priors = np.full(count, 0.999)
    return {"points": points, "observed": observed, "priors": list(priors),
            "excluded": [False] * count, "rotation": start_rotation,
            "translation": start_translation, "k": k, "cauchy": cauchy, "intrinsics": intrinsics}


def encode_record(point, observed, prior, excluded):
    fields = [signed_field(round(coordinate * 2 ** 14), 24) for coordinate in point]
    record = fields[0] | (fields[1] << 24) | (fields[2] << 48)
    u = min(max(round(observed[0] * 16), 0), 0xFFFF)
    v = min(max(round(observed[1] * 16), 0), 0xFFFF)
    weight = min(max(round(prior * 65536), 0), 0xFFFF)
    record |= (u << 72) | (v << 88) | (weight << 104) | (int(excluded) << 120)
    return record


def decode_record(record):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value
    point = np.array([signed((record >> shift) & 0xFFFFFF, 24) / 2 ** 14 for shift in (0, 24, 48)])
    observed = np.array([((record >> 72) & 0xFFFF) / 16.0, ((record >> 88) & 0xFFFF) / 16.0])
    prior = ((record >> 104) & 0xFFFF) / 65536.0
    return point, observed, prior, bool((record >> 120) & 1)


def encode_config(scene, count, limit, lambda0=1e-3, lambda_up=10.0, lambda_down=0.1,
                  lambda_min=1e-7, lambda_max=1e7, z_min=0.1, eps=1e-10):
    rotation = scene["rotation"]
    translation = scene["translation"]
    values = list(scene["intrinsics"])
    for row in range(3):
        values += [rotation[row][0], rotation[row][1], rotation[row][2], translation[row]]
    values += [scene["k"], lambda0, lambda_up, lambda_down, lambda_min, lambda_max, z_min, eps]
    words = [fp32_bits(value) for value in values]
    control = (count & 0x7FF) | ((limit & 0xFF) << 16) | (int(scene["cauchy"]) << 24)
    words += [control, 0, 0, 0]
    return words


def reference_problem(config, records):
    """The double-precision problem that the fixed-point model sees."""
    values = [fp32_value(word) for word in config[:24]]
    decoded = [decode_record(record) for record in records]
    return {"intrinsics": values[0:4],
            "rotation": [values[4:7], values[8:11], values[12:15]],
            "translation": [values[7], values[11], values[15]],
            "k": values[16], "lambda0": values[17], "lambda_up": values[18],
            "lambda_down": values[19], "lambda_min": values[20], "lambda_max": values[21],
            "z_min": values[22], "eps": values[23], "limit": (config[24] >> 16) & 0xFF,
            "cauchy": bool((config[24] >> 24) & 1),
            "points": [item[0] for item in decoded], "observed": [item[1] for item in decoded],
            "priors": [item[2] for item in decoded], "excluded": [item[3] for item in decoded]}


# PACKETS

def config_packet(words, beats=stream.CONFIG_BEATS):
    data = words_to_beats(words)
    while len(data) < beats:
        data.append(0)
    data = data[:beats]
    return [(1, int(index == len(data) - 1), beat) for index, beat in enumerate(data)]


def record_packet(records):
    return [(0, int(index == len(records) - 1), record) for index, record in enumerate(records)]


def scene_records(scene):
    return [encode_record(*fields) for fields in zip(scene["points"], scene["observed"], scene["priors"], scene["excluded"])]


def problem_packets(rng, count, limit, sent=None, config_options=None, **scene_options):
    scene = make_scene(rng, max(count, sent or 0, 1), **scene_options)
    records = scene_records(scene)
    if sent is not None:
        records = records[:sent]
    config = encode_config(scene, count, limit, **(config_options or {}))
    return config_packet(config) + record_packet(records)


# EXPECTED RESULTS

def expected_output(beats, report):
    problems, orphans = stream.load_problems(beats)
    output = []
    for config, records, errors in problems:
        header, entries = run_problem(config, records, errors, LANES)
        output += stream.result_beats(header, entries)
        report.append(summarize(config, records, header))
    if orphans:
        report.append(f"  {orphans} error event(s) with no problem")
    return output


def summarize(config, records, header):
    summary = (header[3] >> 64) & 0xFFFFFFFF
    pose = [fp32_value((header[row] >> (32 * column)) & 0xFFFFFFFF) for row in range(3) for column in range(4)]
    line = (f"  n={summary & 0x7FF} attempts={(summary >> 16) & 0xFF} converged={(summary >> 24) & 1} "
            f"errors=0x{(summary >> 25) & 0x7F:02x} cost={fp32_value(header[3] & 0xFFFFFFFF):.6g}")
    if records and not ((summary >> 25) & 1):
        reference = lm_reference.refine(reference_problem(config, records))
        rotation = np.array([pose[0:3], pose[4:7], pose[8:11]])
        translation = np.array([pose[3], pose[7], pose[11]])
        rotation_gap = np.linalg.norm(rotation - reference["rotation"])
        translation_gap = np.linalg.norm(translation - reference["translation"])
        line += f" | reference attempts={reference['attempts']} rotation gap={rotation_gap:.2e} translation gap={translation_gap:.2e} m"
    return line


def write_beats(path, beats):
    lines = ["// Generated by model/make_cases.py from the bit-accurate model; regenerate with make model.",
             f"{len(beats):033x}"]
    for tuser, tlast, tdata in beats:
        lines.append(f"{(tuser << 129) | (tlast << 128) | tdata:033x}")
    path.write_text("\n".join(lines) + "\n")


# CASES

def cases():
    rng = np.random.default_rng(20261222)
    yield "huber_small", problem_packets(rng, 64, 12)
    yield "cauchy_small", problem_packets(rng, 64, 12, cauchy=True)
    yield "outliers_r1", problem_packets(rng, 1024, 14, k=1.0, noise=0.1, outliers=124, rotation_error=0.01, translation_error=0.03)
    # seed found by search: an accepted step, then four rejected candidates whose costs fall but stay above it
    yield "reject_r3", problem_packets(np.random.default_rng(304), 16, 20, config_options={"lambda0": 1e-9},
                                       rotation_error=0.6, translation_error=0.5, depth=(0.5, 1.5), cauchy=True)
    yield "priors_unequal", problem_packets(rng, 64, 12, priors=rng.uniform(0.05, 1.0, 64))
    yield "behind_camera", problem_packets(rng, 64, 12, behind=6)
    yield "zero_priors", problem_packets(rng, 16, 5, priors=np.zeros(16))
    yield "count_0", problem_packets(rng, 0, 4, sent=1)
    yield "count_1", problem_packets(rng, 1, 3)
    yield "count_1024", problem_packets(rng, 1024, 1)
    yield "count_over", problem_packets(rng, 1024, 0, sent=1030)
    yield "short_records", problem_packets(rng, 64, 4, sent=50)
    first = problem_packets(rng, 32, 4)
    second = problem_packets(rng, 32, 4)
    yield "repeated_config", first[:stream.CONFIG_BEATS] + second
    short = problem_packets(rng, 32, 4)
    yield "short_config", [(1, int(index == 4), beat) for index, (_, _, beat) in enumerate(short[:5])]
    scene = make_scene(rng, 32)
    long_packet = config_packet(encode_config(scene, 32, 4), beats=9)
    yield "long_config", long_packet + record_packet(scene_records(scene))
    orphan = problem_packets(rng, 16, 4)
    yield "records_no_config", orphan[stream.CONFIG_BEATS:]
    yield "back_to_back", problem_packets(rng, 64, 12) + problem_packets(rng, 48, 12) + problem_packets(rng, 80, 12, cauchy=True)
    yield "workload", problem_packets(rng, 1024, 2, noise=1.0) + problem_packets(rng, 1024, 2, noise=1.0)
    yield "pass_n1024", problem_packets(rng, 1024, 0)
    yield "pass_n0", problem_packets(rng, 0, 0, sent=1)
    yield "pass_scene_zmin0", pass_scene_packets(0.0)
    yield "pass_scene_zmin0p1", pass_scene_packets(0.1)

    # Other cameras and depth ranges move the Jacobian exponents and the reciprocal's scale.
    # These cases take their own generator so that the cases above stay as they are.
    scales = np.random.default_rng(99)
    yield "camera_far", problem_packets(scales, 64, 12, config_options={"z_min": 8.0},
                                       intrinsics=(2400.0, 2150.0, 1900.0, 1050.0), depth=(12.0, 90.0),
                                       translation_error=1.0, behind=4, behind_depth=6.0)
    yield "camera_near", problem_packets(scales, 64, 12, config_options={"z_min": 0.0625},
                                         intrinsics=(160.0, 120.0, 160.0, 120.0), depth=(0.1, 0.6),
                                         translation_error=0.02, behind=4, behind_depth=0.05, cauchy=True)
    yield "zmin_64", problem_packets(scales, 48, 12, config_options={"z_min": 64.0},
                                     intrinsics=(6000.0, 6000.0, 2048.0, 1536.0), depth=(80.0, 400.0),
                                     translation_error=3.0, behind=3, behind_depth=40.0)
    # lambda meets its minimum at the second accepted step and its maximum after four rejections
    yield "damping_clamps", problem_packets(scales, 48, 24, config_options={"lambda_min": 1e-4, "lambda_max": 1e-1, "eps": 0.0})
    yield "zmin_small", zmin_small_packets()
    yield "depth_power_two", depth_power_two_packets()

    # Counts above 1,024 and record packets with no configuration, each from a generator of its own
    yield "count_1500", problem_packets(np.random.default_rng(1500), 1500, 0)
    yield "count_1500_short", problem_packets(np.random.default_rng(1100), 1500, 0, sent=1100)
    yield "records_dropped", records_dropped_packets()
    yield "zmin_zero", zmin_zero_packets()
    yield "residual_saturated", residual_saturated_packets()
    yield "zmin_zero_plane", zmin_zero_plane_packets()
    yield "zmin_crossing", zmin_crossing_packets()
    yield "depth_bound_zero", depth_bound_zero_packets()
    yield "step_below_scale", step_below_scale_packets()
    yield "depth_bound_edge", depth_bound_edge_packets()


# SMALL Z_MIN

def zmin_floor_packets(z_min):
    """A z_min that rounds below 2^-14 m acts as 2^-14 m. With an iteration limit of 0 both
    passes run at the identity pose, so points at Z = 0 and below lie behind z_min and
    points at Z = 2^-14 m and beyond do not."""
    lsb = 2.0 ** -14
    scene = {"rotation": np.eye(3), "translation": np.zeros(3), "k": 2.0, "cauchy": False,
             "intrinsics": (400.0, 400.0, 320.0, 240.0)}
    points = [(0.0, 0.0, 0.0), (lsb, -lsb, 0.0), (0.0, 0.0, -lsb), (0.0, 0.0, lsb),
              (lsb, lsb, lsb), (-lsb, 0.0, 2 * lsb), (0.0, lsb, 4 * lsb), (lsb, 0.0, 0.01)]
    observed = [(320.0, 240.0), (330.0, 230.0), (320.0, 240.0), (321.5, 239.0),
                (719.0, 640.0), (120.0, 240.0), (320.0, 340.0), (320.3, 240.0)]
    records = [encode_record(np.array(point), np.array(seen), 0.999, False) for point, seen in zip(points, observed)]
    config = encode_config(scene, len(records), 0, z_min=z_min)
    return config_packet(config) + record_packet(records)


def zmin_small_packets():
    """z_min of 2^-10 m with a camera 2 to 50 mm from its points and three points behind
    z_min, then z_min of 0, -0.5 m and 2^-16 m."""
    rng = np.random.default_rng(2010)
    near = problem_packets(rng, 48, 12, config_options={"z_min": 2.0 ** -10},
                           intrinsics=(400.0, 400.0, 320.0, 240.0), depth=(0.002, 0.05),
                           rotation_error=2e-4, translation_error=1e-4, behind=3, behind_depth=0.0006)
    return near + zmin_floor_packets(0.0) + zmin_floor_packets(-0.5) + zmin_floor_packets(2.0 ** -16)


# DEPTHS OF EXACTLY A POWER OF TWO

def depth_power_two_packets():
    """Points at depths of exactly 2^-1 to 2^6 m in front of a start pose that is exactly the identity,
    so that the starting pass divides by depths that normalize to exactly 2^23, and two points
    behind a z_min of 2^-3 m, which continue at z_min in every pass."""
    rng = np.random.default_rng(2023)
    fx, fy, cx, cy = INTRINSICS
    true_rotation = rotation_from_vector(rng.normal(0.0, 0.01, 3))
    true_translation = rng.normal(0.0, 0.05, 3)
    points = []
    observed = []
    for index in range(48):
        depth = 0.05 if index < 2 else 2.0 ** (index % 8 - 1)
        u = rng.uniform(40.0, 2.0 * cx - 40.0)
        v = rng.uniform(40.0, 2.0 * cy - 40.0)
        point = np.array([(u - cx) * depth / fx, (v - cy) * depth / fy, depth])
        seen = true_rotation @ point + true_translation
        if seen[2] > 0.125:
            u = fx * seen[0] / seen[2] + cx
            v = fy * seen[1] / seen[2] + cy
        points.append(point)
        observed.append(np.array([u, v]) + rng.normal(0.0, 0.3, 2))
    scene = {"points": points, "observed": observed, "priors": [0.999] * len(points),
             "excluded": [False] * len(points), "rotation": np.eye(3), "translation": np.zeros(3),
             "k": 2.0, "cauchy": False, "intrinsics": INTRINSICS}
    config = encode_config(scene, len(points), 12, z_min=0.125)
    return config_packet(config) + record_packet(scene_records(scene))


# PASS LENGTH ON A DISTANT SCENE

PASS_SCENE_DEPTH = (8.0, 40.0)


def pass_scene():
    """1,024 points over a 1920 x 1080 image at 8 to 40 m in front of the start pose."""
    rng = np.random.default_rng(9400)
    scene = make_scene(rng, 1024, depth=(9.0, 38.0), intrinsics=(1200.0, 1130.0, 960.0, 540.0))

    # The scene is drawn around the true pose, so the depths are checked again at the start pose.
    depths = [(scene["rotation"] @ point + scene["translation"])[2] for point in scene["points"]]
    if min(depths) < PASS_SCENE_DEPTH[0] or max(depths) > PASS_SCENE_DEPTH[1]:
        raise SystemExit(f"pass scene: depths of {min(depths):.2f} to {max(depths):.2f} m at the start pose")
    return scene


def pass_scene_packets(z_min):
    """The scene with an iteration limit of 0, so exactly the starting and the final pass."""
    scene = pass_scene()
    config = encode_config(scene, 1024, 0, z_min=z_min)
    return config_packet(config) + record_packet(scene_records(scene))


# RECORD PACKETS WITH NO CONFIGURATION

def records_dropped_packets():
    """Record packets of 1, 2, 7 and 30 beats with no configuration packet before any of them."""
    rng = np.random.default_rng(1230)
    records = scene_records(make_scene(rng, 40))
    packets = []
    for length in (1, 2, 7, 30):
        packets += record_packet(records[:length])
        records = records[length:]
    return packets


# NO DEPTH GATE

ZMIN_ZERO_RECORDS = 200
ZMIN_ZERO_NOISE = 0.5


def zmin_zero_scene():
    """200 points at 8 to 40 m over a 1920 x 1080 image, 0.5 px noise, 5% outliers of 20 to 80 px,
    and a start 0.3 to 1 degree and up to 0.3 m from the true pose."""
    rng = np.random.default_rng(4000)
    fx, fy, cx, cy = 1000.0, 1040.0, 960.0, 540.0
    true_rotation = rotation_from_vector(rng.normal(0.0, 0.05, 3))
    true_translation = rng.normal(0.0, 0.5, 3)
    outliers = set(rng.choice(ZMIN_ZERO_RECORDS, ZMIN_ZERO_RECORDS // 20, replace=False).tolist())
    points = []
    observed = []
    for index in range(ZMIN_ZERO_RECORDS):
        z = rng.uniform(8.0, 40.0)
        u = rng.uniform(40.0, 2.0 * cx - 40.0)
        v = rng.uniform(40.0, 2.0 * cy - 40.0)
        camera = np.array([(u - cx) * z / fx, (v - cy) * z / fy, z])
        points.append(true_rotation.T @ (camera - true_translation))
        seen = np.array([u, v]) + rng.normal(0.0, ZMIN_ZERO_NOISE, 2)
        if index in outliers:
            angle = rng.uniform(0.0, 2.0 * np.pi)
            seen += rng.uniform(20.0, 80.0) * np.array([np.cos(angle), np.sin(angle)])
        observed.append(seen)
    axis = rng.normal(size=3)
    angle = np.radians(rng.uniform(0.3, 1.0))
    direction = rng.normal(size=3)
    start_rotation = rotation_from_vector(axis / np.linalg.norm(axis) * angle) @ true_rotation
    start_translation = true_translation + direction / np.linalg.norm(direction) * rng.uniform(0.0, 0.3)
    return {"points": points, "observed": observed, "priors": [0.999] * ZMIN_ZERO_RECORDS,
            "excluded": [False] * ZMIN_ZERO_RECORDS, "rotation": start_rotation,
            "translation": start_translation, "k": 3.0, "cauchy": False, "intrinsics": (fx, fy, cx, cy)}


def zmin_zero_packets():
    """The scene at z_min 0, where no point is gated, then at z_min 0.5 m."""
    scene = zmin_zero_scene()
    records = scene_records(scene)
    packets = []
    for z_min in (0.0, 0.5):
        config = encode_config(scene, len(records), 40, z_min=z_min, eps=1e-12)
        packets += config_packet(config) + record_packet(records)
    return packets


# A RECORD AT THE CAMERA PLANE, AND RECORDS ACROSS Z_MIN

ZMIN_PLANE_NOISE = 0.5
ZMIN_CROSSING_NOISE = 0.3


def zmin_zero_plane_packets():
    """100 points at 8 to 40 m and a start about 2 mm and 0.0005 rad from the true pose, with one
    more record 1 cm behind the starting camera (at (0.5, 0.2, -0.01) m in its frame), at a z_min of 0.
    The start lies close enough that the record stays behind the camera throughout."""
    scene = make_scene(np.random.default_rng(4100), 100, noise=ZMIN_PLANE_NOISE, rotation_error=0.0005,
                       translation_error=0.002, depth=(8.0, 40.0))
    camera = np.array([0.5, 0.2, -0.01])
    scene["points"].append(scene["rotation"].T @ (camera - scene["translation"]))
    scene["observed"].append(np.array([640.0, 360.0]))
    scene["priors"].append(0.999)
    scene["excluded"].append(False)
    config = encode_config(scene, len(scene["points"]), 40, z_min=0.0)
    return config_packet(config) + record_packet(scene_records(scene))


def zmin_crossing_packets():
    """Ten points 1.6 m in front of the true camera and 90 at 10 to 40 m, with a start 0.8 m forward
    and 6 cm to the side, so that the near ten lie behind a z_min of 1 m until the solve moves them across."""
    scene = make_scene(np.random.default_rng(4200), 100, noise=ZMIN_CROSSING_NOISE, rotation_error=0.0,
                       translation_error=0.0, behind=10, behind_depth=1.6, depth=(10.0, 40.0))
    scene["translation"] = scene["translation"] + np.array([0.05, -0.03, -0.8])
    config = encode_config(scene, len(scene["points"]), 40, z_min=1.0)
    return config_packet(config) + record_packet(scene_records(scene))


# A COLUMN SCALE THAT MISSES ITS RECORDS

# damping and stopping of both cases
SCALE_DAMPING = {"lambda0": 2.0 ** -10, "lambda_up": 4.0, "lambda_down": 0.25, "lambda_max": 65536.0, "eps": 1e-12}
SCALE_LIMIT = 40

DEPTH_BOUND_ZERO_INTRINSICS = (1096.72, 1117.62, 926.12, 501.44)
DEPTH_BOUND_ZERO_POINT = (172.066, 82.848, 92.414)        # m, the nearest record of the bench case
DEPTH_BOUND_ZERO_DEPTHS = (1.94, 1.98, 2.00)              # m ahead of the starting pose
DEPTH_BOUND_ZERO_FAR = 200
DEPTH_BOUND_ZERO_NOISE = 0.5
DEPTH_BOUND_ZERO_CONFIG = dict(SCALE_DAMPING, lambda_min=2.0 ** -16, z_min=0.0)

STEP_BELOW_SCALE_INTRINSICS = (1076.60, 1055.08, 930.34, 559.30)
STEP_BELOW_SCALE_RECORDS = 120
STEP_BELOW_SCALE_BACK = 32.85                             # m along the optical axis
STEP_BELOW_SCALE_CONFIG = dict(SCALE_DAMPING, lambda_min=1e-7, z_min=0.0)

# The observations are exact to their 2^-4 px field. The block truncates each record's cost to 2^-8 px^2, so it
# sees no residual below 2^-3.5 px and may stop wherever all 120 stay below that. The pose bounds therefore take
# the noise that spreads the pose as far, 2^-3.5 px times sqrt(120 / 6), 22 times the field's own 2^-4/sqrt(12) px.
STEP_BELOW_SCALE_NOISE = 2.0 ** -3.5 * np.sqrt(STEP_BELOW_SCALE_RECORDS / 6.0)


def grid_point(point):
    """A point rounded to the record's 2^-14 m."""
    return np.round(np.asarray(point, dtype=float) * 2 ** 14) / 2 ** 14


def random_rotation(rng):
    """A rotation drawn uniformly, from a unit quaternion."""
    quaternion = rng.normal(size=4)
    w, x, y, z = quaternion / np.linalg.norm(quaternion)
    return np.array([[1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
                     [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
                     [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)]])


def bound_zero_start(rng, nearest, distance, depth):
    """A starting pose whose camera lies distance from the origin and sees nearest depth ahead, within 250 px of
    the principal point, drawn until the loader bounds that record's depth by exactly 0. Returns the pose, the
    record's pixel and its coarse depth and error at 2^-8 m."""
    fx, fy, cx, cy = DEPTH_BOUND_ZERO_INTRINSICS
    for _ in range(200000):
        rotation = random_rotation(rng)
        ahead = rotation @ nearest
        u = rng.uniform(cx - 250.0, cx + 250.0)
        x = (u - cx) * depth / fx

        # The camera centre is nearest - R^T (x, y, depth), and its distance fixes y through a quadratic.
        rest = nearest @ nearest - 2.0 * (ahead[0] * x + ahead[2] * depth) + x * x + depth * depth - distance ** 2
        if ahead[1] ** 2 < rest:
            continue
        for y in (ahead[1] - np.sqrt(ahead[1] ** 2 - rest), ahead[1] + np.sqrt(ahead[1] ** 2 - rest)):
            v = y * fy / depth + cy
            if abs(v - cy) > 250.0:
                continue
            translation = np.array([x, y, depth]) - ahead
            scene = {"rotation": rotation, "translation": translation, "k": 3.0, "cauchy": False,
                     "intrinsics": DEPTH_BOUND_ZERO_INTRINSICS}
            bound = DepthBound(encode_config(scene, 1, SCALE_LIMIT, **DEPTH_BOUND_ZERO_CONFIG))
            coarse, error = bound.coarse(encode_record(nearest, (u, v), 1.0, False))
            if coarse == error:
                return rotation, translation, (u, v), coarse, error
    raise SystemExit(f"no starting pose bounds the record at {nearest} m by 0")


def depth_bound_zero_scene(seed, distance=211.6, nearest=None):
    """200 records over the image at 8 to 40 m and three 1.94, 1.98 and 2.00 m ahead of a starting camera
    distance from the origin, the nearest of which the loader bounds at a depth of 0. The observations come
    from a pose 0.5 to 1 degree and up to 0.2 m on each axis from the start, with 0.5 px of noise. Without
    nearest, that record lies about distance from the origin in a random direction near a diagonal."""
    rng = np.random.default_rng(seed)
    fx, fy, cx, cy = DEPTH_BOUND_ZERO_INTRINSICS

    # The bound's error grows with the sum of the coordinates, and only a large error leaves room for a bound of 0.
    if nearest is None:
        direction = rng.choice((-1.0, 1.0), 3) * rng.uniform(0.6, 1.0, 3)
        nearest = direction / np.linalg.norm(direction) * (distance + rng.uniform(-1.0, 1.0))
    nearest = grid_point(nearest)
    rotation, translation, pixel, coarse, error = bound_zero_start(rng, nearest, distance, DEPTH_BOUND_ZERO_DEPTHS[0])

    # records in the frame of the starting camera
    pixels = [pixel] + [(pixel[0] + rng.uniform(-150.0, 150.0), pixel[1] + rng.uniform(-150.0, 150.0))
                        for _ in DEPTH_BOUND_ZERO_DEPTHS[1:]]
    depths = list(DEPTH_BOUND_ZERO_DEPTHS)
    for _ in range(DEPTH_BOUND_ZERO_FAR):
        pixels.append((rng.uniform(40.0, 2.0 * cx - 40.0), rng.uniform(40.0, 2.0 * cy - 40.0)))
        depths.append(rng.uniform(8.0, 40.0))
    points = [nearest]
    for (u, v), depth in zip(pixels[1:], depths[1:]):
        camera = np.array([(u - cx) * depth / fx, (v - cy) * depth / fy, depth])
        points.append(grid_point(rotation.T @ (camera - translation)))

    # observations from the true pose
    axis = rng.normal(size=3)
    true_rotation = rotation_from_vector(axis / np.linalg.norm(axis) * np.radians(rng.uniform(0.5, 1.0))) @ rotation
    true_centre = -rotation.T @ translation + rng.uniform(-0.2, 0.2, 3)
    true_translation = -true_rotation @ true_centre
    observed = []
    for point in points:
        x, y, z = true_rotation @ point + true_translation
        observed.append(np.array([fx * x / z + cx, fy * y / z + cy]) + rng.normal(0.0, DEPTH_BOUND_ZERO_NOISE, 2))
    count = len(points)
    return {"points": points, "observed": observed, "priors": [1.0] * count, "excluded": [False] * count,
            "rotation": rotation, "translation": translation, "k": 3.0, "cauchy": False,
            "intrinsics": DEPTH_BOUND_ZERO_INTRINSICS, "nearest_bound": (coarse, error)}


def step_below_scale_scene(seed, back=STEP_BELOW_SCALE_BACK):
    """120 records 1.5 to 3 m in front of the true camera, observed from it without noise, and a start moved back
    along the optical axis, so that the records lie back + 1.5 to back + 3 m ahead of it."""
    rng = np.random.default_rng(seed)
    fx, fy, cx, cy = STEP_BELOW_SCALE_INTRINSICS
    rotation = rotation_from_vector(rng.normal(0.0, 0.05, 3))
    translation = rng.normal(0.0, 0.5, 3)
    points = []
    observed = []
    for _ in range(STEP_BELOW_SCALE_RECORDS):
        depth = rng.uniform(1.5, 3.0)
        u = rng.uniform(40.0, 2.0 * cx - 40.0)
        v = rng.uniform(40.0, 2.0 * cy - 40.0)
        camera = np.array([(u - cx) * depth / fx, (v - cy) * depth / fy, depth])
        point = grid_point(rotation.T @ (camera - translation))

        # Each observation is the projection of the point as the record holds it, so that only the 2^-4 px
        # field of the observation departs from the true pose.
        x, y, z = rotation @ point + translation
        points.append(point)
        observed.append(np.array([fx * x / z + cx, fy * y / z + cy]))
    count = len(points)
    return {"points": points, "observed": observed, "priors": [1.0] * count, "excluded": [False] * count,
            "rotation": rotation, "translation": translation + np.array([0.0, 0.0, back]), "k": 3.0,
            "cauchy": False, "intrinsics": STEP_BELOW_SCALE_INTRINSICS}


def start_depths(scene):
    return [(scene["rotation"] @ point + scene["translation"])[2] for point in scene["points"]]


def check_in_image(name, scene):
    fx, fy, cx, cy = scene["intrinsics"]
    seen = np.array(scene["observed"])
    if seen.min() < 0.0 or seen[:, 0].max() > 2.0 * cx or seen[:, 1].max() > 2.0 * cy:
        raise SystemExit(f"{name}: observations reach {seen.min(axis=0)} to {seen.max(axis=0)} px, outside the image")


def depth_bound_zero_packets():
    """The scene at z_min 0. A bound of 0 alone would give the starting pass the column scale of z_min, far below
    the records at 8 to 40 m."""
    scene = depth_bound_zero_scene(6100, nearest=DEPTH_BOUND_ZERO_POINT)
    records = scene_records(scene)
    config = encode_config(scene, len(records), SCALE_LIMIT, **DEPTH_BOUND_ZERO_CONFIG)
    check_in_image("depth_bound_zero", scene)

    # The draw stops only at a bound of 0, but the problem's bound is checked again over every record.
    depths = start_depths(scene)
    coarse, error = scene["nearest_bound"]
    centre = -scene["rotation"].T @ scene["translation"]
    bits = depth_bound_bits(config, records)
    print(f"depth_bound_zero: camera {np.linalg.norm(centre):.2f} m from the origin, record at "
          f"({', '.join(f'{value:.3f}' for value in scene['points'][0])}) m {depths[0]:.3f} m ahead, coarse depth "
          f"{coarse} and error {error} at 2^-8 m, so zc - E = {coarse - error}; problem bound bit length {bits}; "
          f"near depths {', '.join(f'{depth:.3f}' for depth in depths[:3])} m, far {min(depths[3:]):.2f} to "
          f"{max(depths[3:]):.2f} m")
    if coarse != error or bits != 1:
        raise SystemExit("depth_bound_zero: the loader does not bound the nearest record at 0")
    if min(depths[3:]) < 8.0 or max(depths[3:]) > 40.0:
        raise SystemExit("depth_bound_zero: far records outside 8 to 40 m at the start")
    return config_packet(config) + record_packet(records)


def step_below_scale_packets():
    """The scene at z_min 0. A step accepted from this start can bring every record below the column scale kept
    from the starting pass."""
    scene = step_below_scale_scene(6200)
    records = scene_records(scene)
    config = encode_config(scene, len(records), SCALE_LIMIT, **STEP_BELOW_SCALE_CONFIG)
    check_in_image("step_below_scale", scene)
    depths = start_depths(scene)
    print(f"step_below_scale: records {min(depths):.2f} to {max(depths):.2f} m ahead of the start")
    if min(depths) < 34.0 or max(depths) > 36.0:
        raise SystemExit("step_below_scale: records outside 34 to 36 m at the start")
    return config_packet(config) + record_packet(records)


# A DEPTH BOUND AT THE TOP OF ITS BIT LENGTH

DEPTH_BOUND_EDGE_INTRINSICS = (1210.0, 1190.0, 960.0, 540.0)
DEPTH_BOUND_EDGE_LOWER = (1 << 11) - 1                   # 2^-8 m, just under 8 m
DEPTH_BOUND_EDGE_FAR = 150
DEPTH_BOUND_EDGE_NOISE = 0.5
DEPTH_BOUND_EDGE_CONFIG = {"lambda0": 1e-3, "lambda_up": 10.0, "lambda_down": 0.1, "lambda_min": 1e-7,
                           "lambda_max": 1e7, "z_min": 0.1, "eps": 1e-12}


def depth_bound_edge_scene(seed):
    """150 records over the image at 9 to 40 m ahead of a starting camera near the origin, and one just beyond
    8 m whose lower end in the loader, zc - E, is exactly 2^11 - 1 units of 2^-8 m. The observations come from a
    pose 0.3 to 1 degree and up to 0.3 m from the start, with 0.5 px of noise."""
    rng = np.random.default_rng(seed)
    fx, fy, cx, cy = DEPTH_BOUND_EDGE_INTRINSICS
    rotation = rotation_from_vector(rng.normal(0.0, 0.05, 3))
    translation = rng.normal(0.0, 0.5, 3)
    start = {"rotation": rotation, "translation": translation, "k": 3.0, "cauchy": False,
             "intrinsics": DEPTH_BOUND_EDGE_INTRINSICS}
    bound = DepthBound(encode_config(start, 1, SCALE_LIMIT, **DEPTH_BOUND_EDGE_CONFIG))

    # nearest record, moved out along its ray in steps of 2^-14 m until its lower end is the target
    u, v = rng.uniform(cx - 300.0, cx + 300.0), rng.uniform(cy - 200.0, cy + 200.0)
    for step in range(1 << 12):
        depth = 8.0 + step * 2.0 ** -14
        camera = np.array([(u - cx) * depth / fx, (v - cy) * depth / fy, depth])
        nearest = grid_point(rotation.T @ (camera - translation))
        coarse, error = bound.coarse(encode_record(nearest, (u, v), 1.0, False))
        if coarse - error == DEPTH_BOUND_EDGE_LOWER:
            break
    else:
        raise SystemExit(f"depth_bound_edge: no depth from 8 to 8.25 m gives a lower end of {DEPTH_BOUND_EDGE_LOWER}")

    points = [nearest]
    for _ in range(DEPTH_BOUND_EDGE_FAR):
        u, v = rng.uniform(40.0, 2.0 * cx - 40.0), rng.uniform(40.0, 2.0 * cy - 40.0)
        depth = rng.uniform(9.0, 40.0)
        camera = np.array([(u - cx) * depth / fx, (v - cy) * depth / fy, depth])
        points.append(grid_point(rotation.T @ (camera - translation)))

    # observations from the true pose
    axis = rng.normal(size=3)
    true_rotation = rotation_from_vector(axis / np.linalg.norm(axis) * np.radians(rng.uniform(0.3, 1.0))) @ rotation
    direction = rng.normal(size=3)
    true_centre = -rotation.T @ translation + direction / np.linalg.norm(direction) * rng.uniform(0.0, 0.3)
    true_translation = -true_rotation @ true_centre
    observed = []
    for point in points:
        x, y, z = true_rotation @ point + true_translation
        observed.append(np.array([fx * x / z + cx, fy * y / z + cy]) + rng.normal(0.0, DEPTH_BOUND_EDGE_NOISE, 2))
    count = len(points)
    return dict(start, points=points, observed=observed, priors=[1.0] * count, excluded=[False] * count,
                nearest_bound=(coarse, error))


def depth_bound_edge_packets():
    """The scene at z_min 0.1 m. The loader bounds the nearest record at 2^11 - 1 units, the largest bound of bit
    length 17, while the record itself lies beyond 8 m at bit length 18, so the starting pass runs one bit below
    its nearest record's scale and does not miss. One unit more in the coarse depth would give it that scale."""
    scene = depth_bound_edge_scene(6300)
    records = scene_records(scene)
    config = encode_config(scene, len(records), SCALE_LIMIT, **DEPTH_BOUND_EDGE_CONFIG)
    check_in_image("depth_bound_edge", scene)

    depths = start_depths(scene)
    coarse, error = scene["nearest_bound"]
    bits = depth_bound_bits(config, records)
    own = Projection(solver_params(config)).project(records[0])["depth_bits"]
    print(f"depth_bound_edge: record at ({', '.join(f'{value:.4f}' for value in scene['points'][0])}) m "
          f"{depths[0]:.4f} m ahead, coarse depth {coarse} and error {error} at 2^-8 m, so zc - E = {coarse - error}; "
          f"problem bound bit length {bits}, the record's own {own}; far {min(depths[1:]):.2f} to "
          f"{max(depths[1:]):.2f} m")
    if bits != 17 or own != 18:
        raise SystemExit("depth_bound_edge: the starting scale is not one bit below the nearest record's")
    if min(depths[1:]) < 9.0 or max(depths[1:]) > 40.0:
        raise SystemExit("depth_bound_edge: far records outside 9 to 40 m at the start")
    return config_packet(config) + record_packet(records)


# DOUBLE-PRECISION REFERENCE

def front_cost(problem, rotation, translation, cost):
    """The cost less the fixed term of the records behind z_min."""
    z_min = max(problem["z_min"], lm_reference.Z_MIN_FLOOR)
    rho, _ = lm_reference.rho_and_weight(lm_reference.MAX_RESIDUAL, problem["k"], problem["cauchy"])
    for point, prior, excluded in zip(problem["points"], problem["priors"], problem["excluded"]):
        if not excluded and (rotation @ point + translation)[2] < z_min:
            cost -= prior * rho
    return cost


def reference_words(beats, noise):
    """Per problem: the double-precision reference's cost and pose in header order, the radius of
    one standard deviation of its rotation (as a Frobenius norm) and of its translation under the
    observation noise, from the noise variance times the inverse normal matrix, and the cost bound."""
    problems, _ = stream.load_problems(beats)
    words = [len(problems)]
    for config, records, _ in problems:
        problem = reference_problem(config, records)
        reference = lm_reference.refine(problem)
        _, normal, _ = lm_reference.evaluate(problem, reference["rotation"], reference["translation"])
        variance = np.diag(np.linalg.inv(normal)) * noise ** 2
        values = [reference["cost"]]
        for row in range(3):
            values += list(reference["rotation"][row]) + [reference["translation"][row]]
        values += [np.sqrt(2.0 * variance[3:].sum()), np.sqrt(variance[:3].sum())]

        # The share leaves out the fixed term of records behind z_min (8,182 px^2 each at k = 2 px), which
        # would swamp it. The block truncates every record's cost to 2^-8 px^2, so its cost can lie up to
        # one LSB a record below the reference's.
        front = front_cost(problem, reference["rotation"], reference["translation"], reference["cost"])
        counted = sum(not excluded for excluded in problem["excluded"])
        values.append(REFERENCE_COST_SHARE * front + counted * 2.0 ** -8)
        words += [struct.unpack("<Q", struct.pack("<d", float(value)))[0] for value in values]
    return words


def write_reference(path, words):
    lines = ["// Generated by model/make_cases.py from the double-precision reference; regenerate with make model."]
    lines += [f"{word:016x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


# cases whose bench run also holds the header to the double-precision reference, with their noise (px)
REFERENCE_CASES = {"zmin_zero": ZMIN_ZERO_NOISE, "zmin_zero_plane": ZMIN_PLANE_NOISE,
                   "zmin_crossing": ZMIN_CROSSING_NOISE, "depth_bound_zero": DEPTH_BOUND_ZERO_NOISE,
                   "step_below_scale": STEP_BELOW_SCALE_NOISE, "depth_bound_edge": DEPTH_BOUND_EDGE_NOISE}
REFERENCE_COST_SHARE = 0.005


# SATURATED RESIDUALS

def residual_saturated_packets():
    """A 40-point scene and six records at tangents of 12 to 16 off the axis, so that the camera
    predicts them 9,600 px or more from the principal point while their observations lie in the
    image. Four lie in front of z_min (far off in u, in v or in both), one is excluded and one
    lies behind z_min, so only the four carry the residual-saturated flag."""
    rng = np.random.default_rng(5050)
    scene = make_scene(rng, 40, rotation_error=0.005, translation_error=0.02)
    cx, cy = scene["intrinsics"][2:]
    rotation = scene["rotation"]
    translation = scene["translation"]
    far = [(1, 0, 4.0, False), (-1, 0, 9.0, False), (0, 1, 6.0, False), (-1, -1, 12.0, False),
           (1, 1, 5.0, True), (1, -1, 0.04, False)]

    # A prior of 0.01 keeps the pose near its start. A Huber term's gradient grows with fx (1 + x^2),
    # so at full prior the four far records pull the pose until they no longer saturate.
    for position, (x_sign, y_sign, depth, excluded) in zip((3, 12, 19, 26, 33, 41), far):
        tangent = rng.uniform(12.0, 16.0, 2) * (x_sign, y_sign)
        camera = np.array([tangent[0] * depth, tangent[1] * depth, depth])
        seen = np.array([rng.uniform(40.0, 2.0 * cx - 40.0), rng.uniform(40.0, 2.0 * cy - 40.0)])
        scene["points"].insert(position, rotation.T @ (camera - translation))
        scene["observed"].insert(position, seen)
        scene["priors"].insert(position, 0.01)
        scene["excluded"].insert(position, excluded)
    config = encode_config(scene, len(scene["points"]), 3)
    return config_packet(config) + record_packet(scene_records(scene))


# The far records must still saturate in the final pass after any change of the model.
SATURATED_ENTRIES = {"residual_saturated": 4}


def check_saturated(name, output, expected):
    flagged = sum((data >> (64 * half + 50)) & 1 for user, _, data in output if not user for half in (0, 1))
    if flagged != expected:
        raise SystemExit(f"{name}: {flagged} entries carry the residual-saturated flag, expected {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    report = ["Generated by model/make_cases.py: the bit-accurate model's summary of each case, against the double-precision reference."]
    for name, beats in cases():
        if arguments.only and name not in arguments.only:
            continue
        report.append(name)
        output = expected_output(beats, report)
        write_beats(folder / f"{name}.in.hex", beats)
        write_beats(folder / f"{name}.out.hex", output)
        if name in SATURATED_ENTRIES:
            check_saturated(name, output, SATURATED_ENTRIES[name])
        if name in REFERENCE_CASES:
            write_reference(folder / f"{name}.ref.hex", reference_words(beats, REFERENCE_CASES[name]))
        print(report[-1] if len(report) > 1 else name, flush=True)
    (folder / "summary.txt").write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
