import argparse
import sys

import numpy as np

from model.projection import (PARAM_ZMIN, SCALE_HEADROOM, SCALE_SLACK, TRACKER_EMPTY, DepthScale, Projection,
                              TERM_MAX, tracked, signed, zmin_bits)

SETS = 12
RESET_SET = 3                       # the set that the testbench cuts with a reset part way
RECORDS_PER_SET = 300
SCENES = 40
POINTS_PER_SCENE = 400
ACCURACY_LIMIT = 1e-3
TANGENT_LIMIT = 2.0
CANDIDATE_STEP = 5                  # bits that the candidate pose brings the nearest record nearer
MISS_BELOW = 1                      # a tracked record lies below the scale
MISS_SLACK = 2                      # the scale lies more than SCALE_SLACK bits below its nearest record's


def to_fixed(value, fraction_bits, bits=32):
    scaled = int(np.floor(value * (1 << fraction_bits) + 0.5))
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, scaled))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def random_rotation(rng):
    quaternion = rng.normal(size=4)
    w, x, y, z = quaternion / np.linalg.norm(quaternion)
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ])


# CAMERA AND POSE
def random_camera(rng, style):
    if style == "narrow":
        fx = rng.uniform(2000.0, 8192.0)
    elif style == "wide":
        fx = rng.uniform(16.0, 300.0)
    else:
        fx = rng.uniform(300.0, 2500.0)
    fy = min(8192.0, max(16.0, fx * rng.uniform(0.9, 1.1)))
    cx = min(4096.0, fx * rng.uniform(0.3, 1.2))
    cy = min(4096.0, fy * rng.uniform(0.3, 1.0))
    z_min = float(2.0 ** rng.uniform(-4.0, 4.0))
    rotation = random_rotation(rng)
    translation = rng.uniform(-1.0, 1.0, size=3) * rng.uniform(0.0, 200.0)
    return fx, fy, cx, cy, z_min, rotation, translation


def parameter_map(camera):
    fx, fy, cx, cy, z_min, rotation, translation = camera
    params = {}
    for k in range(9):
        params[k] = to_unsigned(to_fixed(rotation.flat[k], 30), 32)
    for k in range(3):
        params[9 + k] = to_unsigned(to_fixed(translation[k], 14), 32)
    for address, value in zip((12, 13, 14, 15), (fx, fy, cx, cy)):
        params[address] = to_fixed(value, 8)
    params[16] = to_fixed(z_min, 14)
    params[17] = to_fixed(2.0, 8)
    params[18] = 0
    return params


def quantized_pose(params):
    def value(address, fraction_bits):
        raw = params[address]
        if raw >= 1 << 31:
            raw -= 1 << 32
        return raw / float(1 << fraction_bits)

    rotation = np.array([value(k, 30) for k in range(9)]).reshape(3, 3)
    translation = np.array([value(9 + k, 14) for k in range(3)])
    intrinsics = [value(12 + k, 8) for k in range(4)]
    return rotation, translation, intrinsics, value(16, 14)


# RECORDS
def make_record(point, u, v, prior, exclude):
    record = 0
    for k in range(3):
        record |= to_unsigned(to_fixed(point[k], 14, 24), 24) << (24 * k)
    record |= (to_fixed(u, 4, 17) & 0xFFFF) << 72
    record |= (to_fixed(v, 4, 17) & 0xFFFF) << 88
    record |= (prior & 0xFFFF) << 104
    record |= (exclude & 1) << 120
    return record


def camera_point(rng, camera, kind, base=None):
    fx, fy, cx, cy, z_min, _, _ = camera
    base = z_min if base is None else base
    half_width = min(cx / fx, TANGENT_LIMIT)
    half_height = min(cy / fy, TANGENT_LIMIT)
    if kind == "near":
        z = base * rng.uniform(0.999, 1.01)
    elif kind == "behind":
        z = z_min * rng.uniform(-4.0, 0.999)
    elif kind == "far":
        z = base * rng.uniform(8.0, 200.0)
    else:
        z = base * rng.uniform(1.0, 8.0)
    x_ratio = rng.uniform(-half_width, half_width)
    y_ratio = rng.uniform(-half_height, half_height)
    if kind == "edge":
        x_ratio = half_width * rng.choice([-1.0, 1.0]) * rng.uniform(0.98, 1.0)
        y_ratio = half_height * rng.choice([-1.0, 1.0]) * rng.uniform(0.98, 1.0)
    elif kind == "outside":
        x_ratio = rng.uniform(-1.0, 1.0) * rng.uniform(2.0, 50.0)
        y_ratio = rng.uniform(-1.0, 1.0) * rng.uniform(2.0, 50.0)
    depth = max(abs(z), z_min)
    return np.array([x_ratio * depth, y_ratio * depth, z])


def scene_records(rng, camera, params, count, kinds, weights, base=None):
    rotation, translation, _, _ = quantized_pose(params)
    fx, fy, cx, cy = camera[:4]
    records = []
    while len(records) < count:
        kind = rng.choice(kinds, p=weights)
        camera_frame = camera_point(rng, camera, kind, base)
        world = rotation.T @ (camera_frame - translation)
        if np.max(np.abs(world)) >= 511.0:
            continue
        depth = max(abs(camera_frame[2]), camera[4])
        u = fx * camera_frame[0] / depth + cx + rng.normal(0.0, 2.0)
        v = fy * camera_frame[1] / depth + cy + rng.normal(0.0, 2.0)
        if rng.uniform() < 0.1:
            u += rng.uniform(-300.0, 300.0)
            v += rng.uniform(-300.0, 300.0)
        if kind == "observation-edge":
            u = rng.choice([0.0, 4095.9375])
            v = rng.choice([0.0, 4095.9375])
        u = min(max(u, 0.0), 4095.9375)
        v = min(max(v, 0.0), 4095.9375)
        prior = int(rng.integers(0, 1 << 16))
        exclude = 1 if kind == "excluded" or rng.uniform() < 0.02 else 0
        records.append(make_record(world, u, v, prior, exclude))
    return records


# ANY BIT PATTERNS
def random_set(rng):
    params = {address: int(rng.integers(0, 1 << 32)) for address in range(19)}
    if rng.uniform() < 0.5:
        for address in range(9):
            params[address] = int(rng.integers(-(1 << 30), 1 << 30)) & 0xFFFFFFFF
        for address in range(12, 17):
            params[address] = int(rng.integers(-1000, 1 << 24)) & 0xFFFFFFFF
    records = []
    for _ in range(RECORDS_PER_SET):
        record = 0
        for word in range(4):
            record |= int(rng.integers(0, 1 << 32)) << (32 * word)
        if rng.uniform() < 0.5:
            for k in range(3):
                record &= ~(0xFFFFFF << (24 * k))
                record |= (int(rng.integers(-(1 << 12), 1 << 12)) & 0xFFFFFF) << (24 * k)
        records.append(record)
    return params, records


# DEPTHS OF EXACTLY A POWER OF TWO
# With the identity rotation z' is Z + t2 exactly, so these depths normalize to a divisor of exactly
# 2^23, where the reciprocal's first digit is 1. Neighbours one LSB away and points behind a z_min of
# 2^-2 m (which continue at z_min, also a power of two) are mixed in.
def power_of_two_set(rng):
    translation = np.array([0.5, -0.25, 1.0])
    camera = (1000.0, 1000.0, 640.0, 480.0, 0.25, np.eye(3), translation)
    fx, fy, cx, cy = camera[:4]
    params = parameter_map(camera)
    lsb = 2.0 ** -14
    records = []
    for exponent in range(-3, 9):
        for depth in (2.0 ** exponent, 2.0 ** exponent + lsb, 2.0 ** exponent - lsb):
            for _ in range(2):
                x_ratio = rng.uniform(-cx / fx, cx / fx)
                y_ratio = rng.uniform(-cy / fy, cy / fy)
                camera_frame = np.array([x_ratio * depth, y_ratio * depth, depth])
                u = min(max(fx * x_ratio + cx + rng.normal(0.0, 2.0), 0.0), 4095.9375)
                v = min(max(fy * y_ratio + cy + rng.normal(0.0, 2.0), 0.0), 4095.9375)
                prior = int(rng.integers(0, 1 << 16))
                records.append(make_record(camera_frame - translation, u, v, prior, 0))
    return params, records


def power_of_two_depths(params, records):
    z_min = params[16] << 12
    count = 0
    for record in records:
        depth = (signed(record >> 48, 24) << 12) + (params[11] << 12)
        depth = max(depth, z_min)
        count += 1 if depth & (depth - 1) == 0 else 0
    return count


# ONE CAMERA THROUGH SEVERAL SCALES
def depth_records(rng, camera, params, count, depths):
    """Points at the given depths in front of the camera, with every tenth behind it and every
    tenth excluded. The first record is excluded and the second has a prior weight of 0, both
    nearer than the rest, so that a tracker that counts either shows."""
    rotation, translation, _, _ = quantized_pose(params)
    fx, fy, cx, cy = camera[:4]
    records = []
    for index in range(count):
        z = rng.uniform(*depths)
        if index < 2:
            z = depths[0] * 0.6
        elif index % 10 == 3:
            z = -z
        x_ratio = rng.uniform(-cx / fx, cx / fx)
        y_ratio = rng.uniform(-cy / fy, cy / fy)
        camera_frame = np.array([x_ratio * abs(z), y_ratio * abs(z), z])
        u = min(max(fx * x_ratio + cx + rng.normal(0.0, 2.0), 0.0), 4095.9375)
        v = min(max(fy * y_ratio + cy + rng.normal(0.0, 2.0), 0.0), 4095.9375)
        prior = int(rng.integers(0, 1 << 16))
        if index == 1:
            prior = 0
        exclude = 1 if index == 0 or index % 10 == 7 else 0
        records.append(make_record(rotation.T @ (camera_frame - translation), u, v, prior, exclude))
    return records


def camera_depth(params, record):
    rotation, translation, _, _ = quantized_pose(params)
    point = np.array([signed(record >> (24 * k), 24) for k in range(3)], dtype=float) / (1 << 14)
    return float(rotation[2] @ point + translation[2])


def nearest_tracked(params, records):
    projection = Projection(params)
    depths = [(projection.project(record)["depth_bits"], camera_depth(params, record), record)
              for record in records if tracked(projection.project(record))]
    return min(depths)


def scale_segments(rng):
    """One camera with z_min at 2^-12 m and records at 2 to 12 m, the nearest tracked one of bit
    length n. The starting pass is kept. A candidate pose brings that record to 1.44 2^(n - 20) m,
    five bits nearer, so its nearest records and its records behind z_min lie below the kept scale.
    The candidate is not kept, runs again after a pass_start alone and is kept, and the next pass
    at that pose puts its nearest record one bit above the scale. The first pose then lies five
    bits above it. z_min writes follow with start_bits five bits below the records, at n and
    n + 1, equal to and below z_min's bit length, and over records that are all untracked, whose
    keep leaves the scale. Last, z_min just below the candidate's nearest record holds the kept
    scale at z_min's. The passes miss their scale by either reason, and meet it at a rise of
    exactly SCALE_SLACK bits."""
    camera = (1000.0, 980.0, 640.0, 360.0, 2.0 ** -12, random_rotation(rng), rng.uniform(-5.0, 5.0, 3))
    params = parameter_map(camera)
    records = depth_records(rng, camera, params, 80, (2.0, 12.0))
    nearest, depth, _ = nearest_tracked(params, records)
    near_bits = nearest - CANDIDATE_STEP
    step = depth - 1.44 * 2.0 ** (near_bits - 15)
    candidate = parameter_map(camera[:6] + (camera[6] - np.array([0.0, 0.0, step]),))
    candidate_writes = [(address, candidate[address]) for address in range(12)]
    start_writes = [(address, params[address]) for address in range(12)]
    untracked = [record for index, record in enumerate(records) if index < 2 or index % 10 in (3, 7)]
    zmin_exp = zmin_bits(params)
    zmin_near = 1 << (near_bits - 1)

    # pose writes carry a start_bits that would move the scale if it were taken without a z_min write
    return [
        ("P", sorted(params.items()), TRACKER_EMPTY, 1, True, records, {"below": 0, "moves": 1, "miss": MISS_SLACK}),
        ("P", candidate_writes, nearest + 4, 1, False, records,
         {"below": 1, "behind_below": 1, "tracker": near_bits, "miss": MISS_BELOW}),
        ("S", [], None, 1, True, records, {"below": 1, "moves": 1, "miss": MISS_BELOW}),
        ("S", [], None, 1, False, records, {"below": 0, "above": 1, "miss": 0}),
        ("P", start_writes, nearest + 9, 1, False, records, {"below": 0, "rise": CANDIDATE_STEP, "miss": MISS_SLACK}),
        ("P", [(PARAM_ZMIN, params[PARAM_ZMIN])], near_bits, 0, False, records,
         {"below": 0, "rise": CANDIDATE_STEP - 1, "miss": 0}),
        ("P", [(PARAM_ZMIN, params[PARAM_ZMIN])], nearest, 1, False, records, {"below": 0, "at": 1, "miss": 0}),
        ("P", [(PARAM_ZMIN, params[PARAM_ZMIN])], nearest + 1, 1, False, records,
         {"below": 1, "behind_below": 1, "miss": MISS_BELOW}),
        ("P", [(PARAM_ZMIN, params[PARAM_ZMIN])], zmin_exp, 1, False, records[:30],
         {"below": 0, "behind_below": 0, "miss": MISS_SLACK}),
        ("P", [(PARAM_ZMIN, params[PARAM_ZMIN])], zmin_exp - 1, 1, False, records[:30],
         {"below": 0, "behind_below": 0, "miss": MISS_SLACK}),
        ("P", [(PARAM_ZMIN, params[PARAM_ZMIN])], near_bits + 2, 1, True, untracked,
         {"below": 0, "behind_below": 1, "moves": 0, "miss": 0}),
        ("P", candidate_writes + [(PARAM_ZMIN, zmin_near)], near_bits + 2, 1, True, records,
         {"below": 1, "moves": 1, "clamped": 1, "miss": MISS_BELOW}),
    ]


def start_bits_of(rng, set_index, params, any_pattern):
    """Cycles through no bound, a bound equal to z_min's bit length, below it and above it. The set
    that the reset cuts takes one above, so that its writes after the reset must take it."""
    zmin_exp = zmin_bits(params)
    if any_pattern:
        return int(rng.integers(0, 32))
    return [TRACKER_EMPTY, zmin_exp, max(0, zmin_exp - 1 - int(rng.integers(0, 3))),
            min(30, zmin_exp + 1 + int(rng.integers(0, 4)))][set_index % 4]


def miss_reasons(number, scale, zmin_exp):
    """The model's miss with its reasons, for the testbench to count."""
    reasons = 0
    if scale.tracker != TRACKER_EMPTY:
        reasons |= MISS_BELOW if scale.tracker < scale.exponent else 0
        reasons |= MISS_SLACK if scale.tracker_scale(zmin_exp) > scale.exponent + SCALE_SLACK else 0
    if bool(reasons) != scale.missed(zmin_exp):
        sys.exit("segment %d: miss reasons %d, but the model's miss is %d" % (number, reasons,
                                                                              scale.missed(zmin_exp)))
    return reasons


def check_intent(number, intent, scale, zmin_exp, below, behind_below):
    """Stops the generator when a model change moves a scale segment off the case it was made for."""
    found = {
        "below": int(below > 0),
        "behind_below": int(behind_below > 0),
        "tracker": scale.tracker,
        "at": int(scale.tracker == scale.exponent),
        "above": int(scale.tracker == scale.exponent + 1),
        "rise": scale.tracker_scale(zmin_exp) - scale.exponent,
        "miss": miss_reasons(number, scale, zmin_exp),
    }
    for key, value in intent.items():
        if key in found and found[key] != value:
            sys.exit("segment %d: %s is %d, made for %d" % (number, key, found[key], value))
    moves = scale.tracker != TRACKER_EMPTY and scale.tracker_scale(zmin_exp) != scale.exponent
    if "moves" in intent and intent["moves"] != int(moves):
        sys.exit("segment %d: the keep %s the scale, made to do the opposite" % (number, "moves" if moves else "leaves"))
    if intent.get("clamped") and scale.tracker - SCALE_HEADROOM >= zmin_exp:
        sys.exit("segment %d: the kept scale is not held at z_min's" % number)


# TESTBENCH VECTORS
# A segment starts with "P exponents mode start_bits miss" and its lines "W address data", or with
# "S exponents" for a pass_start with no parameter write. The exponents are those after the writes
# or the pass_start (byte j is jac_exp[j]), and start_bits is driven with the writes and in the
# cycle after them. Mode 1 runs the segment's records as a pass through the pass control, mode 0
# drives them directly. Per record follows "R record terms prior flags": the terms are 14 fields
# of 18 bits from the low end (res_u, res_v, jac_u[0:5], jac_v[0:5]) and the flags are
# {above, at, near, res_sat, behind, excluded}. Bits at and above mark a depth bit length equal
# to the scale or one above it, under a focal length above 0. "Q exponents tracker below miss" ends
# the segment with the state after its records and the model's count of its tracked records below
# the scale, and "K exponents tracker miss" follows when a scale_keep pulse comes next, with the
# state after it. Each miss holds the model's reasons (MISS_BELOW, MISS_SLACK) for scale_miss after
# the writes, the records or the keep. "E" ends the file.
def write_vectors(path, seed, any_pattern):
    rng = np.random.default_rng(seed)
    kinds = ["inside", "near", "behind", "edge", "outside", "far", "excluded", "observation-edge"]
    weights = [0.45, 0.1, 0.1, 0.1, 0.08, 0.07, 0.05, 0.05]
    styles = ["normal", "narrow", "wide"]
    sets = []
    for set_index in range(SETS):
        if any_pattern:
            sets.append(random_set(rng))
        else:
            camera = random_camera(rng, styles[set_index % 3])
            params = parameter_map(camera)
            sets.append((params, scene_records(rng, camera, params, RECORDS_PER_SET, kinds, weights)))
    if not any_pattern:
        sets.append(power_of_two_set(rng))
        print("%d records at a depth of exactly a power of two" % power_of_two_depths(*sets[-1]))

    # The reset re-drives the set from the first record it flushed, so the nearest tracked record
    # goes last to keep the set's tracker.
    params, records = sets[RESET_SET]
    start = Projection(params)
    tracked_records = [(start.project(record)["depth_bits"], index) for index, record in enumerate(records)
                       if tracked(start.project(record))]
    if tracked_records:
        nearest = min(tracked_records)[1]
        records.append(records.pop(nearest))

    segments = []
    for set_index, (params, records) in enumerate(sets):
        writes = [(address, params.get(address, 0)) for address in range(19)]
        start_bits = start_bits_of(rng, set_index, params, any_pattern)
        segments.append(("P", writes, start_bits, 1 - set_index % 2, set_index % 3 == 1, records, {}))
    segments += scale_segments(rng)

    lines = []
    total = 0
    scale = DepthScale()
    params = {}
    counts = {"front": 0, "behind": 0, "at": 0, "above": 0}
    misses = {0: 0, MISS_BELOW: 0, MISS_SLACK: 0, MISS_BELOW | MISS_SLACK: 0}
    keeps = 0
    for number, (kind, writes, start_bits, mode, keep, records, intent) in enumerate(segments):
        for address, value in writes:
            params[address] = value
            if address == PARAM_ZMIN:
                scale.write_zmin(zmin_bits(params), start_bits)
        written_miss = miss_reasons(number, scale, zmin_bits(params))
        if mode:
            scale.start_pass()
        projection = Projection(params, scale.exponent)
        focused = max(projection.fx, projection.fy) > 0
        if kind == "P":
            lines.append("P %012x %d %02x %d" % (pack_exponents(projection.jac_exp), mode, start_bits, written_miss))
            lines += ["W %02x %08x" % (address, value & 0xFFFFFFFF) for address, value in writes]
        else:
            lines.append("S %012x" % pack_exponents(projection.jac_exp))

        # records and the scale cases that they meet
        below_before = scale.below
        behind_below = 0
        for record in records:
            result = projection.project(record)
            scale.track(result)
            terms = [result["res_u"], result["res_v"]] + result["jac_u"] + result["jac_v"]
            packed = 0
            for k, term in enumerate(terms):
                packed |= (term & 0x3FFFF) << (18 * k)
            at = int(focused and result["depth_bits"] == projection.scale_exp)
            above = int(focused and result["depth_bits"] == projection.scale_exp + 1)
            flags = ((above << 5) | (at << 4) | (result["near"] << 3) | (result["res_sat"] << 2)
                     | (result["behind"] << 1) | result["excluded"])
            lines.append("R %032x %063x %04x %02x" % (record, packed, result["prior"], flags))
            behind_below += result["near"] and result["behind"]
            counts["at"] += at
            counts["above"] += above
            total += 1
        below = scale.below - below_before
        counts["front"] += below
        counts["behind"] += behind_below

        zmin_exp = zmin_bits(params)
        miss = miss_reasons(number, scale, zmin_exp)
        lines.append("Q %012x %02x %d %d" % (pack_exponents(projection.jac_exp), scale.tracker, below, miss))
        check_intent(number, intent, scale, zmin_exp, below, behind_below)
        misses[miss] += 1
        if keep:
            scale.keep(zmin_exp)
            kept = Projection(params, scale.exponent)
            lines.append("K %012x %02x %d" % (pack_exponents(kept.jac_exp), scale.tracker,
                                              miss_reasons(number, scale, zmin_exp)))
            keeps += 1
    lines.append("E")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d records over %d segments written to %s, %d keeps" % (total, len(segments), path, keeps))
    print("below the scale: %d tracked records and %d behind z_min; %d records at the scale, %d one bit above"
          % (counts["front"], counts["behind"], counts["at"], counts["above"]))
    print("scale missed after %d segments by a record below it and after %d by the slack, met after %d"
          % (misses[MISS_BELOW], misses[MISS_SLACK], misses[0]))


def pack_exponents(exponents):
    return sum((value & 0xFF) << (8 * k) for k, value in enumerate(exponents))


# ACCURACY AGAINST DOUBLE PRECISION
def reference(params, record):
    rotation, translation, (fx, fy, cx, cy), _ = quantized_pose(params)
    point = np.array([((record >> (24 * k)) & 0xFFFFFF) for k in range(3)], dtype=float)
    point = np.where(point >= 1 << 23, point - (1 << 24), point) / (1 << 14)
    u = ((record >> 72) & 0xFFFF) / 16.0
    v = ((record >> 88) & 0xFFFF) / 16.0
    x_cam, y_cam, z_cam = rotation @ point + translation
    x = x_cam / z_cam
    y = y_cam / z_cam
    residual = np.array([u - (fx * x + cx), v - (fy * y + cy)])
    jac_u = [fx / z_cam, 0.0, -fx * x / z_cam, -fx * x * y, fx * (1 + x * x), -fx * y]
    jac_v = [0.0, fy / z_cam, -fy * y / z_cam, -fy * (1 + y * y), fy * x * y, fy * x]
    return residual, np.array([jac_u, jac_v]), max(abs(x), abs(y))


def followed_scale(params, records):
    """The scale of a pass that follows a kept pass over the same records."""
    scale = DepthScale()
    scale.write_zmin(zmin_bits(params))
    first = Projection(params, scale.exponent)
    for record in records:
        scale.track(first.project(record))
    scale.keep(zmin_bits(params))
    return scale.exponent


def check_accuracy(seed):
    """Scenes at depths of z_min to 8 z_min, then scenes at 0.1 to 64 m under a z_min of 2^-14 m."""
    failed = 0
    for family, far_below in (("z_min 1/16 to 16 m, depths z_min to 8 z_min", False),
                              ("z_min 2^-14 m, depths 0.1 to 64 m", True)):
        failed |= check_family(seed, family, far_below)
    print("ACCURACY FAIL" if failed else "ACCURACY PASS")
    return failed


def check_family(seed, family, far_below):
    rng = np.random.default_rng(seed + 1 + int(far_below))
    kinds = ["inside", "near", "edge"]
    weights = [0.8, 0.1, 0.1]
    worst_jacobian = 0.0
    worst_residual = 0.0
    worst_residual_px = 0.0
    styles = ["normal", "narrow", "wide"]
    for scene in range(SCENES):
        camera = random_camera(rng, styles[scene % 3])
        base = None
        if far_below:
            base = float(2.0 ** rng.uniform(np.log2(0.1), 3.0))
            camera = camera[:4] + (2.0 ** -14,) + camera[5:]
        params = parameter_map(camera)
        records = scene_records(rng, camera, params, POINTS_PER_SCENE, kinds, weights, base)
        projection = Projection(params, followed_scale(params, records))
        fixed_jacobian = []
        exact_jacobian = []
        fixed_residual = []
        exact_residual = []
        for record in records:
            result = projection.project(record)
            residual, jacobian, tangent = reference(params, record)
            if result["behind"] or result["res_sat"] or tangent > TANGENT_LIMIT:
                continue
            if result["near"]:
                print("%s: scene %d has a record nearer than its scale" % (family, scene))
                return 1
            scale = np.array([2.0 ** e for e in projection.jac_exp])
            fixed_jacobian.append(np.array([result["jac_u"], result["jac_v"]]) * scale)
            exact_jacobian.append(jacobian)
            fixed_residual.append(np.array([result["res_u"], result["res_v"]]) / 16.0)
            exact_residual.append(residual)
        fixed_jacobian = np.array(fixed_jacobian)
        exact_jacobian = np.array(exact_jacobian)
        column_largest = np.max(np.abs(exact_jacobian), axis=(0, 1))
        column_largest[column_largest == 0.0] = 1.0
        error = np.max(np.abs(fixed_jacobian - exact_jacobian), axis=(0, 1)) / column_largest
        worst_jacobian = max(worst_jacobian, float(np.max(error)))
        residual_error = np.max(np.abs(np.array(fixed_residual) - np.array(exact_residual)))
        residual_largest = np.max(np.abs(np.array(exact_residual)))
        worst_residual = max(worst_residual, residual_error / residual_largest)
        worst_residual_px = max(worst_residual_px, residual_error)
    print("%s, %d scenes:" % (family, SCENES))
    print("  Jacobian: worst error %.3g of the column's largest value" % worst_jacobian)
    print("  residual: worst error %.4f px, %.3g of the largest residual" % (worst_residual_px, worst_residual))
    return int(worst_jacobian > ACCURACY_LIMIT or worst_residual > ACCURACY_LIMIT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="vector file for the unit test")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--accuracy", action="store_true", help="compare the model with double precision")
    parser.add_argument("--any", action="store_true",
                        help="random parameter words and records, mostly outside the legal ranges")
    arguments = parser.parse_args()
    if arguments.accuracy:
        return check_accuracy(arguments.seed)
    if not arguments.out:
        parser.error("--out or --accuracy is needed")
    write_vectors(arguments.out, arguments.seed, arguments.any)
    return 0


if __name__ == "__main__":
    sys.exit(main())
