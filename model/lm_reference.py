"""Double-precision reweighted Levenberg-Marquardt on SE(3), the yardstick of the fixed-point model."""

import numpy as np

MAX_RESIDUAL = 4096.0
Z_MIN_FLOOR = 2.0 ** -14             # a smaller z_min acts as one LSB of the fixed-point depth


def skew(vector):
    x, y, z = vector
    return np.array([[0.0, -z, y], [z, 0.0, -x], [-y, x, 0.0]])


def exp_se3(delta):
    """Left update of a pose by the twist (v, omega)."""
    v = np.asarray(delta[:3], dtype=float)
    omega = np.asarray(delta[3:], dtype=float)
    theta = np.linalg.norm(omega)
    k = skew(omega)
    if theta < 1e-8:
        a, b, c = 1.0, 0.5, 1.0 / 6.0
    else:
        a = np.sin(theta) / theta
        b = (1.0 - np.cos(theta)) / theta ** 2
        c = (theta - np.sin(theta)) / theta ** 3
    rotation = np.eye(3) + a * k + b * (k @ k)
    left = np.eye(3) + b * k + c * (k @ k)
    return rotation, left @ v


def rho_and_weight(norm, k, cauchy):
    if cauchy:
        ratio = (norm / k) ** 2
        return 0.5 * k * k * np.log1p(ratio), 1.0 / (1.0 + ratio)
    if norm <= k:
        return 0.5 * norm * norm, 1.0
    return k * (norm - 0.5 * k), k / norm


def evaluate(problem, rotation, translation):
    """Cost, normal matrix and gradient at a pose."""
    fx, fy, cx, cy = problem["intrinsics"]
    k = problem["k"]
    cauchy = problem["cauchy"]
    z_min = max(problem["z_min"], Z_MIN_FLOOR)
    cost = 0.0
    normal = np.zeros((6, 6))
    gradient = np.zeros(6)
    for point, observed, prior, excluded in zip(problem["points"], problem["observed"], problem["priors"], problem["excluded"]):
        if excluded:
            continue
        x, y, z = rotation @ point + translation
        if z < z_min:
            rho, _ = rho_and_weight(MAX_RESIDUAL, k, cauchy)
            cost += prior * rho
            continue
        residual = np.array([observed[0] - (fx * x / z + cx), observed[1] - (fy * y / z + cy)])
        norm = float(np.hypot(*residual))
        rho, robust = rho_and_weight(norm, k, cauchy)
        cost += prior * rho
        weight = prior * robust
        jac_u = [fx / z, 0.0, -fx * x / z ** 2, -fx * x * y / z ** 2, fx * (1.0 + x * x / z ** 2), -fx * y / z]
        jac_v = [0.0, fy / z, -fy * y / z ** 2, -fy * (1.0 + y * y / z ** 2), fy * x * y / z ** 2, fy * x / z]
        jacobian = np.array([jac_u, jac_v])
        normal += weight * jacobian.T @ jacobian
        gradient += weight * jacobian.T @ residual
    return cost, normal, gradient


def refine(problem):
    """Runs the schedule of the interface note, Refinement. Returns a summary dict."""
    rotation = np.array(problem["rotation"], dtype=float)
    translation = np.array(problem["translation"], dtype=float)
    damping = problem["lambda0"]
    cost, normal, gradient = evaluate(problem, rotation, translation)
    attempts = 0
    accepted = 0
    converged = False
    while attempts < problem["limit"]:
        attempts += 1
        damped = normal + np.diag(np.diag(normal)) * damping
        try:
            factor = np.linalg.cholesky(damped)
        except np.linalg.LinAlgError:
            damping = min(damping * problem["lambda_up"], problem["lambda_max"])
            continue
        delta = np.linalg.solve(factor.T, np.linalg.solve(factor, gradient))
        if float(delta @ delta) <= problem["eps"]:
            converged = True
            break
        step_rotation, step_translation = exp_se3(delta)
        new_rotation = step_rotation @ rotation
        new_translation = step_rotation @ translation + step_translation
        new_cost, new_normal, new_gradient = evaluate(problem, new_rotation, new_translation)
        if new_cost < cost:
            rotation, translation = new_rotation, new_translation
            cost, normal, gradient = new_cost, new_normal, new_gradient
            damping = max(damping * problem["lambda_down"], problem["lambda_min"])
            accepted += 1
        else:
            damping = min(damping * problem["lambda_up"], problem["lambda_max"])
    return {"rotation": rotation, "translation": translation, "cost": cost,
            "attempts": attempts, "accepted": accepted, "converged": converged, "damping": damping}
