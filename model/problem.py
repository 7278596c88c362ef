"""One problem through the solver microcode and the problem control, bit-exact to the RTL.

Run as `python3 -m model.problem` for the double-precision check of the
microcode solve and exponential map, and of whole problems under a z_min far
below their records.
"""

from model import solver_program as program
from model.depth_bound import depth_bound_bits
from model.solver import Solver

MASK32 = 0xFFFFFFFF
MAX_RECORDS = 1024


class PassFunction:
    """A front end given by its pass function alone, which keeps no scale and never misses it."""

    def __init__(self, run_pass):
        self.function = run_pass

    def load(self, start_bits):
        pass

    def param(self, address, value):
        pass

    def keep(self, params):
        return False

    def run_pass(self, params, records, lanes):
        result = tuple(self.function(params, records, lanes))
        return result if len(result) == 6 else result + (0,)


class ProblemControl:
    """Host of the interpreter: the problem control, the loader's shadow
    configuration and the front end, as pru_problem_ctrl sees them."""

    def __init__(self, config_words, records, load_errors, lanes, front_end):
        self.config_words = list(config_words)
        control = self.config_words[program.CONFIG_CONTROL]
        self.count = min(control & 0x7FF, len(records), MAX_RECORDS)
        self.limit = (control >> 16) & 0xFF
        self.records = list(records[:self.count])
        self.load_errors = load_errors & 0x7
        self.lanes = lanes
        self.front_end = front_end
        self.params = {}
        self.param_writes = []
        self.passes = []
        self.attempts = 0
        self.converged = False
        self.bad_streak = False
        self.fresh = True
        self.saturated_start = False
        self.missed = False
        self.kept = None
        self.result = None
        self.entries = []
        self.header = None
        self.taken = False
        self.released = False
        self.events = []
        self.front_end.load(depth_bound_bits(self.config_words, self.records))

    # loader and front end
    def config_word(self, index):
        return self.config_words[index]

    def param(self, address, value):
        self.params[address] = value
        self.param_writes.append((address, value & MASK32))
        self.front_end.param(address, value)

    def accumulator(self):
        sums, cost, saturated, jac_exp = self.result[:4]
        return sums, cost, saturated, jac_exp

    def advance(self):
        raise RuntimeError("a wait that the model cannot satisfy")

    def condition(self, name):
        if name == "limit":
            return self.attempts >= self.limit
        if name == "empty":
            return self.count == 0
        if name in ("pass_idle", "results_free"):
            return True
        if name == "saturated":
            return bool(self.result[2])
        if name == "missed":
            return self.missed
        raise ValueError(name)

    def _run(self, final):
        self.result = tuple(self.front_end.run_pass(dict(self.params), self.records, self.lanes))
        if self.kept is not None and not final:
            # a kept pass run again at its own scale: cost and saturation do not depend on the scale
            assert self.result[1:3] == self.kept[1:3], "a repeated pass changed its cost"
        self.kept = None
        self.passes.append((final, self.result))
        if final:
            self.entries = list(self.result[4])

    def command(self, name, solver):
        self.events.append(name)
        if name == "take":
            self.taken = True
        elif name == "pass":
            self._run(False)
        elif name == "final":
            self._run(True)
        elif name == "keep":
            self._keep()
        elif name == "attempt":
            self.attempts += 1
        elif name == "bad_pivot":
            self.bad_streak = self.bad_streak or self.fresh
            self.fresh = False
        elif name == "reject":
            self.bad_streak = False
            self.fresh = False
        elif name == "accept":
            self._keep()
            self.bad_streak = False
            self.fresh = True
        elif name == "converged":
            self.converged = True
        elif name == "saturated_start":
            self.saturated_start = True
        elif name == "header":
            self.header = self.header_beats(solver)
        elif name == "release":
            self.released = True

    def _keep(self):
        self.missed = bool(self.front_end.keep(dict(self.params)))
        self.kept = self.result if self.missed else None

    def summary(self):
        errors = (int(self.bad_streak) | (self.load_errors << 1) | (int(self.saturated_start) << 4)
                  | (int(self.count == 0) << 5))
        return (self.count | (self.attempts << 16) | (int(self.converged) << 24)
                | (int(errors != 0) << 25) | (errors << 26))

    def header_beats(self, solver):
        pose = [solver.registers[index] for index in program.POSE]
        beats = []
        for row in range(3):
            words = pose[3 * row:3 * row + 3] + [pose[9 + row]]
            beats.append(sum(word << (32 * index) for index, word in enumerate(words)))
        words = [solver.registers[program.COST], solver.registers[program.LAMBDA], self.summary(), 0]
        beats.append(sum(word << (32 * index) for index, word in enumerate(words)))
        return beats


def solve_problem(config_words, records, load_errors, lanes, run_pass=None):
    """Runs a problem and returns the control with its log (param writes, passes, header).
    Without a pass function the bit-accurate front end runs the passes."""
    if run_pass is None:
        from model.frontend import FrontEnd
        front_end = FrontEnd()
    else:
        front_end = PassFunction(run_pass)
    control = ProblemControl(config_words, records, load_errors, lanes, front_end)
    solver = Solver()
    solver.run(control)
    control.solver_cycles = solver.cycles
    return control


def run_problem(config_words, records, load_errors, lanes, run_pass=None):
    control = solve_problem(config_words, records, load_errors, lanes, run_pass)
    return control.header, control.entries


# DOUBLE-PRECISION CHECK

class _BareHost:
    def condition(self, name):
        return False

    def command(self, name, solver):
        pass

    def param(self, address, value):
        pass


def _check():
    import numpy as np

    from model import lm_reference
    from model.fp32 import to_bits, to_float

    _, labels = program.problem_program()
    rng = np.random.default_rng(7)
    worst_solve = 0.0
    worst_condition = 0.0
    worst_map = 0.0
    for _ in range(200):
        basis = rng.normal(size=(6, 6))
        scale = np.diag(10.0 ** rng.uniform(-1.0, 1.0, 6))
        matrix = scale @ (basis @ basis.T + 6.0 * np.eye(6)) @ scale
        matrix *= 10.0 ** rng.uniform(-3, 6)
        worst_condition = max(worst_condition, np.linalg.cond(matrix))
        gradient = rng.normal(size=6) * np.sqrt(np.diag(matrix))
        damping = 10.0 ** rng.uniform(-7, -1)
        solver = Solver()
        for term, (row, column) in enumerate((r, c) for r in range(6) for c in range(r, 6)):
            solver.registers[program.H[term]] = to_bits(matrix[row, column])
        for index in range(6):
            solver.registers[program.G[index]] = to_bits(gradient[index])
        solver.registers[program.LAMBDA] = to_bits(damping)
        held = np.array([[to_float(to_bits(value)) for value in row] for row in matrix])
        damped = held + np.diag(np.diag(held)) * to_float(to_bits(damping))
        expected = np.linalg.solve(damped, [to_float(to_bits(value)) for value in gradient])
        solver.run(_BareHost(), labels["attempt"], labels["exponential"])
        step = np.array([to_float(solver.registers[index]) for index in program.Y])
        worst_solve = max(worst_solve, np.linalg.norm(step - expected) / np.linalg.norm(expected))

        delta = np.concatenate([rng.normal(0.0, 0.5, 3), rng.normal(0.0, 0.3, 3)])
        for index, value in zip(program.Y, delta):
            solver.registers[index] = to_bits(value)
        solver.run(_BareHost(), labels["exponential"], labels["candidate"])
        held_delta = [to_float(to_bits(value)) for value in delta]
        rotation, translation = lm_reference.exp_se3(held_delta)
        got_rotation = np.array([to_float(solver.registers[index]) for index in program.STEP_ROTATION]).reshape(3, 3)
        got_translation = np.array([to_float(solver.registers[index]) for index in program.STEP_TRANSLATION])
        gap = max(np.max(np.abs(got_rotation - rotation)),
                  np.max(np.abs(got_translation - translation)) / max(1.0, np.linalg.norm(translation)))
        worst_map = max(worst_map, gap)
    print(f"solve: worst relative error {worst_solve:.2e} (limit 1e-4), condition up to {worst_condition:.0f}")
    print(f"exponential map: worst error {worst_map:.2e} (limit 1e-5)")
    passed = worst_solve <= 1e-4 and worst_map <= 1e-5
    passed = _check_depth_scale() and passed
    print("SOLVER MODEL PASS" if passed else "SOLVER MODEL FAIL")
    raise SystemExit(0 if passed else 1)


# An 800 px camera with 100 records at 8 to 40 m must converge to the double-precision optimum
# whatever z_min lies below them.
SCENE_COST_LIMIT = 1e-3

# A noiseless scene's optimum is a few hundredths of a px^2, so it is held to an absolute gap instead. The
# block truncates each record's cost to 2^-8 px^2, and so cannot tell apart poses whose costs differ by less
# than that a record.
NOISELESS_COST_LSB = 2.0 ** -8

# cameras whose nearest records the loader bounds at a depth of 0, (seed, m from the origin)
BOUND_ZERO_CAMERAS = ((11, 203.5), (12, 227.0), (13, 246.5))

# Starts behind the pose that observed the noiseless records, (seed, m along the optical axis). The seeds are
# ones at which an accepted step can bring every record below the kept column scale.
BEHIND_STARTS = ((2, 25.0), (1, 32.85), (3, 40.0))


def _scene_gap(config, records):
    """Runs a problem and returns its summary, its cost gap to the double-precision optimum and the
    records below its starting scale."""
    import numpy as np

    from model import lm_reference, make_cases

    control = solve_problem(config, records, 0, 6)
    summary = (control.header[3] >> 64) & 0xFFFFFFFF
    problem = make_cases.reference_problem(config, records)
    pose = [make_cases.fp32_value((control.header[row] >> (32 * column)) & 0xFFFFFFFF)
            for row in range(3) for column in range(4)]
    rotation = np.array([pose[0:3], pose[4:7], pose[8:11]])
    translation = np.array([pose[3], pose[7], pose[11]])
    cost, _, _ = lm_reference.evaluate(problem, rotation, translation)
    optimum = lm_reference.refine(dict(problem, limit=200, eps=0.0))["cost"]
    converged = bool((summary >> 24) & 1) and not (summary >> 25) & 1
    return summary, converged, cost, optimum, control


def _near_plane_scene(seed):
    """The scene of the check with one more record 1 cm behind the starting camera, inside the depth
    bound's error of the camera plane. The start lies within a few millimetres of the true pose, so
    that the record stays behind the camera throughout."""
    import numpy as np

    from model import make_cases

    scene = make_cases.make_scene(np.random.default_rng(seed), 100, noise=0.5, rotation_error=0.0005,
                                  translation_error=0.002, depth=(8.0, 40.0))
    camera = np.array([0.5, 0.2, -0.01])
    scene["points"].append(scene["rotation"].T @ (camera - scene["translation"]))
    scene["observed"].append(np.array([640.0, 360.0]))
    scene["priors"].append(0.999)
    scene["excluded"].append(False)
    return scene


def _crossing_scene(seed):
    """Ten records 1.6 m in front of the true camera and 90 at 10 to 40 m, with a start 0.8 m
    forward, so that the near ten lie behind a z_min of 1 m until the solve moves them across."""
    import numpy as np

    from model import make_cases

    scene = make_cases.make_scene(np.random.default_rng(seed), 100, noise=0.3, rotation_error=0.0,
                                  translation_error=0.0, behind=10, behind_depth=1.6, depth=(10.0, 40.0))
    scene["translation"] = scene["translation"] + np.array([0.05, -0.03, -0.8])
    return scene


def _check_depth_scale():
    import numpy as np

    from model import make_cases

    worst = 0.0
    worst_noiseless = 0.0
    passed = True
    scenes = []
    for z_min in (0.0, 2.0 ** -13, 0.5):
        for seed in (1, 2, 3):
            scene = make_cases.make_scene(np.random.default_rng(seed), 100, noise=0.5, rotation_error=0.01,
                                          translation_error=0.2, depth=(8.0, 40.0))
            scenes.append((f"z_min {z_min:g} m, seed {seed}", scene, {"z_min": z_min}, True, False))
    for seed in (1, 2, 3):
        scenes.append((f"a record 1 cm behind the camera, z_min 0, seed {seed}", _near_plane_scene(seed),
                       {"z_min": 0.0}, False, False))
    for seed in (1, 2, 3):
        scenes.append((f"ten records cross a z_min of 1 m, seed {seed}", _crossing_scene(seed), {"z_min": 1.0}, False,
                       False))
    for seed, distance in BOUND_ZERO_CAMERAS:
        scenes.append((f"a depth bound of 0, camera {distance:g} m from the origin, seed {seed}",
                       make_cases.depth_bound_zero_scene(seed, distance), make_cases.DEPTH_BOUND_ZERO_CONFIG, False,
                       False))
    for z_min in (0.0, 0.5):
        for seed, back in BEHIND_STARTS:
            scenes.append((f"start {back:g} m behind, z_min {z_min:g} m, seed {seed}",
                           make_cases.step_below_scale_scene(seed, back),
                           dict(make_cases.STEP_BELOW_SCALE_CONFIG, z_min=z_min), False, True))
    scenes.append(("start 36 m behind, lambda0 1e-6, seed 1", make_cases.step_below_scale_scene(1, 36.0),
                   dict(make_cases.STEP_BELOW_SCALE_CONFIG, lambda0=1e-6), False, True))

    for name, scene, options, whole_start, noiseless in scenes:
        records = make_cases.scene_records(scene)
        config = make_cases.encode_config(scene, len(records), 40, **options)
        summary, converged, cost, optimum, control = _scene_gap(config, records)
        start_below = control.passes[0][1][5]
        line = (f"{name}: {(summary >> 16) & 0xFF} attempts, {len(control.passes)} passes, "
                f"{start_below} records below the starting scale, converged {int(converged)}, "
                f"cost {cost:.3f} px^2 against {optimum:.3f}")
        if noiseless:
            gap = cost - optimum
            limit = len(records) * NOISELESS_COST_LSB
            worst_noiseless = max(worst_noiseless, gap)
            line += f", {gap:.3g} px^2 above it (limit {limit:.3g})"
        else:
            gap = cost / optimum - 1.0
            limit = SCENE_COST_LIMIT
            worst = max(worst, gap)
        fine = converged and gap <= limit and (start_below == 0 or not whole_start)
        passed = passed and fine
        print(line if fine else line + " FAIL")
    print(f"worst cost {worst:.2e} above the optimum (limit {SCENE_COST_LIMIT:g}), "
          f"{worst_noiseless:.3g} px^2 on the noiseless scenes")
    return passed


if __name__ == "__main__":
    _check()
