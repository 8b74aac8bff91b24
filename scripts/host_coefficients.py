#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# host_coefficients.py   Host derivation of descriptor coefficients
# ----------------------------------------------------------------------------

import argparse
import math

import numpy as np

COEFFICIENT_NAMES = ["ce", "m0", "s1h", "s0h", "k2", "k3", "k4", "nhk3", "k1h", "k0",
                     "na", "a", "m2a", None, "tq", "tmax", None, None, None, None, None]

TQ_WORD = 0x3FAAAAAB
TMAX_WORD = 0x4B800000


def fp32(value):
    """Double to FP32 bits, round to nearest even."""
    with np.errstate(over="ignore"):
        return int(np.array([value], dtype=np.float64).astype(np.float32).view(np.uint32)[0])


def fp32_value(word):
    return float(np.array([word], dtype=np.uint32).view(np.float32)[0])


# The operation order matches host_coefficients in mce_model_pkg, so both give
# the same doubles and the same FP32 words.
def derive(kappa, theta, xi, rho, dt):
    ce = math.exp(-kappa * dt)
    one_minus_ce = 1.0 - ce
    over_kappa = dt if kappa == 0.0 else one_minus_ce / kappa

    # With xi = 0 the variance is deterministic and rho / xi undefined, so
    # the correlation is dropped from every constant
    rho_used = 0.0 if xi == 0.0 else rho
    rho_over_xi = 0.0 if xi == 0.0 else rho / xi

    k0 = 0.0 if xi == 0.0 else -rho * kappa * theta * dt / xi
    k1 = 0.5 * dt * (kappa * rho_over_xi - 0.5) - rho_over_xi
    k2 = 0.5 * dt * (kappa * rho_over_xi - 0.5) + rho_over_xi
    k3 = 0.5 * dt * (1.0 - rho_used * rho_used)
    k4 = 0.5 * dt * (1.0 - rho_used * rho_used)
    big_a = k2 + k4 / 2.0

    words = [0] * 21
    words[0] = fp32(ce)
    words[1] = fp32(theta * one_minus_ce)
    words[2] = fp32(xi * xi * ce * over_kappa / 2.0)
    words[3] = fp32(theta * xi * xi * one_minus_ce * over_kappa / 4.0)
    words[4] = fp32(k2)
    words[5] = fp32(k3)
    words[6] = fp32(k4)
    words[7] = fp32(-k3 / 2.0)
    words[8] = fp32(k1 + k3 / 2.0)
    words[9] = fp32(k0)
    words[10] = fp32(-big_a)
    words[11] = fp32(big_a)
    words[12] = fp32(-2.0 * big_a)
    words[14] = TQ_WORD
    words[15] = TMAX_WORD
    return words


def header_values(spot, strike, rate, maturity):
    """y0 and the discounted strike of a job scaled by its strike."""
    return fp32(math.log(spot / strike)), fp32(math.exp(-rate * maturity))


def pack_descriptor(tag, paths, steps, seed, kind, strike, y0, v0, words):
    """Four 256-bit beats as integers, beat index in bits [255:254]."""
    beat0 = (tag & 0xFFFF) | (paths & 0x3FFF) << 16 | (steps & 0xFFFF) << 32
    beat0 |= (seed & (2**64 - 1)) << 48 | (kind & 0xF) << 112
    beat0 |= strike << 128 | y0 << 160 | v0 << 192
    beats = [beat0]
    for b in range(1, 4):
        beat = b << 254
        for w in range(7):
            beat |= words[7 * (b - 1) + w] << (32 * w)
        beats.append(beat)
    return beats


def job_descriptor(tag, paths, steps, seed, kind, spot, strike, rate, maturity, v0,
                   kappa, theta, xi, rho):
    """Descriptor of a job with spot and strike scaled by the strike."""
    dt = maturity / steps
    y0_word, strike_word = header_values(spot, strike, rate, steps * dt)
    words = derive(kappa, theta, xi, rho, dt)
    return pack_descriptor(tag, paths, steps, seed, kind, strike_word, y0_word, fp32(v0), words)


def main():
    parser = argparse.ArgumentParser(description="Derive and print a job descriptor.")
    parser.add_argument("--kappa", type=float, default=2.0)
    parser.add_argument("--theta", type=float, default=0.04)
    parser.add_argument("--xi", type=float, default=0.5)
    parser.add_argument("--rho", type=float, default=-0.7)
    parser.add_argument("--rate", type=float, default=0.03)
    parser.add_argument("--maturity", type=float, default=1.0)
    parser.add_argument("--steps", type=int, default=50)
    parser.add_argument("--paths", type=int, default=8192)
    parser.add_argument("--spot", type=float, default=100.0)
    parser.add_argument("--strike", type=float, default=100.0)
    parser.add_argument("--v0", type=float, default=0.04)
    parser.add_argument("--kind", type=int, default=0, help="0 call, 1 put")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=1)
    parser.add_argument("--tag", type=lambda text: int(text, 0), default=0)
    args = parser.parse_args()

    dt = args.maturity / args.steps
    words = derive(args.kappa, args.theta, args.xi, args.rho, dt)
    for index, name in enumerate(COEFFICIENT_NAMES):
        if name is not None:
            print(f"{index:2d}  {name:5s}  {words[index]:08x}  {fp32_value(words[index]):.9g}")

    beats = job_descriptor(args.tag, args.paths, args.steps, args.seed, args.kind, args.spot,
                           args.strike, args.rate, args.maturity, args.v0, args.kappa,
                           args.theta, args.xi, args.rho)
    for index, beat in enumerate(beats):
        print(f"beat{index}  {beat:064x}")


if __name__ == "__main__":
    main()
