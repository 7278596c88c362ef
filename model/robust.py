import math

from model.robust_table import TABLE

PARAM_K = 17
PARAM_ROBUST = 18

TERM_BITS = 18
K_BITS = 17
BEHIND_NORM_SQUARED = 1 << 32       # 4,096 px squared at LSB 2^-8 px^2
QUOTIENT_ONE = 1 << 24
LN2_Q24 = 11629080                  # ln 2 at 24 fraction bits
COST_MAX = (1 << 32) - 1
NORM_MAX = (1 << 24) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return value.bit_length()


def normalize24(value, length):
    """Shift value so that bit (length - 1) lands on bit 23, truncating."""
    if length > 24:
        return value >> (length - 24)
    return value << (24 - length)


def scale(s, term):
    """s (unsigned, 17 fraction bits) times a signed term, rounded half up."""
    return (s * term + (1 << 16)) >> 17


class RobustWeight:
    def __init__(self, params):
        self.k = params.get(PARAM_K, 0) & ((1 << K_BITS) - 1)
        if self.k == 0:
            self.k = 1
        self.cauchy = params.get(PARAM_ROBUST, 0) & 1
        self.k2 = self.k * self.k
        self.k2_length = bit_length(self.k2)
        self.k2_normal = normalize24(self.k2, self.k2_length)
        self.k_length = bit_length(self.k)
        self.k_normal = normalize24(self.k, self.k_length)

    # RESIDUAL NORM
    @staticmethod
    def norm_squared(pr, behind):
        if behind:
            return BEHIND_NORM_SQUARED
        res_u = pr["res_u"]
        res_v = pr["res_v"]
        return res_u * res_u + res_v * res_v

    # DIVIDER OPERANDS
    def divider_operands(self, radicand, root):
        """(numerator, denominator, shift) with numerator <= denominator < 2^24."""
        if not self.cauchy:
            inlier = radicand <= self.k2
            denominator = (self.k << 2) if inlier else root
            return self.k << 2, denominator, 0
        total = self.k2 + radicand
        length = bit_length(total)
        denominator = normalize24(total, length)
        numerator = self.k2_normal
        shift = length - self.k2_length
        if numerator > denominator:
            numerator >>= 1
            shift -= 1
        return numerator, denominator, shift

    # LN(1 + X) FROM THE CAUCHY QUOTIENT
    @staticmethod
    def log_term(quotient, shift):
        distance = QUOTIENT_ONE - quotient
        index = distance >> 17
        fraction = distance & ((1 << 17) - 1)
        base = TABLE[index]
        slope = TABLE[index + 1] - base
        psi = base + ((slope * fraction) >> 17)
        return shift * LN2_Q24 + ((distance * psi) >> 20)

    def cost(self, prior, n2, radicand, root, quotient, shift):
        """prior x rho. The prior first scales the normalized k or k^2, whose
        product keeps 24 bits, so that one multiplier serves both steps."""
        if not self.cauchy and radicand <= self.k2:
            value = (prior * n2) >> 17
        elif self.cauchy:
            scaled = (prior * self.k2_normal) >> 16
            value = (scaled * self.log_term(quotient, shift)) >> (57 - self.k2_length)
        else:
            scaled = (prior * self.k_normal) >> 16
            value = (scaled * (2 * root - 4 * self.k)) >> (35 - self.k_length)
        return min(value, COST_MAX)

    def weigh(self, pr):
        excluded = 1 if pr["excluded"] else 0
        behind = 1 if (pr["behind"] and not excluded) else 0
        res_sat = 1 if (pr["res_sat"] and not behind and not excluded) else 0
        prior = pr["prior"] & 0xFFFF

        n2 = self.norm_squared(pr, behind)
        radicand = n2 << 8
        root = math.isqrt(n2 << 12)
        norm = root >> 2

        numerator, denominator, shift = self.divider_operands(radicand, root)
        quotient = (numerator << 24) // denominator

        # WEIGHT AND SQUARE ROOT
        weight_prior = 0 if (excluded or behind) else prior
        weight = min((weight_prior * quotient) >> (16 + shift), 0xFFFFFF)
        weight_root = math.isqrt(weight << 12)
        s = (weight_root + 1) >> 1

        # COST
        cost_prior = 0 if excluded else prior
        cost = self.cost(cost_prior, n2, radicand, root, quotient, shift)

        # SCALED TERMS
        sj_u = [scale(s, value) for value in pr["jac_u"]]
        sj_v = [scale(s, value) for value in pr["jac_v"]]
        sr_u = scale(s, pr["res_u"])
        sr_v = scale(s, pr["res_v"])

        # RESULT ENTRY
        entry_norm = 0 if excluded else min(norm, NORM_MAX)
        entry = (weight & 0xFFFFFF) | (entry_norm << 24)
        entry |= excluded << 48
        entry |= behind << 49
        entry |= res_sat << 50

        return {
            "sj_u": sj_u,
            "sj_v": sj_v,
            "sr_u": sr_u,
            "sr_v": sr_v,
            "cost": cost,
            "entry": entry,
            "weight": weight,
            "s": s,
        }
