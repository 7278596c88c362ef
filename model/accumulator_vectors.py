import argparse
import os
import random

from model.accumulate import TERMS, accumulate

SEED = 20261224
NARROW_BITS = 40
LINE_BITS = 1360
TERM_LOW = -(1 << 17)
TERM_HIGH = (1 << 17) - 1


# A line is one hex word with its kind in bits 1:0: 0 starts a pass (count in
# bits 12:2), 1 is a record, 2 is the pass's result at 48 bits and 3 at the
# narrow width that the testbench also builds to reach saturation.
def pack(values, bits):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * position)
    return word


def record_line(record):
    terms = list(record["sj_u"]) + list(record["sj_v"]) + [record["sr_u"], record["sr_v"]]
    return 1 | (pack(terms, 18) << 2) | (record["cost"] << (2 + 14 * 18))


def result_line(kind, sums, cost, saturated):
    return kind | (pack(sums, 48) << 2) | (cost << (2 + 48 * TERMS)) | (
        int(saturated) << (2 + 48 * TERMS + 48))


def draw_record(generator, style):
    if style == "extreme":
        terms = [generator.choice([TERM_LOW, TERM_HIGH]) for _ in range(14)]
        cost = (1 << 32) - 1
    elif style == "negative":
        terms = [TERM_LOW] * 12 + [TERM_HIGH, TERM_HIGH]
        cost = generator.getrandbits(32)
    elif style == "small":
        terms = [generator.randint(-64, 64) for _ in range(14)]
        cost = generator.getrandbits(12)
    elif style == "zero":
        terms = [0] * 14
        cost = 0
    else:
        terms = [generator.randint(TERM_LOW, TERM_HIGH) for _ in range(14)]
        cost = generator.getrandbits(32)
    return {"sj_u": terms[0:6], "sj_v": terms[6:12], "sr_u": terms[12], "sr_v": terms[13],
            "cost": cost}


def passes(generator):
    plan = [(0, "random"), (1, "random"), (2, "extreme"), (5, "small"), (3, "zero")]
    for _ in range(12):
        plan.append((generator.randint(1, 40), generator.choice(["random", "small", "extreme"])))
    plan.append((1024, "random"))
    plan.append((1024, "extreme"))
    plan.append((300, "negative"))
    plan.append((2047, "extreme"))
    plan.append((7, "random"))
    return plan


def build(generator, lanes):
    lines = []
    for count, style in passes(generator):
        records = [draw_record(generator, style) for _ in range(count)]
        lines.append(0 | (count << 2))
        lines.extend(record_line(record) for record in records)
        sums, cost, saturated = accumulate(records, lanes)
        lines.append(result_line(2, sums, cost, saturated))
        sums, cost, saturated = accumulate(records, lanes, NARROW_BITS)
        lines.append(result_line(3, sums, cost, saturated))
    return lines


def main():
    parser = argparse.ArgumentParser(description="accumulator unit-test vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--lanes", type=int, required=True, help="ACC_LANES, 4 to 8")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    lines = build(generator, arguments.lanes)
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, f"accumulator_vectors_{arguments.lanes}.hex")
    with open(path, "w") as handle:
        for line in lines:
            handle.write(f"{line:0{LINE_BITS // 4}x}\n")
    print(f"{path}: {len(lines)} lines")


if __name__ == "__main__":
    main()
