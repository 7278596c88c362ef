"""Solver microcode: instruction set, assembler, scheduler and the problem program.

Run as `python3 -m model.solver_program --rom rtl/pru_solver_rom.sv
--constants rtl/pru_solver_constants.sv` to write the ROM and the constant
table, with --check to compare them instead. The interpreter in
model/solver.py runs the same words.
"""

import argparse
from pathlib import Path

from model.fp32 import to_bits

# INSTRUCTION WORD
# Field positions, least significant first.
FIELDS = [
    ("op", 5),
    ("dst", 7),
    ("a", 7),
    ("b", 7),
    ("c", 7),
    ("negate_product", 1),
    ("negate_addend", 1),
    ("imm", 9),
    ("delay", 3),
    ("cond", 4),
    ("invert", 1),
]
WORD_BITS = sum(width for _, width in FIELDS)
ADDRESS_BITS = 9

OPCODES = {
    "nop": 0,
    "fma": 1,
    "mov": 2,
    "min": 3,
    "max": 4,
    "clt": 5,
    "cle": 6,
    "piv": 7,
    "pclr": 8,
    "seed": 9,
    "cva": 10,
    "ldc": 11,
    "par": 12,
    "ctl": 13,
    "br": 14,
    "wait": 15,
    "halt": 16,
}
OPNAMES = {code: name for name, code in OPCODES.items()}

CONDITIONS = {
    "always": 0,
    "flag": 1,
    "bad": 2,
    "saturated": 3,
    "limit": 4,
    "empty": 5,
    "pass_idle": 6,
    "results_free": 7,
    "missed": 8,
}
CONDNAMES = {code: name for name, code in CONDITIONS.items()}

COMMANDS = {
    "take": 0,
    "pass": 1,
    "final": 2,
    "attempt": 3,
    "bad_pivot": 4,
    "reject": 5,
    "accept": 6,
    "converged": 7,
    "saturated_start": 8,
    "header": 9,
    "release": 10,
    "done": 11,
    "keep": 12,
}
COMMANDNAMES = {code: name for name, code in COMMANDS.items()}

# TIMING
# An operation issued in cycle c reads its operands in c and its result is
# written at the end of c + 6, with a bypass into a read in c + 6.
RESULT_LATENCY = 6
# A branch, wait or halt issues at least five cycles after the instruction
# before it, when every earlier result, flag and command has taken effect.
DRAIN_LATENCY = 5
SEED_MAGIC = 0x5F3759DF
RSQRT_STEPS = 3

# REGISTER MAP
REGISTERS = 79
CONSTANT_BASE = 96


def triangle(row, column):
    """Index of (row, column) in an upper triangle stored row by row."""
    if row > column:
        row, column = column, row
    return row * 6 - row * (row - 1) // 2 + (column - row)


POSE = list(range(0, 12))              # R00 R01 R02 R10 R11 R12 R20 R21 R22 t0 t1 t2
ROTATION = POSE[0:9]
TRANSLATION = POSE[9:12]
H = list(range(12, 33))                # accepted normal matrix, upper triangle
G = list(range(33, 39))                # accepted gradient
COST = 39
LAMBDA = 40
LAMBDA_MIN = 41
LAMBDA_MAX = 42
LAMBDA_UP = 43
LAMBDA_DOWN = 44
EPS = 45
STEP_NORM = 46
CANDIDATE_COST = 47
WORK = list(range(48, 69))             # damped matrix, then its factor
Y = list(range(69, 75))                # forward result, then the step
TEMP = list(range(75, 79))

# The step's rotation and translation and the candidate pose reuse the work
# area once the factor is no longer needed.
STEP_ROTATION = WORK[0:9]
STEP_TRANSLATION = WORK[9:12]
CANDIDATE = WORK[12:21] + Y[0:3]

CONSTANTS = [
    ("zero", 0.0),
    ("one", 1.0),
    ("half", 0.5),
    ("three_halves", 1.5),
    ("sin_1", -1.0 / 6),
    ("sin_2", 1.0 / 120),
    ("sin_3", -1.0 / 5040),
    ("sin_4", 1.0 / 362880),
    ("cos_1", -1.0 / 24),
    ("cos_2", 1.0 / 720),
    ("cos_3", -1.0 / 40320),
    ("cos_4", 1.0 / 3628800),
    ("left_0", 1.0 / 6),
    ("left_1", -1.0 / 120),
    ("left_2", 1.0 / 5040),
    ("left_3", -1.0 / 362880),
    ("left_4", 1.0 / 39916800),
]
CONSTANT = {name: CONSTANT_BASE + index for index, (name, _) in enumerate(CONSTANTS)}
CONSTANT_BITS = {CONSTANT_BASE + index: to_bits(value) for index, (_, value) in enumerate(CONSTANTS)}

# configuration words (beat * 4 + word)
CONFIG_FX = 0
CONFIG_POSE = [4, 5, 6, 8, 9, 10, 12, 13, 14, 7, 11, 15]
CONFIG_K = 16
CONFIG_LAMBDA = 17
CONFIG_UP = 18
CONFIG_DOWN = 19
CONFIG_MIN = 20
CONFIG_MAX = 21
CONFIG_ZMIN = 22
CONFIG_EPS = 23
CONFIG_CONTROL = 24

# parameter map addresses
PARAM_POSE = list(range(0, 12))
PARAM_FX = 12
PARAM_ZMIN = 16
PARAM_K = 17
PARAM_ROBUST = 18

# accumulator terms: 0 to 20 H, 21 to 26 g, 27 the cost
TERM_COST = 27


def register_name(index):
    for name, base, group in (("pose", 0, POSE), ("h", 12, H), ("g", 33, G), ("work", 48, WORK),
                              ("y", 69, Y), ("temp", 75, TEMP)):
        if index in group:
            return f"{name}{index - base}"
    scalars = {COST: "cost", LAMBDA: "lambda", LAMBDA_MIN: "lambda_min", LAMBDA_MAX: "lambda_max",
               LAMBDA_UP: "lambda_up", LAMBDA_DOWN: "lambda_down", EPS: "eps",
               STEP_NORM: "step_norm", CANDIDATE_COST: "candidate_cost"}
    if index in scalars:
        return scalars[index]
    if index >= CONSTANT_BASE and index - CONSTANT_BASE < len(CONSTANTS):
        return "#" + CONSTANTS[index - CONSTANT_BASE][0]
    return f"r{index}"


# INSTRUCTIONS

class Instruction:
    def __init__(self, op, dst=0, a=0, b=0, c=0, negate_product=False, negate_addend=False,
                 imm=0, cond="always", invert=False, target=None, reads=(), comment=""):
        self.op = op
        self.dst = dst
        self.a = a
        self.b = b
        self.c = c
        self.negate_product = negate_product
        self.negate_addend = negate_addend
        self.imm = imm
        self.cond = cond
        self.invert = invert
        self.target = target
        self.extra_reads = tuple(reads)
        self.comment = comment
        self.delay = 0
        self.labels = []

    def reads(self):
        sources = {
            "fma": (self.a, self.b, self.c),
            "mov": (self.a,),
            "min": (self.a, self.b),
            "max": (self.a, self.b),
            "clt": (self.a, self.b),
            "cle": (self.a, self.b),
            "piv": (self.a,),
            "seed": (self.a,),
            "par": (self.a,),
        }.get(self.op, ())
        return [index for index in sources + self.extra_reads if index < CONSTANT_BASE]

    def writes(self):
        if self.op in ("fma", "mov", "min", "max", "seed", "cva", "ldc"):
            return [self.dst]
        return []

    def is_boundary(self):
        return self.op in ("br", "wait", "halt")

    def fields(self):
        return {
            "op": OPCODES[self.op],
            "dst": self.dst,
            "a": self.a,
            "b": self.b,
            "c": self.c,
            "negate_product": int(self.negate_product),
            "negate_addend": int(self.negate_addend),
            "imm": self.imm,
            "delay": self.delay,
            "cond": CONDITIONS[self.cond],
            "invert": int(self.invert),
        }

    def text(self):
        name = register_name
        if self.op == "fma":
            product = f"{'-' if self.negate_product else ''}{name(self.a)}*{name(self.b)}"
            return f"fma {name(self.dst)} = {product} {'-' if self.negate_addend else '+'} {name(self.c)}"
        if self.op in ("mov", "seed"):
            return f"{self.op} {name(self.dst)} = {name(self.a)}"
        if self.op in ("min", "max"):
            return f"{self.op} {name(self.dst)} = {name(self.a)}, {name(self.b)}"
        if self.op in ("clt", "cle"):
            return f"{self.op} {name(self.a)}, {name(self.b)}"
        if self.op == "piv":
            return f"piv {name(self.a)}"
        if self.op == "cva":
            return f"cva {name(self.dst)} = term {self.imm}"
        if self.op == "ldc":
            return f"ldc {name(self.dst)} = config {self.imm}"
        if self.op == "par":
            return f"par {self.imm} = {name(self.a)}"
        if self.op == "ctl":
            return f"ctl {COMMANDNAMES[self.imm]}"
        if self.op == "br":
            return f"br {'!' if self.invert else ''}{self.cond} {self.target}"
        if self.op == "wait":
            return f"wait {self.cond}"
        return self.op


def encode(fields):
    word = 0
    shift = 0
    for name, width in FIELDS:
        value = fields[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << shift
        shift += width
    return word


def decode(word):
    fields = {}
    shift = 0
    for name, width in FIELDS:
        fields[name] = (word >> shift) & ((1 << width) - 1)
        shift += width
    return fields


# ASSEMBLER

class Assembler:
    def __init__(self):
        self.code = []
        self.pending_labels = []

    def label(self, name):
        self.pending_labels.append(name)

    def emit(self, instruction):
        instruction.labels = self.pending_labels
        self.pending_labels = []
        self.code.append(instruction)

    # arithmetic
    def fma(self, dst, a, b, c, negate_product=False, negate_addend=False):
        self.emit(Instruction("fma", dst, a, b, c, negate_product, negate_addend))

    def mul(self, dst, a, b):
        self.fma(dst, a, b, CONSTANT["zero"])

    def mov(self, dst, a):
        self.emit(Instruction("mov", dst, a))

    def minimum(self, dst, a, b):
        self.emit(Instruction("min", dst, a, b))

    def maximum(self, dst, a, b):
        self.emit(Instruction("max", dst, a, b))

    def seed(self, dst, a):
        self.emit(Instruction("seed", dst, a))

    # flags
    def less(self, a, b):
        self.emit(Instruction("clt", a=a, b=b))

    def less_equal(self, a, b):
        self.emit(Instruction("cle", a=a, b=b))

    def pivot(self, a):
        self.emit(Instruction("piv", a=a))

    def pivot_clear(self):
        self.emit(Instruction("pclr"))

    # ports
    def convert(self, dst, term):
        self.emit(Instruction("cva", dst, imm=term))

    def load(self, dst, word):
        self.emit(Instruction("ldc", dst, imm=word))

    def param(self, address, a):
        self.emit(Instruction("par", a=a, imm=address))

    def command(self, name, reads=()):
        self.emit(Instruction("ctl", imm=COMMANDS[name], reads=reads))

    # flow
    def branch(self, target, cond="always", invert=False):
        self.emit(Instruction("br", cond=cond, invert=invert, target=target))

    def wait(self, cond):
        self.emit(Instruction("wait", cond=cond))

    def halt(self):
        self.emit(Instruction("halt"))

    def assemble(self):
        """Resolves labels and sets each instruction's issue delay."""
        addresses = {}
        for address, instruction in enumerate(self.code):
            for name in instruction.labels:
                addresses[name] = address
        targets = set()
        for instruction in self.code:
            if instruction.op == "br":
                instruction.imm = addresses[instruction.target]
                targets.add(instruction.target)
        schedule(self.code, targets)
        assert len(self.code) <= (1 << ADDRESS_BITS)
        return addresses


def falls_through(instruction):
    if instruction.op == "halt":
        return False
    return not (instruction.op == "br" and instruction.cond == "always" and not instruction.invert)


def schedule(code, targets):
    """In-order issue. Each instruction waits for its operands, and every
    branch, wait and halt waits until the results and effects of all earlier
    instructions are in place. A branch target that is also reached by falling
    through waits a whole result time after the instruction before it, so every
    block that is entered by a jump starts with nothing in flight. Labels that
    no branch names only mark an address."""
    ready = {}
    last_issue = -1
    for position, instruction in enumerate(code):
        earliest = last_issue + 1
        if any(name in targets for name in instruction.labels):
            if position > 0 and falls_through(code[position - 1]):
                earliest = max(earliest, last_issue + RESULT_LATENCY)
            ready = {}
        for register in instruction.reads():
            earliest = max(earliest, ready.get(register, -1))
        if instruction.is_boundary():
            earliest = max(earliest, last_issue + DRAIN_LATENCY)
        instruction.delay = earliest - (last_issue + 1)
        assert 0 <= instruction.delay < 8, (position, instruction.text(), instruction.delay)
        for register in instruction.writes():
            ready[register] = earliest + RESULT_LATENCY
        last_issue = earliest


# PROGRAM

def load_configuration(asm):
    for register, word in zip(POSE, CONFIG_POSE):
        asm.load(register, word)
    intrinsics = WORK[0:4]
    for index, register in enumerate(intrinsics):
        asm.load(register, CONFIG_FX + index)
    asm.load(WORK[4], CONFIG_ZMIN)
    asm.load(WORK[5], CONFIG_K)
    asm.load(WORK[6], CONFIG_CONTROL)
    asm.load(LAMBDA, CONFIG_LAMBDA)
    asm.load(LAMBDA_UP, CONFIG_UP)
    asm.load(LAMBDA_DOWN, CONFIG_DOWN)
    asm.load(LAMBDA_MIN, CONFIG_MIN)
    asm.load(LAMBDA_MAX, CONFIG_MAX)
    asm.load(EPS, CONFIG_EPS)
    write_pose(asm, POSE)
    for index, register in enumerate(intrinsics):
        asm.param(PARAM_FX + index, register)
    asm.param(PARAM_ZMIN, WORK[4])
    asm.param(PARAM_K, WORK[5])
    asm.param(PARAM_ROBUST, WORK[6])


def write_pose(asm, pose):
    for address, register in zip(PARAM_POSE, pose):
        asm.param(address, register)


def convert_equations(asm):
    for term in range(21):
        asm.convert(H[term], term)
    for term in range(6):
        asm.convert(G[term], 21 + term)


def reciprocal_root(asm, dst, value):
    """dst = 1 / sqrt(value) by Newton steps y = y (3/2 - (value/2) y^2) from the bit-trick seed."""
    half_value, square, factor = TEMP[0], TEMP[1], TEMP[2]
    asm.mul(half_value, value, CONSTANT["half"])
    asm.seed(dst, value)
    for _ in range(RSQRT_STEPS):
        asm.mul(square, dst, dst)
        asm.fma(factor, half_value, square, CONSTANT["three_halves"], negate_product=True)
        asm.mul(dst, dst, factor)


def factor(asm):
    """Damped copy of H into the work area, then a right-looking Cholesky
    factor in place. The diagonal holds 1 / L_jj."""
    current = {}
    for row in range(6):
        for column in range(row, 6):
            current[(row, column)] = H[triangle(row, column)]
    for j in range(6):
        diagonal = H[triangle(j, j)]
        asm.fma(WORK[triangle(j, j)], diagonal, LAMBDA, diagonal)
        current[(j, j)] = WORK[triangle(j, j)]

    for j in range(6):
        pivot = WORK[triangle(j, j)]
        asm.pivot(pivot)
        reciprocal_root(asm, pivot, pivot)
        for i in range(j + 1, 6):
            asm.mul(WORK[triangle(j, i)], current[(j, i)], pivot)
            current[(j, i)] = WORK[triangle(j, i)]

        # trailing update, next pivot and next column first
        updates = [(k, i) for k in range(j + 1, 6) for i in range(k, 6)]
        for k, i in updates:
            target = WORK[triangle(k, i)]
            asm.fma(target, WORK[triangle(j, i)], WORK[triangle(j, k)], current[(k, i)],
                    negate_product=True)
            current[(k, i)] = target


def substitute(asm):
    """Forward then back substitution with the factor. The step ends in Y."""
    inverse = [WORK[triangle(j, j)] for j in range(6)]
    asm.mul(Y[0], G[0], inverse[0])
    for i in range(1, 6):
        asm.fma(Y[i], WORK[triangle(0, i)], Y[0], G[i], negate_product=True)
    for k in range(1, 6):
        asm.mul(Y[k], Y[k], inverse[k])
        for i in range(k + 1, 6):
            asm.fma(Y[i], WORK[triangle(k, i)], Y[k], Y[i], negate_product=True)

    for k in range(5, -1, -1):
        asm.mul(Y[k], Y[k], inverse[k])
        for i in range(k - 1, -1, -1):
            asm.fma(Y[i], WORK[triangle(i, k)], Y[k], Y[i], negate_product=True)


def step_norm(asm):
    asm.mul(STEP_NORM, Y[0], Y[0])
    for i in range(1, 6):
        asm.fma(STEP_NORM, Y[i], Y[i], STEP_NORM)


def exponential_map(asm):
    """Series form of exp(delta) for delta = (v, omega):
    R = I + a W + b W^2 and t = v + b (omega x v) + c omega x (omega x v),
    with a, b, c as polynomials in theta^2 and W the cross-product matrix."""
    v = Y[0:3]
    omega = Y[3:6]
    theta2, sin_term, cos_term, left_term = TEMP[0], TEMP[1], TEMP[2], TEMP[3]

    # theta^2
    asm.mul(theta2, omega[0], omega[0])
    asm.fma(theta2, omega[1], omega[1], theta2)
    asm.fma(theta2, omega[2], omega[2], theta2)

    # series coefficients
    series = [(sin_term, "sin", "one"), (cos_term, "cos", "half"), (left_term, "left", "left_0")]
    for register, name, _ in series:
        asm.fma(register, theta2, CONSTANT[f"{name}_4"], CONSTANT[f"{name}_3"])
    for power in (2, 1):
        for register, name, _ in series:
            asm.fma(register, theta2, register, CONSTANT[f"{name}_{power}"])
    for register, _, lead in series:
        asm.fma(register, theta2, register, CONSTANT[lead])

    # cross products
    cross = WORK[12:15]
    double_cross = WORK[15:18]
    pairs = [(1, 2), (2, 0), (0, 1)]
    for i, (p, q) in enumerate(pairs):
        asm.mul(cross[i], omega[q], v[p])
        asm.fma(cross[i], omega[p], v[q], cross[i], negate_addend=True)
    for i, (p, q) in enumerate(pairs):
        asm.mul(double_cross[i], omega[q], cross[p])
        asm.fma(double_cross[i], omega[p], cross[q], double_cross[i], negate_addend=True)

    # step translation
    for i in range(3):
        asm.fma(STEP_TRANSLATION[i], cos_term, cross[i], v[i])
        asm.fma(STEP_TRANSLATION[i], left_term, double_cross[i], STEP_TRANSLATION[i])

    # step rotation
    scaled = WORK[12:15]
    cos_scaled = WORK[15:18]
    for i in range(3):
        asm.mul(scaled[i], sin_term, omega[i])
    for i in range(3):
        asm.mul(cos_scaled[i], cos_term, omega[i])
    rotation = STEP_ROTATION
    for i, (p, q) in enumerate(pairs):
        asm.fma(rotation[4 * i], cos_scaled[p], omega[p], CONSTANT["one"], negate_product=True)
    for i, (p, q) in enumerate(pairs):
        asm.fma(rotation[4 * i], cos_scaled[q], omega[q], rotation[4 * i], negate_product=True)
    # off-diagonal: R_pq = b w_p w_q - a w_r, R_qp = b w_p w_q + a w_r, (p, q, r) cyclic
    for p, q, r in ((0, 1, 2), (1, 2, 0), (2, 0, 1)):
        asm.fma(rotation[3 * p + q], cos_scaled[p], omega[q], scaled[r], negate_addend=True)
        asm.fma(rotation[3 * q + p], cos_scaled[p], omega[q], scaled[r])


def candidate_pose(asm):
    """Candidate = exp(delta) * accepted pose."""
    rotation = STEP_ROTATION
    for step in range(3):
        for i in range(3):
            for j in range(3):
                target = CANDIDATE[3 * i + j]
                if step == 0:
                    asm.mul(target, rotation[3 * i], POSE[j])
                else:
                    asm.fma(target, rotation[3 * i + step], POSE[3 * step + j], target)
    for step in range(3):
        for i in range(3):
            target = CANDIDATE[9 + i]
            addend = STEP_TRANSLATION[i] if step == 0 else target
            asm.fma(target, rotation[3 * i + step], TRANSLATION[step], addend)


def damping(asm, factor_register, bound, clamp):
    asm.mul(LAMBDA, LAMBDA, factor_register)
    clamp(LAMBDA, LAMBDA, bound)


def end_problem(asm):
    asm.command("header", reads=POSE + [COST, LAMBDA])
    asm.command("release")
    asm.command("done")
    asm.halt()


def problem_program():
    asm = Assembler()

    # START
    asm.label("start")
    load_configuration(asm)
    asm.command("take")
    asm.branch("empty", "empty")
    asm.command("pass")
    asm.wait("pass_idle")
    asm.convert(COST, TERM_COST)
    asm.branch("saturated_start", "saturated")
    convert_equations(asm)

    # KEEP THE STARTING PASS
    # Only a problem that attempts a solve keeps its starting pass. Where the pass's column scale
    # missed its records, the pass runs again at the starting pose before the first attempt.
    asm.branch("finish", "limit")
    asm.command("keep")
    asm.branch("repeat", "missed")

    # SOLVE ATTEMPT
    asm.label("attempt")
    asm.branch("finish", "limit")
    asm.command("attempt")
    asm.pivot_clear()
    factor(asm)
    asm.branch("bad_pivot", "bad")
    asm.label("solve")
    substitute(asm)
    step_norm(asm)
    asm.less_equal(STEP_NORM, EPS)
    asm.branch("converged", "flag")
    asm.label("exponential")
    exponential_map(asm)
    asm.label("candidate")
    candidate_pose(asm)
    asm.label("candidate_pass")
    write_pose(asm, CANDIDATE)
    asm.command("pass")
    asm.wait("pass_idle")
    asm.convert(CANDIDATE_COST, TERM_COST)
    asm.branch("reject", "saturated")
    asm.less(CANDIDATE_COST, COST)
    asm.branch("reject", "flag", invert=True)

    # ACCEPT
    asm.label("accept")
    for register, source in zip(POSE, CANDIDATE):
        asm.mov(register, source)
    asm.mov(COST, CANDIDATE_COST)
    convert_equations(asm)
    damping(asm, LAMBDA_DOWN, LAMBDA_MIN, asm.maximum)
    asm.command("accept")
    asm.branch("attempt", "missed", invert=True)

    # REPEAT
    # A kept pass that missed its column scale runs again at the same pose and the scale of its
    # nearest record, unless no attempt is left to solve it. Cost and saturation do not depend on the
    # scale, so only the equations are taken.
    asm.label("repeat")
    asm.branch("finish", "limit")
    asm.command("pass")
    asm.wait("pass_idle")
    convert_equations(asm)
    asm.branch("attempt")

    # CONVERGED
    # a step below the threshold is not taken: the problem ends at the accepted pose
    asm.label("converged")
    asm.command("converged")
    asm.branch("finish")

    # REJECT
    asm.label("bad_pivot")
    asm.command("bad_pivot")
    asm.branch("increase")
    asm.label("reject")
    asm.command("reject")
    asm.label("increase")
    damping(asm, LAMBDA_UP, LAMBDA_MAX, asm.minimum)
    asm.branch("attempt")

    # FINAL PASS AND HEADER
    asm.label("saturated_start")
    asm.command("saturated_start")
    asm.label("finish")
    write_pose(asm, POSE)
    asm.wait("results_free")
    asm.command("final")
    asm.wait("pass_idle")
    end_problem(asm)

    # NO RECORDS
    asm.label("empty")
    asm.mov(COST, CONSTANT["zero"])
    asm.wait("results_free")
    end_problem(asm)

    labels = asm.assemble()
    return asm.code, labels


def words():
    code, _ = problem_program()
    return [encode(instruction.fields()) for instruction in code]


# ROM FILE

def rom_text():
    code, _ = problem_program()
    digits = (WORD_BITS + 3) // 4
    lines = [
        "// Solver microcode ROM, generated by model/solver_program.py from the program in that file.",
        "module pru_solver_rom (",
        f"  input  logic [{ADDRESS_BITS - 1}:0] address,",
        f"  output logic [{WORD_BITS - 1}:0] word",
        ");",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for address, instruction in enumerate(code):
        for name in instruction.labels:
            lines.append(f"      // {name}")
        word = encode(instruction.fields())
        delay = f" (+{instruction.delay})" if instruction.delay else ""
        lines.append(f"      {ADDRESS_BITS}'d{address}: word = {WORD_BITS}'h{word:0{digits}x};"
                     f"  // {instruction.text()}{delay}")
    lines += [
        f"      default: word = {WORD_BITS}'h{encode(Instruction('halt').fields()):0{digits}x};",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def constants_text():
    lines = [
        "// Solver constant registers, generated by model/solver_program.py from the table in that file.",
        "module pru_solver_constants (",
        "  input  logic [4:0]  index,",
        "  output logic [31:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for position, (name, number) in enumerate(CONSTANTS):
        lines.append(f"      5'd{position}: value = 32'h{to_bits(number):08x};  // {name} {number:.9g}")
    lines += [
        "      default: value = 32'h00000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Assemble the solver microcode.")
    parser.add_argument("--rom", help="write the ROM case table to this file")
    parser.add_argument("--constants", help="write the constant table to this file")
    parser.add_argument("--list", action="store_true", help="print the listing")
    parser.add_argument("--check", action="store_true",
                        help="compare the files of --rom and --constants with the program instead of writing them")
    arguments = parser.parse_args()
    if arguments.check and not (arguments.rom and arguments.constants):
        parser.error("--check needs both --rom and --constants")
    code, labels = problem_program()
    if arguments.list:
        for address, instruction in enumerate(code):
            for name in instruction.labels:
                print(f"{name}:")
            print(f"  {address:3d} +{instruction.delay} {instruction.text()}")
    outputs = [(arguments.rom, rom_text()), (arguments.constants, constants_text())]
    stale = []
    for path, text in outputs:
        if not path:
            continue
        if not arguments.check:
            Path(path).write_text(text)
        elif not Path(path).exists() or Path(path).read_text() != text:
            stale.append(path)
    print(f"{len(code)} words of {WORD_BITS} bits, labels {labels}")
    if stale:
        print(f"out of date: {' '.join(stale)}")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
