"""The loader's depth bound, bit-exact to pru_depth_bound: the bit length of a lower bound on the
nearest weighted depth at the starting pose, which sets the starting pass's column scale."""

FRACTION = 8            # rotation row LSB 2^-8
POINT_SHIFT = 6         # U = 2^6 LSBs of 2^-14 m
BITS_EMPTY = 31
CONFIG_ROTATION_Z = (12, 13, 14)   # R20, R21, R22: beat 3, words 0 to 2
CONFIG_TRANSLATION_Z = 15          # t2: beat 3, word 3
CONFIG_ZMIN = 22                   # beat 5, word 2


def fp_magnitude(word, point, width):
    """FP32 magnitude at 2^-point, truncated toward zero and saturated at 2^width - 1."""
    biased = (word >> 23) & 0xFF
    if biased == 0:
        return 0
    right = 150 - biased - point
    if right < 24 - width:
        return (1 << width) - 1
    if right > 24:
        return 0
    return ((1 << 23) | (word & 0x7FFFFF)) >> right


def _signed_fixed(word, point, width):
    magnitude = fp_magnitude(word, point, width)
    return -magnitude if word >> 31 else magnitude


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class DepthBound:
    def __init__(self, config_words):
        r_bits = FRACTION + 2
        t_bits = 25 - POINT_SHIFT
        z_bits = 23 - POINT_SHIFT
        self.rotation = [_signed_fixed(config_words[index], FRACTION, r_bits - 1)
                         for index in CONFIG_ROTATION_Z]
        self.translation = _signed_fixed(config_words[CONFIG_TRANSLATION_Z], 14 - POINT_SHIFT, t_bits - 1)
        zmin_word = config_words[CONFIG_ZMIN]
        self.zmin = 0 if zmin_word >> 31 else fp_magnitude(zmin_word, 14 - POINT_SHIFT, z_bits)
        self.bits = BITS_EMPTY

    def coarse(self, record):
        """Coarse depth of a record and its error bound, both in U."""
        p_bits = 24 - POINT_SHIFT
        total = self.translation << FRACTION
        coordinate_sum = 0
        for k in range(3):
            point = _signed(record >> (24 * k + POINT_SHIFT), p_bits)
            total += self.rotation[k] * point
            coordinate_sum += ~point if point < 0 else point
        return total >> FRACTION, (coordinate_sum >> FRACTION) + 7

    def record_bits(self, record):
        """Bound bit length of one record, or None when it does not count: only a record whose lower
        end lies at or beyond z_min counts."""
        if (record >> 120) & 1 or (record >> 104) & 0xFFFF == 0:
            return None
        depth, error = self.coarse(record)
        lower = depth - error
        if lower < self.zmin:
            return None
        bound = min(lower, (1 << (25 - POINT_SHIFT)) - 1)
        return 1 if bound == 0 else bound.bit_length() + POINT_SHIFT

    def take(self, record):
        bits = self.record_bits(record)
        if bits is not None and bits < self.bits:
            self.bits = bits
        return self.bits


def depth_bound_bits(config_words, records):
    """The bound after the written records of a problem, BITS_EMPTY when none counts."""
    bound = DepthBound(config_words)
    for record in records:
        bound.take(record)
    return bound.bits


# SAFETY SWEEP
# The starting pass takes the bound as its column scale, and a tracked record below it adds no
# translation terms. No record that counts may lie below its own bound, and the sweep reports how
# many tracked records do not count and how far the bound lies below the nearest depth. Records are
# aimed at z_min, at powers of two and at tiny depths, with coordinates up to the +-512 m limit and
# cameras up to 256 m from the origin.

LSB = 2.0 ** -14                   # m
POINT_MAX = (1 << 23) - 1          # +-512 m at 2^-14 m
CONFIGURATIONS = 3000
RECORDS_PER_CONFIGURATION = 48


def _dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def _unit(vector):
    length = _dot(vector, vector) ** 0.5
    return [value / length for value in vector]


def _cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def _random_rotation(rng, spread=None):
    """Uniform, or within about spread radians of the identity."""
    if spread is None:
        quaternion = [rng.gauss(0.0, 1.0) for _ in range(4)]
    else:
        quaternion = [1.0] + [rng.gauss(0.0, spread / 2.0) for _ in range(3)]
    w, x, y, z = _unit(quaternion)
    return [[1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
            [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
            [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)]]


def _rotation_with_row(rng, row):
    """An orthonormal matrix whose third row is row, a unit vector."""
    while True:
        vector = [rng.gauss(0.0, 1.0) for _ in range(3)]
        along = _dot(vector, row)
        side = [vector[k] - along * row[k] for k in range(3)]
        if _dot(side, side) > 0.01:
            break
    side = _unit(side)
    return [side, _cross(row, side), row]


def _truncated_row(rng, sign=0):
    """A unit row whose entries each lose nearly 2^-8 to truncation, all of one sign if sign is not 0,
    else all negative or all positive half of the time."""
    best = None
    best_loss = -1.0
    for _ in range(300):
        row = _unit([rng.gauss(0.0, 1.0) for _ in range(3)])
        loss = sum((abs(value) * 256.0) % 1.0 for value in row)
        if loss > best_loss:
            best, best_loss = row, loss
    if sign == 0 and rng.random() < 0.5:
        sign = rng.choice((-1, 1))
    if sign != 0:
        best = [sign * abs(value) for value in best]
    return best


def _permutation(rng):
    order = [0, 1, 2]
    rng.shuffle(order)
    rows = [[0.0] * 3 for _ in range(3)]
    for row, column in enumerate(order):
        rows[row][column] = rng.choice((-1.0, 1.0))
    if _dot(_cross(rows[0], rows[1]), rows[2]) < 0:
        rows[2] = [-value for value in rows[2]]
    return rows


def _zmin(rng):
    pick = rng.random()
    if pick < 0.15:
        return 0.0
    if pick < 0.25:
        return 64.0
    if pick < 0.3:
        return rng.choice((LSB, 1.5 * LSB, 0.5 * LSB, 3.0 * LSB))
    if pick < 0.4:
        return rng.randrange(1, 1 << 14) / 256.0
    if pick < 0.6:
        return rng.uniform(0.0, 64.0)
    return 2.0 ** rng.uniform(-14.0, 6.0)


def config_words(rotation, translation, z_min, count):
    """The 28 words of a configuration packet as a host encodes them, an 800 px camera."""
    from model.fp32 import to_bits

    values = [800.0, 800.0, 640.0, 360.0]
    for row in range(3):
        values += list(rotation[row]) + [translation[row]]
    values += [2.0, 1e-3, 10.0, 0.1, 1e-7, 1e7, z_min, 1e-10]
    words = [to_bits(value) for value in values]
    return words + [(count & 0x7FF) | (20 << 16), 0, 0, 0]


def _perturbed(rng, rotation):
    """Still orthonormal within 1e-6 after the rounding to FP32, with the depth row up to 4e-7 long."""
    pick = rng.random()
    if pick < 0.4:
        rotation = [[value + rng.uniform(-1.2e-7, 1.2e-7) for value in row] for row in rotation]
    elif pick < 0.6:
        rotation[2] = [value * (1.0 + 4e-7) for value in rotation[2]]
    return rotation


def worst_config(rng, end, count=0):
    """A configuration where the coarse depth's error can reach either end of its bound for a tracked record.
    At the upper end the depth row is positive, t2 lies just below a multiple of U between 0 and 16 m, and
    z_min is a multiple of U above it. At the lower end the row is negative and t2 a multiple of U from 64 to
    255 m."""
    rotation = _perturbed(rng, _rotation_with_row(rng, _truncated_row(rng, 1 if end == "upper" else -1)))
    if end == "upper":
        steps = rng.randint(0, 16 * 256)
        translation = [0.0, 0.0, (steps + 0.995) / 256.0]
        z_min = rng.randint(steps + 1, 64 * 256) / 256.0
    else:
        translation = [0.0, 0.0, rng.randint(64 * 256, 255 * 256) / 256.0]
        z_min = _zmin(rng)
    if rng.random() < 0.5:
        translation[0] = rng.uniform(-16.0, 16.0)
        translation[1] = rng.uniform(-16.0, 16.0)
    centre = [-sum(rotation[row][k] * translation[row] for row in range(3)) for k in range(3)]
    return config_words(rotation, translation, z_min, count), centre


def legal_config(rng, count=0):
    """A random legal configuration: its words and its camera centre."""
    pick = rng.random()
    if pick < 0.1:
        rotation = _permutation(rng)
    elif pick < 0.4:
        rotation = _rotation_with_row(rng, _truncated_row(rng))
    elif pick < 0.5:
        rotation = _random_rotation(rng, spread=0.05)
    else:
        rotation = _random_rotation(rng)

    rotation = _perturbed(rng, rotation)

    # camera centre near the origin, or far from it so that the terms of the depth cancel
    if rng.random() < 0.4:
        centre = [rng.gauss(0.0, 2.0) for _ in range(3)]
    else:
        centre = [value * rng.uniform(32.0, 255.9) for value in _unit([rng.gauss(0.0, 1.0) for _ in range(3)])]
    translation = [-_dot(rotation[row], centre) for row in range(3)]

    # t2 just below a multiple of 2^-8 m in magnitude, so that its truncation loses nearly all of it
    if rng.random() < 0.3:
        magnitude = (int(abs(translation[2]) * 256.0) + 0.995) / 256.0
        translation[2] = magnitude if translation[2] >= 0 else -magnitude
    pick = rng.random()
    if pick < 0.05:
        translation = [0.0, 0.0, 0.0]
    elif pick < 0.1:
        translation = [0.0, 0.0, rng.choice((-256.0, 256.0))]
    length = _dot(translation, translation) ** 0.5
    if length > 256.0:
        translation = [value * 256.0 / length for value in translation]
    return config_words(rotation, translation, _zmin(rng), count), centre


def _depth(projection, point):
    """The projection's depth of a point before saturation, at 2^-44 m."""
    total = projection.translation[2] << 30
    for k in range(3):
        total += projection.rotation[6 + k] * point[k]
    return total


def _aim(projection, point, axis, target):
    """Moves one coordinate so that the depth comes within an LSB of target (at 2^-14 m)."""
    weight = projection.rotation[6 + axis]
    if weight == 0:
        return
    step = round(((target << 30) - _depth(projection, point)) / weight)
    point[axis] = max(-POINT_MAX - 1, min(POINT_MAX, point[axis] + step))


def _target(rng, projection):
    pick = rng.random()
    z_min = projection.z_min
    if pick < 0.2:
        return z_min + rng.randint(-3, 3)
    if pick < 0.35:
        return z_min + rng.randint(-150, 400)
    if pick < 0.6:
        return (1 << rng.randint(0, 24)) + rng.randint(-3, 3)
    if pick < 0.7:
        return rng.randint(1, 300)
    if pick < 0.85:
        return int(2.0 ** rng.uniform(0.0, 24.1))
    return z_min + int(rng.uniform(0.0, 60.0) / LSB)


def special_point(rng):
    values = (0, 0, 1, -1, 63, -63, 64, -64, 65, -65, POINT_MAX, -POINT_MAX - 1)
    return [rng.choice(values) if rng.random() < 0.8 else rng.randint(-POINT_MAX - 1, POINT_MAX) for _ in range(3)]


def _worst_point(rng, projection, bound, sign=0, aim=None):
    """Every coordinate loses 63/64 of U to its floor, the coarse sum ends just below a multiple of U, and the
    signs of the coordinates make the rotation's truncation add up. The steepest coordinate aims the depth at
    z_min or just below a power of two, in whole steps of U so that it keeps its low bits."""
    row = [projection.rotation[6 + k] for k in range(3)]
    sign = sign or rng.choice((-1, 1))
    axes = sorted(range(3), key=lambda k: -abs(row[k]))
    scale = rng.choice((16, 1 << 10, 1 << 16))
    steps = [rng.randint(0, scale) if sign * row[k] >= 0 else -rng.randint(1, scale) for k in range(3)]
    if aim is None:
        aim = rng.choice(("z_min", "z_min", "power", "power", "none"))
    if aim == "z_min":
        target = projection.z_min + rng.randint(0, 96)
    elif aim == "power":
        target = (1 << rng.randint(6, 24)) - rng.randint(1, 64)
    else:
        target = None

    best = None
    for _ in range(48):
        trial = list(steps)
        trial[axes[1]] += rng.randint(0, 255)
        point = [(step << 6) | 63 for step in trial]
        if target is not None and row[axes[0]] != 0:
            need = (target << 30) - _depth(projection, point)
            step = 64 * row[axes[0]]
            point[axes[0]] += 64 * (-(-need // step) if step > 0 else need // step)
        if not all(-POINT_MAX - 1 <= value <= POINT_MAX for value in point):
            continue
        total = bound.translation << FRACTION
        for k in range(3):
            total += bound.rotation[k] * (point[k] >> POINT_SHIFT)
        loss = total & ((1 << FRACTION) - 1)
        if best is None or loss > best[0]:
            best = (loss, point)
    return best[1] if best else [(step << 6) | 63 for step in steps]


def record_word(point, prior, excluded, rng):
    record = 0
    for k in range(3):
        record |= (point[k] & 0xFFFFFF) << (24 * k)
    record |= rng.getrandbits(32) << 72
    return record | (prior << 104) | (int(excluded) << 120)


def aimed_record(rng, projection, bound, centre, target=None, prior=None, excluded=False):
    """A record at a chosen depth, with coordinates near the camera, spread, or at the +-512 m limit."""
    row = [projection.rotation[6 + k] / (1 << 30) for k in range(3)]
    if target is None:
        target = _target(rng, projection)
    pick = rng.random()
    if pick < 0.1:
        point = special_point(rng)
    elif pick < 0.2:
        point = _worst_point(rng, projection, bound)
    else:
        if pick < 0.5:
            spread = rng.choice((0.05, 1.0, 10.0, 100.0))
            world = [centre[k] + row[k] * target * LSB + rng.gauss(0.0, spread) for k in range(3)]
        elif pick < 0.8:
            world = [rng.uniform(-512.0, 512.0) for _ in range(3)]
        else:
            world = [rng.choice((-512.0, 512.0)) for _ in range(3)]
        point = [max(-POINT_MAX - 1, min(POINT_MAX, round(value / LSB))) for value in world]

        # low bits that truncation loses, then the depth aimed through the steepest coordinate
        if rng.random() < 0.5:
            low = rng.choice((0, 63, 32))
            point = [(value & ~63) | low if -POINT_MAX <= (value & ~63) | low <= POINT_MAX else value
                     for value in point]
        axes = sorted(range(3), key=lambda k: -abs(row[k]))
        axis = axes[0] if rng.random() < 0.7 else rng.choice([k for k in axes if abs(row[k]) > 0.05] or axes[:1])
        _aim(projection, point, axis, target)
    if prior is None:
        pick = rng.random()
        prior = 0 if pick < 0.04 else rng.randint(1, 0xFFFF)
        excluded = excluded or 0.04 <= pick < 0.08
    return record_word(point, prior, excluded, rng)


def solver_params(words):
    """The parameters that the solver writes from a configuration's words."""
    from model import solver_program as program
    from model.solver import param_value

    params = {}
    for address, word in zip(program.PARAM_POSE, program.CONFIG_POSE):
        params[address] = param_value(address, words[word])
    for index in range(4):
        params[program.PARAM_FX + index] = param_value(program.PARAM_FX + index, words[program.CONFIG_FX + index])
    params[program.PARAM_ZMIN] = param_value(program.PARAM_ZMIN, words[program.CONFIG_ZMIN])
    return params


def scene_record(rng, projection, centre, rotation_rows):
    """A record in view (both tangents within 1) at 0.5 to 40 m beyond z_min."""
    depth = projection.z_min * LSB + rng.uniform(0.5, 40.0)
    camera = [rng.uniform(-1.0, 1.0) * depth, rng.uniform(-1.0, 1.0) * depth, depth]
    world = [centre[k] + sum(rotation_rows[row][k] * camera[row] for row in range(3)) for k in range(3)]
    point = [max(-POINT_MAX - 1, min(POINT_MAX, round(value / LSB))) for value in world]
    return record_word(point, rng.randint(1, 0xFFFF), False, rng)


def _histogram(title, counts):
    print(title)
    total = sum(counts.values())
    for bits in sorted(counts):
        print(f"  {bits:2d} bits  {counts[bits]:7d}  {100.0 * counts[bits] / total:6.2f}%")


def _check(configurations=CONFIGURATIONS, seed=1):
    import random

    from model.projection import Projection, tracked

    rng = random.Random(seed)
    records_seen = 0
    tracked_seen = 0
    outside = []                  # records outside the coarse depth's error bound
    below = []                    # counting records below their bound
    uncounted = 0                 # tracked records that do not count
    below_scale = 0               # tracked records below the starting scale
    worst_bits = None
    worst_lower = None
    worst_upper = None
    below_record = {}
    below_nearest = {"aimed": {}, "near": {}, "far": {}}
    for configuration in range(configurations):
        # in six configurations: two of aimed records, two at the ends of the error bound, two plain scenes
        kind = configuration % 6
        if kind == 1:
            words, centre = worst_config(rng, "upper")
        elif kind == 3:
            words, centre = worst_config(rng, "lower")
        else:
            words, centre = legal_config(rng)
        projection = Projection(solver_params(words))
        bound = DepthBound(words)
        family = "aimed"
        if kind in (2, 5):
            rows = [[projection.rotation[3 * row + k] / (1 << 30) for k in range(3)] for row in range(3)]
            records = [scene_record(rng, projection, centre, rows) for _ in range(RECORDS_PER_CONFIGURATION)]
            family = "near" if _dot(centre, centre) < 64.0 else "far"
        elif kind in (1, 3):
            sign, aim = (1, "z_min") if kind == 1 else (-1, "power")
            records = [record_word(_worst_point(rng, projection, bound, sign, aim), rng.randint(1, 0xFFFF), False, rng)
                       for _ in range(RECORDS_PER_CONFIGURATION)]
        else:
            records = [aimed_record(rng, projection, bound, centre) for _ in range(RECORDS_PER_CONFIGURATION)]

        nearest = BITS_EMPTY
        for record in records:
            records_seen += 1
            result = projection.project(record)

            # the coarse depth's error bound, at both ends
            depth, error = bound.coarse(record)
            exact = _depth(projection, [_signed(record >> (24 * k), 24) for k in range(3)]) / 2.0 ** 36
            lower = exact - (depth - error)
            upper = depth + error - exact
            worst_lower = lower if worst_lower is None else min(worst_lower, lower)
            worst_upper = upper if worst_upper is None else min(worst_upper, upper)
            if min(lower, upper) < 0:
                outside.append(f"configuration {configuration}: record {record:032x} lies outside the error "
                               f"bound of its coarse depth, {exact:.3f} U against {depth} +- {error} U")

            # a counting record's bound is no longer than its own depth's bit length
            bits = bound.record_bits(record)
            if bits is not None and result["depth_bits"] < bits and not result["behind"]:
                below.append(f"configuration {configuration}: record {record:032x} has depth bit length "
                             f"{result['depth_bits']} and bound {bits}")
            if not tracked(result):
                continue
            tracked_seen += 1
            nearest = min(nearest, result["depth_bits"])
            if bits is None:
                uncounted += 1
                continue
            margin = result["depth_bits"] - bits
            worst_bits = margin if worst_bits is None else min(worst_bits, margin)
            below_record[margin] = below_record.get(margin, 0) + 1

        if nearest != BITS_EMPTY:
            bits = depth_bound_bits(words, records)
            scale = max(projection.zmin_exp, bits) if bits != BITS_EMPTY else projection.zmin_exp
            below_scale += sum(1 for record in records
                               if tracked(result := projection.project(record)) and result["depth_bits"] < scale)
            if bits <= nearest:
                counts = below_nearest[family]
                counts[nearest - bits] = counts.get(nearest - bits, 0) + 1

    for message in below[:5] + outside[:5]:
        print("FAIL " + message)
    print(f"{configurations} configurations, {records_seen} records, {tracked_seen} tracked by the projection")
    print(f"worst margin: the bound's bit length lies {worst_bits} bits below a counting tracked record's")
    print(f"{uncounted} tracked records do not count (their lower end lies below z_min), and "
          f"{below_scale} tracked records lie below their starting scale")
    print(f"error bound: every projected depth lies at least {worst_lower:.3f} U above the coarse depth's lower end "
          f"and {worst_upper:.3f} U below its upper end (U = 2^-8 m)")
    _histogram("bits below the record's own depth bit length, per tracked record:", below_record)
    _histogram("bits below the nearest tracked depth bit length, per configuration of aimed records whose "
               "nearest record counts:",
               below_nearest["aimed"])
    _histogram("the same, scenes in view at 0.5 to 40 m beyond z_min, camera within 8 m of the origin:",
               below_nearest["near"])
    _histogram("the same, scenes in view, camera 32 to 256 m from the origin:", below_nearest["far"])
    if below or outside:
        print(f"FAIL: {len(below)} counting records below their bound, "
              f"{len(outside)} records outside the error bound")
        return False
    print("PASS: no counting record lies below the bound's bit length")
    return True


if __name__ == "__main__":
    import sys

    sys.exit(0 if _check() else 1)
