import argparse
import os
import random

from model.fp32 import fma, to_bits, to_float

SEED = 20261222


def pattern(generator, sign=None, exponent=None, fraction=None):
    if sign is None:
        sign = generator.getrandbits(1)
    if exponent is None:
        exponent = generator.randint(1, 254)
    if fraction is None:
        fraction = generator.getrandbits(23)
    return (sign << 31) | (exponent << 23) | fraction


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def clamp_exponent(value):
    return max(1, min(254, value))


def sparse_fraction(generator):
    fraction = 0
    for _ in range(generator.randint(0, 3)):
        fraction |= 1 << generator.randint(0, 22)
    return fraction


def special_operand(generator):
    kind = generator.randint(0, 7)
    sign = generator.getrandbits(1)
    if kind == 0:
        return sign << 31
    if kind == 1:
        return pattern(generator, sign, 0, generator.randint(1, 0x7FFFFF))
    if kind == 2:
        return pattern(generator, sign, 0xFF, 0)
    if kind == 3:
        return pattern(generator, sign, 0xFF, 0x400000 | generator.getrandbits(22))
    if kind == 4:
        return pattern(generator, sign, 0xFF, generator.randint(1, 0x3FFFFF))
    if kind == 5:
        return pattern(generator, sign, generator.choice([1, 254]))
    return pattern(generator, sign, generator.randint(100, 154))


# OPERAND GROUPS

def random_patterns(generator):
    return generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32)


def solver_range(generator):
    return tuple(pattern(generator, exponent=generator.randint(97, 157)) for _ in range(3))


def near_cancellation(generator):
    a = pattern(generator, exponent=generator.randint(90, 164))
    b = pattern(generator, exponent=generator.randint(90, 164))
    product = to_bits(to_float(a) * to_float(b))
    if exponent_of(product) in (0, 0xFF):
        product = pattern(generator, exponent=127)
    c = (product ^ 0x80000000) + generator.randint(-4, 4)
    if generator.getrandbits(1):
        c = pattern(generator, c >> 31, clamp_exponent(exponent_of(c) + generator.randint(-1, 1)), generator.getrandbits(23))
    return a, b, c & 0xFFFFFFFF


def alignment_sweep(generator):
    a = pattern(generator, exponent=generator.randint(100, 154))
    b = pattern(generator, exponent=generator.randint(100, 154))
    if generator.getrandbits(1):
        b = pattern(generator, b >> 31, exponent_of(b), sparse_fraction(generator))
    distance = generator.randint(-80, 80)
    exponent = clamp_exponent(exponent_of(a) + exponent_of(b) - 127 + distance)
    fraction = sparse_fraction(generator) if generator.getrandbits(1) else generator.getrandbits(23)
    return a, b, pattern(generator, exponent=exponent, fraction=fraction)


def sparse_ties(generator):
    operands = []
    for _ in range(2):
        operands.append(pattern(generator, exponent=generator.randint(110, 144), fraction=sparse_fraction(generator)))
    distance = generator.randint(-30, 30)
    exponent = clamp_exponent(exponent_of(operands[0]) + exponent_of(operands[1]) - 127 + distance)
    operands.append(pattern(generator, exponent=exponent, fraction=sparse_fraction(generator)))
    return tuple(operands)


def overflow(generator):
    a = pattern(generator, exponent=generator.randint(190, 254))
    b = pattern(generator, exponent=clamp_exponent(381 - exponent_of(a) + generator.randint(-3, 1)))
    if generator.getrandbits(1):
        c = pattern(generator, exponent=generator.randint(250, 254))
    else:
        c = pattern(generator, exponent=generator.randint(1, 254))
    if generator.randint(0, 3) == 0:
        a = pattern(generator, exponent=254, fraction=0x7FFFFF - generator.randint(0, 3))
        b = pattern(generator, 0, 127, generator.randint(0, 3))
    return a, b, c


def underflow(generator):
    a = pattern(generator, exponent=generator.randint(1, 64))
    b = pattern(generator, exponent=clamp_exponent(127 - exponent_of(a) + generator.randint(-3, 3)))
    kind = generator.randint(0, 3)
    if kind == 0:
        c = pattern(generator, exponent=generator.randint(0, 3), fraction=generator.getrandbits(23))
    elif kind == 1:
        c = pattern(generator, exponent=1, fraction=generator.randint(0, 7))
    elif kind == 2:
        c = generator.getrandbits(1) << 31
    else:
        c = pattern(generator, exponent=generator.randint(1, 40))
    if generator.randint(0, 3) == 0:
        a = pattern(generator, exponent=1, fraction=0x7FFFFF - generator.randint(0, 2))
        b = pattern(generator, 0, 126, 0x7FFFFF - generator.randint(0, 2))
        c = pattern(generator, exponent=1, fraction=generator.randint(0, 2))
    return a, b, c


def exact_cancellation(generator):
    a = pattern(generator, exponent=generator.randint(100, 154), fraction=generator.getrandbits(11) << 12)
    b = pattern(generator, exponent=generator.randint(100, 154), fraction=generator.getrandbits(11) << 12)
    product = to_bits(to_float(a) * to_float(b))
    c = (product ^ 0x80000000) + generator.choice([0, 0, 0, -1, 1, -2, 2])
    return a, b, c


def minimum_normal(generator):
    if generator.getrandbits(1):
        a = pattern(generator, exponent=generator.randint(2, 126))
        b = to_bits(2.0 ** -126 / to_float(a)) + generator.randint(-2, 2)
        c = generator.choice([0, pattern(generator, exponent=0), pattern(generator, exponent=1, fraction=generator.randint(0, 3))])
    else:
        a = pattern(generator, exponent=generator.randint(40, 63))
        b = pattern(generator, exponent=103 + generator.randint(-3, 2) - exponent_of(a))
        c = pattern(generator, exponent=1, fraction=generator.randint(0, 3))
    return a, b & 0xFFFFFFFF, c & 0xFFFFFFFF


def special_values(generator):
    operands = [pattern(generator, exponent=generator.randint(100, 154)) for _ in range(3)]
    for position in generator.sample(range(3), generator.randint(1, 3)):
        operands[position] = special_operand(generator)
    return tuple(operands)


GROUPS = [
    (random_patterns, 3000),
    (solver_range, 5000),
    (near_cancellation, 4000),
    (alignment_sweep, 4000),
    (sparse_ties, 2000),
    (overflow, 1500),
    (underflow, 2000),
    (exact_cancellation, 1000),
    (minimum_normal, 1500),
    (special_values, 2500),
]


def main():
    parser = argparse.ArgumentParser(description="FMA unit-test vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=SEED, help="random seed")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    lines = []
    for make, count in GROUPS:
        for _ in range(count):
            a, b, c = make(generator)
            negate_product = generator.getrandbits(1)
            negate_addend = generator.getrandbits(1)
            expected = fma(a, b, c, negate_product, negate_addend)
            flags = (negate_product << 1) | negate_addend
            lines.append(f"{flags:01x}{a:08x}{b:08x}{c:08x}{expected:08x}\n")

    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "vectors.hex")
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"{len(lines)} vectors in {path}")


if __name__ == "__main__":
    main()
