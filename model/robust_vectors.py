import argparse
import math
import os
import random

from model.robust import PARAM_K, PARAM_ROBUST, RobustWeight

SEED = 20261223
TERM_LIMIT = (1 << 17) - 1

# A line of the vector file is one hex word: a parameter write (kind 0) or a
# record with its expected outputs (kind 1), fields from bit 0 upwards.
RECORD_FIELDS = [
    ("kind", 1), ("index", 10), ("res_u", 18), ("res_v", 18), ("res_sat", 1),
    ("jac_u", 6 * 18), ("jac_v", 6 * 18), ("prior", 16), ("excluded", 1), ("behind", 1),
]
EXPECTED_FIELDS = [("sj_u", 6 * 18), ("sj_v", 6 * 18), ("sr_u", 18), ("sr_v", 18),
                   ("cost", 32), ("entry", 64)]
PARAM_FIELDS = [("kind", 1), ("addr", 5), ("data", 32)]
LINE_BITS = 640


def pack_terms(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0x3FFFF) << (18 * position)
    return word


def pack(fields, values):
    word = 0
    offset = 0
    for name, bits in fields:
        word |= (values[name] & ((1 << bits) - 1)) << offset
        offset += bits
    return word, offset


def record_line(pr, index, result):
    values = dict(pr)
    values["kind"] = 1
    values["index"] = index
    values["jac_u"] = pack_terms(pr["jac_u"])
    values["jac_v"] = pack_terms(pr["jac_v"])
    inputs, width = pack(RECORD_FIELDS, values)
    expected = dict(result)
    expected["sj_u"] = pack_terms(result["sj_u"])
    expected["sj_v"] = pack_terms(result["sj_v"])
    outputs, _ = pack(EXPECTED_FIELDS, expected)
    return inputs | (outputs << width)


def param_line(addr, data):
    word, _ = pack(PARAM_FIELDS, {"kind": 0, "addr": addr, "data": data})
    return word


# RECORD DRAWS
def residual_component(generator, scale_px):
    value = int(round(generator.gauss(0.0, scale_px) * 16))
    return max(-TERM_LIMIT - 1, min(TERM_LIMIT, value))


def draw_record(generator, k_px, case):
    pr = {
        "res_sat": 0,
        "jac_u": [generator.randint(-TERM_LIMIT - 1, TERM_LIMIT) for _ in range(6)],
        "jac_v": [generator.randint(-TERM_LIMIT - 1, TERM_LIMIT) for _ in range(6)],
        "prior": generator.randint(0, 65535),
        "excluded": 0,
        "behind": 0,
    }
    if case == "inlier":
        pr["res_u"] = residual_component(generator, k_px / 3)
        pr["res_v"] = residual_component(generator, k_px / 3)
    elif case == "outlier":
        pr["res_u"] = residual_component(generator, k_px * 8)
        pr["res_v"] = residual_component(generator, k_px * 8)
    elif case == "wide":
        magnitude = 2.0 ** generator.uniform(-4, 17)
        angle = generator.uniform(0, 2 * math.pi)
        pr["res_u"] = max(-TERM_LIMIT - 1, min(TERM_LIMIT, int(magnitude * math.cos(angle))))
        pr["res_v"] = max(-TERM_LIMIT - 1, min(TERM_LIMIT, int(magnitude * math.sin(angle))))
    elif case == "saturated":
        pr["res_u"] = generator.choice([TERM_LIMIT, -TERM_LIMIT - 1])
        pr["res_v"] = generator.choice([TERM_LIMIT, -TERM_LIMIT - 1, 0])
        pr["res_sat"] = 1
    elif case == "zero":
        pr["res_u"] = 0
        pr["res_v"] = 0
    elif case == "edge":
        k_code = int(round(k_px * 256))
        pr["res_u"] = generator.choice([k_code >> 4, (k_code >> 4) + 1, -(k_code >> 4)])
        pr["res_v"] = generator.choice([0, 1, -1])
    if case in ("behind", "excluded", "both"):
        pr["res_u"] = generator.randint(-TERM_LIMIT - 1, TERM_LIMIT)
        pr["res_v"] = generator.randint(-TERM_LIMIT - 1, TERM_LIMIT)
        pr["behind"] = 1 if case in ("behind", "both") else 0
        pr["excluded"] = 1 if case in ("excluded", "both") else 0
        pr["res_sat"] = generator.getrandbits(1)
    choice = generator.random()
    if choice < 0.08:
        pr["prior"] = 0
    elif choice < 0.16:
        pr["prior"] = 65535
    return pr


CASES = ["inlier"] * 6 + ["outlier"] * 6 + ["wide"] * 6 + [
    "saturated", "zero", "edge", "edge", "behind", "excluded", "both"]


def parameter_sets(generator):
    sets = []
    for k_code in (64, 256, 300, 1024, 65536):
        for cauchy in (0, 1):
            sets.append((k_code, cauchy))
    for _ in range(6):
        sets.append((generator.randint(64, 65536), generator.getrandbits(1)))
    return sets


def build(generator, records_per_set):
    lines = []
    count = 0
    for k_code, cauchy in parameter_sets(generator):
        lines.append(param_line(PARAM_ROBUST, cauchy))
        lines.append(param_line(PARAM_K, k_code))
        unit = RobustWeight({PARAM_K: k_code, PARAM_ROBUST: cauchy})
        for _ in range(records_per_set):
            pr = draw_record(generator, k_code / 256.0, generator.choice(CASES))
            lines.append(record_line(pr, count & 0x3FF, unit.weigh(pr)))
            count += 1
    return lines, count


# DOUBLE-PRECISION CHECK
def reference(pr, k_code, cauchy):
    k = k_code / 256.0
    prior = pr["prior"] / 65536.0
    if pr["excluded"]:
        return 0.0, 0.0, 0.0
    if pr["behind"]:
        norm = 4096.0
    else:
        norm = math.hypot(pr["res_u"] / 16.0, pr["res_v"] / 16.0)
    if cauchy:
        ratio = (norm / k) ** 2
        robust = 1.0 / (1.0 + ratio)
        rho = k * k / 2.0 * math.log1p(ratio)
    elif norm <= k:
        robust = 1.0
        rho = norm * norm / 2.0
    else:
        robust = k / norm
        rho = k * (norm - k / 2.0)
    weight = 0.0 if pr["behind"] else prior * robust
    return weight, math.sqrt(weight), prior * rho


def accuracy(generator, draws):
    """Worst errors against double precision, per robust function."""
    worst = {}
    for _ in range(draws):
        k_code = generator.randint(64, 65536)
        cauchy = generator.getrandbits(1)
        unit = RobustWeight({PARAM_K: k_code, PARAM_ROBUST: cauchy})
        pr = draw_record(generator, k_code / 256.0, generator.choice(CASES[:-3]))
        result = unit.weigh(pr)
        weight, root, cost = reference(pr, k_code, cauchy)
        name = "Cauchy" if cauchy else "Huber"
        errors = worst.setdefault(name, {"weight": 0.0, "s": 0.0, "cost": 0.0, "cost_relative": 0.0})
        errors["weight"] = max(errors["weight"], abs(result["weight"] / 2.0 ** 24 - weight))
        errors["s"] = max(errors["s"], abs(result["s"] / 2.0 ** 17 - root))
        error = abs(result["cost"] / 256.0 - cost)
        errors["cost"] = max(errors["cost"], error)
        if cost >= 1.0:
            errors["cost_relative"] = max(errors["cost_relative"], error / cost)
    return worst


def main():
    parser = argparse.ArgumentParser(description="robust weight unit-test vectors")
    parser.add_argument("--out", help="output folder")
    parser.add_argument("--records", type=int, default=250, help="records per parameter set")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--accuracy", type=int, default=0,
                        help="random draws to check against double precision")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    if arguments.out:
        lines, count = build(generator, arguments.records)
        os.makedirs(arguments.out, exist_ok=True)
        path = os.path.join(arguments.out, "robust_vectors.hex")
        with open(path, "w") as handle:
            for line in lines:
                handle.write(f"{line:0{LINE_BITS // 4}x}\n")
        print(f"{path}: {len(lines)} lines, {count} records")
    if arguments.accuracy:
        worst = accuracy(generator, arguments.accuracy)
        for name, errors in sorted(worst.items()):
            print(f"{name}: weight {errors['weight']:.2e}, s {errors['s']:.2e}, "
                  f"cost {errors['cost']:.2e} px^2, cost relative {errors['cost_relative']:.2e} "
                  f"(costs of 1 px^2 and more)")


if __name__ == "__main__":
    main()
