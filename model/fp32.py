import struct

CANONICAL_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
INFINITY = 0x7F800000

MANTISSA_BITS = 24
BIAS = 127


def to_bits(value: float) -> int:
    """IEEE binary32 pattern of a float, rounded to nearest even."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return INFINITY | (SIGN_BIT if value < 0 else 0)


def to_float(bits: int) -> float:
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def _unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def _is_nan(exponent, fraction):
    return exponent == 0xFF and fraction != 0


def _is_inf(exponent, fraction):
    return exponent == 0xFF and fraction == 0


def _signed_zero(sign):
    return SIGN_BIT if sign else 0


def _signed_inf(sign):
    return INFINITY | _signed_zero(sign)


def fma(a: int, b: int, c: int, negate_product: bool = False,
        negate_addend: bool = False) -> int:
    """(+/-)(a * b) (+/-) c on FP32 bit patterns, rounded once to nearest even.

    Subnormal operands read as zero and a rounded result below 2^-126 flushes
    to zero with its sign. A NaN operand, inf * 0 and inf - inf give the
    canonical NaN, and overflow gives infinity.
    """
    sign_a, exp_a, frac_a = _unpack(a)
    sign_b, exp_b, frac_b = _unpack(b)
    sign_c, exp_c, frac_c = _unpack(c)

    sign_p = sign_a ^ sign_b ^ int(bool(negate_product))
    sign_c ^= int(bool(negate_addend))

    # special operands
    if _is_nan(exp_a, frac_a) or _is_nan(exp_b, frac_b) or _is_nan(exp_c, frac_c):
        return CANONICAL_NAN

    product_inf = _is_inf(exp_a, frac_a) or _is_inf(exp_b, frac_b)
    product_zero = exp_a == 0 or exp_b == 0
    addend_inf = _is_inf(exp_c, frac_c)
    addend_zero = exp_c == 0

    if product_inf and product_zero:
        return CANONICAL_NAN
    if product_inf:
        if addend_inf and sign_c != sign_p:
            return CANONICAL_NAN
        return _signed_inf(sign_p)
    if addend_inf:
        return _signed_inf(sign_c)
    if product_zero and addend_zero:
        return _signed_zero(sign_p & sign_c)

    # exact sum on a common scale
    mant_a = 0 if product_zero else (1 << 23) | frac_a
    mant_b = 0 if product_zero else (1 << 23) | frac_b
    mant_c = 0 if addend_zero else (1 << 23) | frac_c
    scale_p = exp_a + exp_b - 2 * BIAS - 46
    scale_c = exp_c - BIAS - 23
    scale = min(scale_p, scale_c)
    product = (mant_a * mant_b) << (scale_p - scale)
    addend = mant_c << (scale_c - scale)
    total = (-product if sign_p else product) + (-addend if sign_c else addend)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 bits with an unbounded exponent
    drop = magnitude.bit_length() - MANTISSA_BITS
    if drop > 0:
        mantissa = magnitude >> drop
        remainder = magnitude - (mantissa << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
        if mantissa >> MANTISSA_BITS:
            mantissa >>= 1
            drop += 1
    else:
        mantissa = magnitude << -drop
    exponent = scale + drop + 23 + BIAS

    # range of the rounded result
    if exponent >= 0xFF:
        return _signed_inf(sign)
    if exponent <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (exponent << 23) | (mantissa & 0x7FFFFF)


def _main():
    import random

    # a*b is exact in double, so only a double-rounding tie can differ
    generator = random.Random(1)
    mismatches = 0
    for _ in range(200000):
        operands = []
        for _ in range(3):
            exponent = generator.randint(100, 154)
            operands.append((generator.getrandbits(1) << 31) | (exponent << 23)
                            | generator.getrandbits(23))
        a, b, c = operands
        expected = to_bits(to_float(a) * to_float(b) + to_float(c))
        if fma(a, b, c) != expected:
            mismatches += 1
    print(f"double-precision cross-check: {mismatches} of 200000 differ")

    checks = [
        (0x3F800000, 0x3F800000, 0x3F800000, False, False, 0x40000000),
        (0x3F800000, 0x3F800000, 0x3F800000, True, False, 0x00000000),
        (0x00000000, 0x3F800000, 0x80000000, False, False, 0x00000000),
        (0x80000000, 0x3F800000, 0x80000000, False, False, 0x80000000),
        (0x7F800000, 0x00000000, 0x3F800000, False, False, CANONICAL_NAN),
        (0x7F800000, 0x3F800000, 0xFF800000, False, False, CANONICAL_NAN),
        (0x7F800000, 0x3F800000, 0xFF800000, True, False, 0xFF800000),
        (0x7F7FFFFF, 0x40000000, 0x00000000, False, False, 0x7F800000),
        (0x00800000, 0x3F000000, 0x00000000, False, False, 0x00000000),
        (0x80800000, 0x3F000000, 0x00000000, False, False, 0x80000000),
        (0x00400000, 0x3F800000, 0x3F800000, False, False, 0x3F800000),
        (0x7FA00000, 0x3F800000, 0x3F800000, False, False, CANONICAL_NAN),
    ]
    failures = 0
    for a, b, c, negate_product, negate_addend, expected in checks:
        result = fma(a, b, c, negate_product, negate_addend)
        if result != expected:
            failures += 1
            print(f"fma({a:08x}, {b:08x}, {c:08x}, {negate_product}, "
                  f"{negate_addend}) = {result:08x}, expected {expected:08x}")
    print("FP32 MODEL PASS" if failures == 0 else "FP32 MODEL FAIL")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    _main()
