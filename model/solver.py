"""Interpreter of the solver microcode, bit-exact to pru_solver."""

from model import fp32
from model import solver_program as program

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
RES_EXP = -4
COST_EXP = -8

# parameter LSB exponents by address
PARAM_EXPONENT = [-30] * 9 + [-14] * 3 + [-8] * 4 + [-14, -8]

# (row, column) of each H term
TERM_PAIRS = [(row, column) for row in range(6) for column in range(row, 6)]


def order_key(bits):
    """Integer key that orders FP32 patterns as their values (-0 below +0)."""
    return bits ^ MASK32 if bits >> 31 else bits | 0x80000000


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def integer_to_float(value, exponent):
    """value * 2^exponent as FP32, rounded to nearest even; below 2^-126 flushes
    to zero and overflow gives infinity."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude == 0:
        return 0
    top = magnitude.bit_length() - 1
    if top > 23:
        drop = top - 23
        mantissa = magnitude >> drop
        remainder = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
        if mantissa >> 24:
            mantissa >>= 1
            top += 1
    else:
        mantissa = magnitude << (23 - top)
    biased = top + exponent + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def float_to_fixed(bits, exponent):
    """FP32 to a signed 32-bit integer with LSB 2^exponent, rounded to nearest
    with ties away from zero, saturating. Zero and subnormal give 0; infinity
    and NaN saturate by their sign."""
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    if biased == 0:
        return 0
    mantissa = (1 << 23) | (bits & 0x7FFFFF)
    shift = biased - 150 - exponent
    if shift >= 8:
        return -(1 << 31) if sign else (1 << 31) - 1
    if shift >= 0:
        magnitude = mantissa << shift
    elif shift >= -25:
        magnitude = (mantissa + (1 << (-shift - 1))) >> -shift
    else:
        magnitude = 0
    return -magnitude if sign else magnitude


def param_value(address, bits):
    if address == program.PARAM_ROBUST:
        return (bits >> 24) & 1
    if address < len(PARAM_EXPONENT):
        return float_to_fixed(bits, PARAM_EXPONENT[address])
    return float_to_fixed(bits, -8)


def convert_term(term, sums, cost, jac_exp):
    if term < 21:
        row, column = TERM_PAIRS[term]
        return integer_to_float(sign_extend(sums[term], 48), jac_exp[row] + jac_exp[column])
    if term < 27:
        return integer_to_float(sign_extend(sums[term], 48), jac_exp[term - 21] + RES_EXP)
    return integer_to_float(cost & MASK48, COST_EXP)


class HazardError(Exception):
    pass


class Solver:
    """Runs the ROM words against a host that stands for the problem control,
    the loader and the front end."""

    def __init__(self, words=None):
        self.words = words if words is not None else program.words()
        self.registers = [0] * program.REGISTERS
        self.flag = False
        self.bad = False
        self.cycles = 0

    def read(self, index):
        if index >= program.CONSTANT_BASE:
            return program.CONSTANT_BITS.get(index, 0)
        if index < program.REGISTERS:
            return self.registers[index]
        return 0

    def run(self, host, start=0, stop=None):
        """Runs from address start until halt or until the address stop."""
        pc = start
        ready = {}
        issue = -1
        while pc != stop:
            fields = program.decode(self.words[pc])
            op = program.OPNAMES[fields["op"]]
            issue += 1 + fields["delay"]
            pc += 1
            a_index, b_index, c_index, dst = fields["a"], fields["b"], fields["c"], fields["dst"]
            for index in self._sources(op, fields):
                if index < program.REGISTERS and ready.get(index, 0) > issue:
                    raise HazardError(f"address {pc - 1}: {op} reads r{index} before it is written")
            a, b, c = self.read(a_index), self.read(b_index), self.read(c_index)
            result = None

            if op == "fma":
                result = fp32.fma(a, b, c, bool(fields["negate_product"]), bool(fields["negate_addend"]))
            elif op == "mov":
                result = a
            elif op == "min":
                result = a if order_key(a) <= order_key(b) else b
            elif op == "max":
                result = a if order_key(a) >= order_key(b) else b
            elif op == "clt":
                self.flag = order_key(a) < order_key(b)
            elif op == "cle":
                self.flag = order_key(a) <= order_key(b)
            elif op == "piv":
                biased = (a >> 23) & 0xFF
                self.bad = self.bad or bool(a >> 31) or biased == 0 or biased == 0xFF
            elif op == "pclr":
                self.bad = False
            elif op == "seed":
                result = (program.SEED_MAGIC - (a >> 1)) & MASK32
            elif op == "cva":
                sums, cost, _, jac_exp = host.accumulator()
                result = convert_term(fields["imm"], sums, cost, jac_exp)
            elif op == "ldc":
                result = host.config_word(fields["imm"]) & MASK32
            elif op == "par":
                host.param(fields["imm"], param_value(fields["imm"], a))
            elif op == "ctl":
                host.command(program.COMMANDNAMES[fields["imm"]], self)
            elif op == "br":
                if self._condition(host, fields):
                    pc = fields["imm"]
                    issue += 1
            elif op == "wait":
                while not self._condition(host, fields):
                    host.advance()
            elif op == "halt":
                break

            if result is not None:
                self.registers[dst] = result
                ready[dst] = issue + program.RESULT_LATENCY
        self.cycles += issue + 1

    def _sources(self, op, fields):
        reads = {
            "fma": ("a", "b", "c"),
            "mov": ("a",),
            "min": ("a", "b"),
            "max": ("a", "b"),
            "clt": ("a", "b"),
            "cle": ("a", "b"),
            "piv": ("a",),
            "seed": ("a",),
            "par": ("a",),
        }.get(op, ())
        indices = [fields[name] for name in reads]
        if op == "ctl" and program.COMMANDNAMES[fields["imm"]] == "header":
            indices += program.POSE + [program.COST, program.LAMBDA]
        return indices

    def _condition(self, host, fields):
        name = program.CONDNAMES[fields["cond"]]
        if name == "always":
            value = True
        elif name == "flag":
            value = self.flag
        elif name == "bad":
            value = self.bad
        else:
            value = host.condition(name)
        return value != bool(fields["invert"])
