#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# closed_form_check.py   Model prices against the Heston closed form
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "model"))

import host_coefficients as host  # noqa: E402
import model_runner  # noqa: E402

STANDARD = {"kappa": 2.0, "theta": 0.04, "xi": 0.5, "rho": -0.7, "rate": 0.03, "maturity": 1.0,
            "v0": 0.04, "spot": 100.0, "strike": 100.0, "steps": 50, "paths": 8192}

CASES = [
    ("standard ATM call", dict(STANDARD, kind=0)),
    ("standard ATM put", dict(STANDARD, kind=1)),
    ("standard ITM put", dict(STANDARD, kind=1, strike=110.0)),
    ("high psi ATM call", dict(STANDARD, kind=0, kappa=1.0, theta=0.01, xi=1.0, rho=-0.5,
                               rate=0.02, v0=0.01)),
    ("kappa 0 OTM call", dict(STANDARD, kind=0, kappa=0.0, theta=0.0, xi=0.3, rho=-0.3,
                              strike=105.0)),
]

# Host derivations compared word for word with the model's own
COEFFICIENT_SETS = [
    (2.0, 0.04, 0.5, -0.7, 0.02),
    (1.0, 0.01, 1.0, -0.5, 0.02),
    (0.0, 0.04, 0.3, -0.3, 0.1),
    (1.5, 0.09, 0.0, -0.9, 1.0 / 16.0),
    (0.3, 0.04, 0.9, 0.5, 0.25),
]

SEED = 0x4D43453100000001
REFERENCE_PATHS = 1 << 19


# ============================================================================
# Heston closed form
# ============================================================================

def characteristic(u, maturity, v0, kappa, theta, xi, rho):
    """E[exp(iu X)] of X = ln(S_T / S_0) - r T, in the little Heston trap form."""
    beta = kappa - rho * xi * 1j * u
    d = np.sqrt(beta * beta + xi * xi * (1j * u + u * u))
    g = (beta - d) / (beta + d)
    decay = np.exp(-d * maturity)
    if kappa == 0.0:
        mean_term = 0.0
    else:
        mean_term = kappa * theta / (xi * xi) * (
            (beta - d) * maturity - 2.0 * np.log((1.0 - g * decay) / (1.0 - g)))
    variance_term = (beta - d) / (xi * xi) * (1.0 - decay) / (1.0 - g * decay)
    return np.exp(mean_term + variance_term * v0)


def integration_grid():
    nodes, weights = np.polynomial.legendre.leggauss(200)
    points = []
    scales = []
    for low, high in ((0.0, 10.0), (10.0, 100.0), (100.0, 1000.0), (1000.0, 10000.0),
                      (10000.0, 100000.0)):
        points.append(0.5 * (high - low) * nodes + 0.5 * (high + low))
        scales.append(0.5 * (high - low) * weights)
    return np.concatenate(points), np.concatenate(scales)


def heston_price(kind, spot, strike, rate, maturity, v0, kappa, theta, xi, rho):
    """Lewis's single integral for the call, parity for the put."""
    u, weight = integration_grid()
    x = math.log(spot / strike) + rate * maturity
    phi = characteristic(u - 0.5j, maturity, v0, kappa, theta, xi, rho)
    integral = np.sum(weight * np.real(np.exp(1j * u * x) * phi) / (u * u + 0.25))
    discount = math.exp(-rate * maturity)
    call = spot - math.sqrt(spot * strike * discount) / math.pi * integral
    if kind == 0:
        return call
    return call - spot + strike * discount


def black_scholes_call(spot, strike, rate, maturity, volatility):
    deviation = volatility * math.sqrt(maturity)
    d1 = (math.log(spot / strike) + rate * maturity) / deviation + 0.5 * deviation
    d2 = d1 - deviation
    normal = lambda z: 0.5 * math.erfc(-z / math.sqrt(2.0))
    return spot * normal(d1) - strike * math.exp(-rate * maturity) * normal(d2)


# ============================================================================
# Discretization bias of the scheme
# ============================================================================

def qe_reference(case, paths=REFERENCE_PATHS, seed=7):
    """Mean and standard error of the QE-M scheme in doubles."""
    kappa, theta, xi, rho = case["kappa"], case["theta"], case["xi"], case["rho"]
    dt = case["maturity"] / case["steps"]
    generator = np.random.default_rng(seed)
    ce = math.exp(-kappa * dt)
    over_kappa = dt if kappa == 0.0 else (1.0 - ce) / kappa
    k1 = 0.5 * dt * (kappa * rho / xi - 0.5) - rho / xi
    k2 = 0.5 * dt * (kappa * rho / xi - 0.5) + rho / xi
    k3 = 0.5 * dt * (1.0 - rho * rho)
    k4 = k3
    k0 = -rho * kappa * theta * dt / xi
    big_a = k2 + 0.5 * k4

    y = np.full(paths, math.log(case["spot"] / case["strike"]))
    v = np.full(paths, case["v0"])
    for _ in range(case["steps"]):
        m = theta + (v - theta) * ce
        s2 = v * xi * xi * ce * over_kappa + theta * xi * xi * (1.0 - ce) * over_kappa / 2.0
        psi = s2 / np.maximum(m * m, 1e-300)
        uniform = generator.random(paths)
        z_variance = generator.standard_normal(paths)
        z_price = generator.standard_normal(paths)
        degenerate = ~(m * m > 0.0) | ~(psi >= 2.0**-23)
        quadratic = ~degenerate & (psi <= 1.5)

        with np.errstate(divide="ignore", invalid="ignore"):
            inverse = 2.0 / psi
            root = np.sqrt(inverse * np.maximum(inverse - 1.0, 0.0))
            b2 = np.where(quadratic, inverse - 1.0 + root, 0.0)
            a = m / (1.0 + b2)
            p = (psi - 1.0) / (psi + 1.0)
            beta = (1.0 - p) / m
            v_exp = np.where(uniform <= p, 0.0, np.log((1.0 - p) / (1.0 - uniform)) / beta)
            v_new = np.where(quadratic, a * (np.sqrt(b2) + z_variance) ** 2, v_exp)
            v_new = np.where(degenerate, m, v_new)

            d = 1.0 - 2.0 * big_a * a
            correction_q = -big_a * b2 * a / d + 0.5 * np.log(d)
            correction_e = -np.log(p + beta * (1.0 - p) / (beta - big_a))
            corrected = np.where(quadratic, correction_q, correction_e) - (k1 + 0.5 * k3) * v
            defined = np.where(quadratic, d > 0.0, beta > big_a)
            drift = np.where(defined, corrected, k0) + k1 * v
            drift = np.where(degenerate, -big_a * m - 0.5 * k3 * v, drift)
        y = y + drift + k2 * v_new + np.sqrt(k3 * v + k4 * v_new) * z_price
        v = v_new

    discount = math.exp(-case["rate"] * case["maturity"])
    if case["kind"] == 0:
        payoff = np.maximum(np.exp(y) - discount, 0.0)
    else:
        payoff = np.maximum(discount - np.exp(y), 0.0)
    return payoff.mean(), payoff.std(ddof=1) / math.sqrt(paths)


# ============================================================================
# Checks
# ============================================================================

references = {}


def reference_for(name, case):
    if name not in references:
        references[name] = qe_reference(case)
    return references[name]


def price_cases(harness):
    jobs = []
    for tag, (_, case) in enumerate(CASES):
        beats = host.job_descriptor(tag, case["paths"], case["steps"], SEED + tag, case["kind"],
                                    case["spot"], case["strike"], case["rate"], case["maturity"],
                                    case["v0"], case["kappa"], case["theta"], case["xi"],
                                    case["rho"])
        jobs.append((beats, 0xFF))
    return [model_runner.decode_result(*result) for result in harness.jobs(jobs, "prices")]


def check_prices(harness, report):
    results = price_cases(harness)
    print(f"{'case':<20} {'model':>9} {'s.e.':>8} {'closed':>9} {'bias':>9} {'limit':>8} "
          f"{'exp share':>9}  verdict")
    for (name, case), result in zip(CASES, results):
        valid = result["paths"] - result["invalid"]
        mean = result["sum"] / 2**32 / valid
        second = result["squares"] / 2**32 / valid
        error = math.sqrt(max(second - mean * mean, 0.0) * valid / (valid - 1) / valid)

        scale = case["strike"]
        exact = heston_price(case["kind"], case["spot"] / scale, 1.0, case["rate"],
                             case["maturity"], case["v0"], case["kappa"], case["theta"],
                             case["xi"], case["rho"])
        reference, reference_error = reference_for(name, case)

        # The scheme's own bias, bounded at three standard errors of a run
        # of 2^19 double-precision paths, is allowed on top of the model's
        # three standard errors.
        allowance = abs(reference - exact) + 3.0 * reference_error
        limit = 3.0 * error + allowance
        passed = result["flags"] == 0 and abs(mean - exact) <= limit
        share = result["exp"] / (result["exp"] + result["quad"])
        verdict = "pass" if passed else "FAIL"
        if result["flags"]:
            verdict += f", flags {result['flags']:04x}"
        print(f"{name:<20} {mean * scale:9.4f} {error * scale:8.4f} {exact * scale:9.4f} "
              f"{(reference - exact) * scale:9.4f} {limit * scale:8.4f} {share:9.3f}  {verdict}")
        report(f"price {name}", passed)


def check_coefficients(harness, report):
    model_words = harness.coefficients(COEFFICIENT_SETS, "coefficients")
    for parameters, words in zip(COEFFICIENT_SETS, model_words):
        expected = host.derive(*parameters)
        differing = [i for i in range(21) if words[i] != expected[i]]
        if differing:
            print(f"coefficients {parameters}: words {differing} differ")
        report(f"coefficients {parameters}", not differing)


def check_closed_form(report):
    volatility = 0.2
    bs = black_scholes_call(1.0, 1.1, 0.03, 1.0, volatility)
    heston = heston_price(0, 1.0, 1.1, 0.03, 1.0, volatility**2, 1.0, volatility**2, 1e-4, 0.0)
    passed = abs(bs - heston) < 1e-6
    print(f"closed form at xi 1e-4: {heston:.8f}, Black-Scholes {bs:.8f}")
    report("closed form against Black-Scholes", passed)


def run(report, harness):
    check_closed_form(report)
    check_coefficients(harness, report)
    check_prices(harness, report)


def main():
    parser = argparse.ArgumentParser(description="Compare model prices with the closed form.")
    parser.add_argument("--model-package", help="model package to test instead of the project's")
    parser.add_argument("--num-package", help="numerics package to build with")
    args = parser.parse_args()

    outcomes = []
    harness = model_runner.ModelHarness("alternative" if args.model_package else "harness",
                                        args.model_package, args.num_package).build()
    run(lambda name, passed: outcomes.append((name, passed)), harness)
    failed = [name for name, passed in outcomes if not passed]
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(outcomes) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
