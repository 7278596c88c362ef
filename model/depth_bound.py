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

    def record_bits(self, record):
        """Bound bit length of one record, or None when it does not count."""
        if (record >> 120) & 1 or (record >> 104) & 0xFFFF == 0:
            return None
        p_bits = 24 - POINT_SHIFT
        total = self.translation << FRACTION
        coordinate_sum = 0
        for k in range(3):
            point = _signed(record >> (24 * k + POINT_SHIFT), p_bits)
            total += self.rotation[k] * point
            coordinate_sum += ~point if point < 0 else point
        depth = total >> FRACTION
        error = (coordinate_sum >> FRACTION) + 7
        if depth + error < self.zmin:
            return None
        lower = depth - error
        b_bits = 25 - POINT_SHIFT
        if lower >= 1 << b_bits:
            bound = (1 << b_bits) - 1
        elif lower > self.zmin:
            bound = lower
        else:
            bound = self.zmin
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
