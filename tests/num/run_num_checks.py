#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_num_checks.py   Checks of the numerics reference model
# ----------------------------------------------------------------------------

import concurrent.futures
import math
import multiprocessing
import random
import shutil
import subprocess
import sys
import time
from fractions import Fraction
from pathlib import Path
from statistics import NormalDist

import numpy as np

sys.dont_write_bytecode = True

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "num"
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_tables as tables  # noqa: E402
from fp32_reference import (float_bits_value, fma_reference, round_fp32,  # noqa: E402
                            value)

FMA_VECTORS = 200_000
MUTANT_PATCH = HERE / "fma_ties_away.patch"

# ============================================================================
# Harness build and vector transport
# ============================================================================


def build_harness(model_dir, work, strict=True):
    work.mkdir(parents=True, exist_ok=True)
    # The harness is one initial block, so the model's code lands in one large
    # file of cold code: at -O1 it compiles in about 15 s against 300 s at
    # -O2, and the longest sweep runs about a fifth slower
    command = ["verilator", "--binary", "-Wall", "-O3", "-CFLAGS", "-O1",
               "--top-module", "num_harness", "-j", "4", "--Mdir", str(work / "obj"),
               "-o", "harness",
               str(model_dir / "mce_table_pkg.sv"), str(model_dir / "mce_num_pkg.sv"),
               str(HERE / "num_harness.sv")]
    if not strict:
        command.insert(1, "-Wno-fatal")
    log = work / "build.log"
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise RuntimeError(f"harness build failed, see {log}")
    if strict and "%Warning" in log.read_text():
        raise RuntimeError(f"harness build has lint warnings, see {log}")
    return work / "obj" / "harness"


def run_harness(harness, name, lines):
    vectors = BUILD / f"{name}.vec"
    results = BUILD / f"{name}.out"
    vectors.write_text("".join(lines))
    done = subprocess.run([str(harness), f"+in={vectors}", f"+out={results}"],
                          capture_output=True, text=True)
    if done.returncode != 0:
        raise RuntimeError(f"harness run {name} failed: {done.stderr.strip()}")
    text = results.read_bytes()
    results.unlink()
    return text


def parse_words(text):
    """One 32-bit hex word per line, decoded with numpy."""
    raw = np.frombuffer(text, dtype=np.uint8).reshape(-1, 9)[:, :8].astype(np.int64)
    digits = np.where(raw >= ord("a"), raw - ord("a") + 10, raw - ord("0"))
    words = np.zeros(raw.shape[0], dtype=np.int64)
    for column in range(8):
        words = (words << 4) | digits[:, column]
    return words


def func_sweep(harness, name, op, sweeps):
    lines = [f"6 {op:x} {start:08x} {count:x} {stride:x}\n" for start, count, stride in sweeps]
    inputs = np.concatenate([(start + stride * np.arange(count, dtype=np.int64)) & 0xFFFFFFFF
                             for start, count, stride in sweeps])
    return inputs, parse_words(run_harness(harness, name, lines))


def to_double(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32).astype(np.float64)

# ============================================================================
# Result book-keeping
# ============================================================================


class Book:
    """Verdicts of the checks. Lines are kept, and printed in the checks'
    order once every worker has ended, so the log reads the same however the
    workers interleave."""

    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.figures = []
        self.lines = []

    def record(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def merge(self, other):
        self.passed += other.passed
        self.failed += other.failed
        self.figures += other.figures
        self.lines += other.lines

    def figure(self, text):
        self.figures.append(text)


def log2_text(number):
    return "0" if number == 0 else f"2^{math.log2(number):.2f}"

# ============================================================================
# FMA vectors
# ============================================================================


def fp32(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


SPECIAL_OPERANDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
    0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
]


def fma_vectors(count, seed):
    generator = random.Random(seed)
    vectors = []

    def flags():
        return generator.getrandbits(2)

    # Every combination of special operands and flags
    for a in SPECIAL_OPERANDS:
        for b in SPECIAL_OPERANDS:
            for c in SPECIAL_OPERANDS[::3]:
                vectors.append((a, b, c, flags()))

    def normal(low=1, high=254):
        return fp32(generator.getrandbits(1), generator.randint(low, high),
                    generator.getrandbits(23))

    def short(low, high, bits):
        fraction = generator.getrandbits(bits) << (23 - bits)
        return fp32(generator.getrandbits(1), generator.randint(low, high), fraction)

    while len(vectors) < count:
        kind = generator.randrange(9)
        if kind == 0:
            vectors.append((generator.getrandbits(32), generator.getrandbits(32),
                            generator.getrandbits(32), flags()))
        elif kind == 1:
            a = normal(100, 154)
            b = normal(100, 154)
            product = value(a) * value(b)
            c = round_fp32(product) ^ (generator.getrandbits(1) << 31)
            vectors.append((a, b, c, flags()))
        elif kind == 2:
            # exact cancellation: short mantissas make the product exact
            a = short(110, 144, 11)
            b = short(110, 144, 11)
            c = round_fp32(value(a) * value(b))
            vectors.append((a, b, c, generator.choice((1, 2))))
        elif kind == 3:
            # results around 2^-126
            a = fp32(generator.getrandbits(1), generator.randint(60, 66), generator.getrandbits(23))
            b = fp32(generator.getrandbits(1), 127 - 126 - (((a >> 23) & 0xFF) - 127)
                     + generator.randint(-1, 1), generator.getrandbits(23))
            c = generator.choice((0, 0x80000000, fp32(0, 1, generator.getrandbits(23)),
                                  fp32(1, 1, generator.getrandbits(23)),
                                  fp32(0, 2, 0), fp32(1, 1, 0)))
            vectors.append((a, b, c, flags()))
        elif kind == 4:
            # overflow
            a = normal(190, 254)
            b = normal(190, 254)
            c = generator.choice((0, normal(200, 254), 0x7F7FFFFF, 0xFF7FFFFF))
            vectors.append((a, b, c, flags()))
        elif kind == 5:
            # ties: the product is exactly half an ulp of the addend
            c = normal(60, 200)
            exponent = ((c >> 23) & 0xFF) - 24
            a = fp32(generator.getrandbits(1), generator.randint(100, 140), 0)
            b_exponent = exponent - ((a >> 23) & 0xFF) + 127
            b = fp32(generator.getrandbits(1), b_exponent, generator.choice((0, 0x400000)))
            vectors.append((a, b, c, flags()))
        elif kind == 6:
            # subnormal operands
            a = generator.choice((generator.getrandbits(23), (1 << 31) | generator.getrandbits(23)))
            vectors.append((a, normal(), normal(), flags()))
            vectors.append((normal(), normal(), generator.getrandbits(23), flags()))
        elif kind == 7:
            # far apart operands
            a = normal(1, 254)
            b = normal(1, 254)
            c = normal(1, 254)
            vectors.append((a, b, c, flags()))
        else:
            a = normal(110, 144)
            b = normal(110, 144)
            c = normal(100, 160)
            vectors.append((a, b, c, flags()))
    return vectors[:count] if len(vectors) > count else vectors


def fma_exact(a, b, c, flags):
    """Exact sum of finite operands, subnormals read as zero, else None."""
    if any((x >> 23) & 0xFF == 0xFF for x in (a, b, c)):
        return None
    product = (-1) ** ((a >> 31) ^ (b >> 31) ^ (flags >> 1)) * \
        float_bits_value(a) * float_bits_value(b)
    return product + (-1) ** ((c >> 31) ^ (flags & 1)) * float_bits_value(c)


def fma_mismatches(harness, vectors, name):
    lines = [f"0 {a:08x} {b:08x} {c:08x} {f:x}\n" for a, b, c, f in vectors]
    got = parse_words(run_harness(harness, name, lines))
    mismatches = []
    classes = dict.fromkeys(("nan", "overflow", "flushed", "cancelled", "negative zero",
                             "subnormal input"), 0)
    for (a, b, c, f), result in zip(vectors, got):
        expected = fma_reference(a, b, c, f >> 1, f & 1)
        if expected != int(result):
            mismatches.append((a, b, c, f, int(result), expected))
        if any((x >> 23) & 0xFF == 0 and x & 0x7FFFFF for x in (a, b, c)):
            classes["subnormal input"] += 1
        if expected == 0x7FC00000:
            classes["nan"] += 1
            continue
        exact = fma_exact(a, b, c, f)
        if exact is None:
            continue
        if expected & 0x7FFFFFFF == 0x7F800000:
            classes["overflow"] += 1
        if expected == 0x80000000:
            classes["negative zero"] += 1
        if expected & 0x7FFFFFFF == 0:
            if exact != 0:
                classes["flushed"] += 1
            elif all((x >> 23) & 0xFF for x in (a, b, c)):
                classes["cancelled"] += 1
    return mismatches, classes

# ============================================================================
# Checks
# ============================================================================


def check_fma(book, harness, vectors):
    mismatches, classes = fma_mismatches(harness, vectors, "fma")
    covered = all(count > 0 for count in classes.values())
    detail = f"{len(vectors)} vectors, {len(mismatches)} mismatches, " + \
        ", ".join(f"{key} {count}" for key, count in classes.items())
    for a, b, c, f, got, expected in mismatches[:5]:
        detail += f"\n      a={a:08x} b={b:08x} c={c:08x} flags={f} got {got:08x} expected {expected:08x}"
    book.record("fma_exact_rational", not mismatches and covered, detail)


def check_fma_mutant(book, vectors):
    mutant = BUILD / "mutant"
    if mutant.exists():
        shutil.rmtree(mutant)
    (mutant / "model").mkdir(parents=True)
    for name in ("mce_num_pkg.sv", "mce_table_pkg.sv"):
        shutil.copy(ROOT / "model" / name, mutant / "model" / name)
    done = subprocess.run(["patch", "-s", "-p1", "-d", str(mutant), "-i", str(MUTANT_PATCH)],
                          capture_output=True, text=True)
    if done.returncode != 0:
        book.record("fma_check_fails_on_mutant", False, f"patch failed: {done.stdout}{done.stderr}")
        return
    # The mutant leaves the sticky bit unused, so its lint warning is expected
    harness = build_harness(mutant / "model", mutant / "sim", strict=False)
    mismatches, _ = fma_mismatches(harness, vectors, "fma_mutant")
    book.record("fma_check_fails_on_mutant", len(mismatches) > 0,
                f"ties-away mutant gives {len(mismatches)} mismatches (the check must fail)")


def check_accuracy_mutant(book):
    """Raise c0 of RCP segment 0x40 by 2^-20 in a copy, which the sweep must catch."""
    mutant = BUILD / "mutant_table"
    if mutant.exists():
        shutil.rmtree(mutant)
    (mutant / "model").mkdir(parents=True)
    shutil.copy(ROOT / "model" / "mce_num_pkg.sv", mutant / "model")
    text = (ROOT / "model" / "mce_table_pkg.sv").read_text()
    marker = "      9'h040: return 69'h"
    start = text.index(marker) + len(marker)
    word = int(text[start:start + 18], 16)
    word = (word + (256 << 39)) & ((1 << 69) - 1)
    text = text[:start] + f"{word:018x}" + text[start + 18:]
    (mutant / "model" / "mce_table_pkg.sv").write_text(text)
    harness = build_harness(mutant / "model", mutant / "sim")
    inputs, got = func_sweep(harness, "rcp_mutant", tables.OP_RCP, [(0x3FC00000, 1 << 16, 1)])
    relative = func_errors(tables.OP_RCP, inputs, got)[3]
    worst = float(relative.max())
    book.record("accuracy_check_fails_on_mutant", worst > 2.0**-21,
                f"RCP with a raised coefficient gives {log2_text(worst)} (the check must fail)")


def check_uniform(book, harness):
    generator = random.Random(7)
    draws = [0x00000000, 0xFFFFFFFF, 0x000001FF, 0x7FFFFE00, 0x80000000, 0x7FFFFFFF]
    draws += [generator.getrandbits(32) for _ in range(50_000)]
    text = run_harness(harness, "uniform", [f"3 {k:08x} 0 0 0\n" for k in draws]).decode()
    errors = []
    for k, line in zip(draws, text.splitlines()):
        uniform, complement = (int(word, 16) for word in line.split())
        u23 = k >> 9
        exact_uniform = Fraction(2 * u23 + 1, 1 << 24)
        exact_complement = 1 - exact_uniform
        if value(uniform) != exact_uniform or value(complement) != exact_complement:
            errors.append(f"k={k:08x} U={uniform:08x} 1-U={complement:08x}")
    fixed = {0x00000000: "33800000 3f7fffff", 0xFFFFFFFF: "3f7fffff 33800000"}
    lines = text.splitlines()
    for position, k in enumerate(draws[:2]):
        if lines[position].strip() != fixed[k]:
            errors.append(f"k={k:08x} gives {lines[position].strip()}, expected {fixed[k]}")
    detail = f"{len(draws)} draws, U(0)={lines[0].split()[0]}, U(FFFFFFFF)={lines[1].split()[0]}"
    book.record("uniform_exact_and_endpoints", not errors, detail + "".join(
        f"\n      {error}" for error in errors[:5]))


def taus88_reference(state):
    s1, s2, s3 = state
    mask = 0xFFFFFFFF
    b = (((s1 << 13) & mask) ^ s1) >> 19
    s1 = (((s1 & 0xFFFFFFFE) << 12) & mask) ^ b
    b = (((s2 << 2) & mask) ^ s2) >> 25
    s2 = (((s2 & 0xFFFFFFF8) << 4) & mask) ^ b
    b = (((s3 << 3) & mask) ^ s3) >> 11
    s3 = (((s3 & 0xFFFFFFF0) << 17) & mask) ^ b
    return s1, s2, s3


def seed_reference(seed, lane, generator, component):
    mask = (1 << 64) - 1
    x = (seed + (6 * lane + 3 * generator + component + 1) * 0x9E3779B97F4A7C15) & mask
    for _ in range(4):
        x ^= (x << 13) & mask
        x ^= x >> 7
        x ^= (x << 17) & mask
    return ((x & 0xFFFFFFFF) ^ (x >> 32)) | 0x10


def check_taus88(book, harness):
    generator = random.Random(11)
    states = [(generator.getrandbits(32) | 2, generator.getrandbits(32) | 8,
               generator.getrandbits(32) | 16) for _ in range(2000)]
    states.append((2, 8, 16))
    lines = [f"4 {s1:08x} {s2:08x} {s3:08x} 0\n" for s1, s2, s3 in states]
    text = run_harness(harness, "taus88", lines).decode()
    errors = 0
    for state, line in zip(states, text.splitlines()):
        words = [int(word, 16) for word in line.split()]
        expected = taus88_reference(state)
        if tuple(words[:3]) != expected or words[3] != expected[0] ^ expected[1] ^ expected[2]:
            errors += 1
    book.record("taus88_step", errors == 0, f"{len(states)} states, {errors} mismatches")


def check_seed(book, harness):
    generator = random.Random(13)
    seeds = [0, (1 << 64) - 1, 0x0123456789ABCDEF] + [generator.getrandbits(64) for _ in range(200)]
    cases = [(seed, lane, g, c) for seed in seeds for lane in range(8)
             for g in range(2) for c in range(3)]
    lines = [f"5 {seed >> 32:08x} {seed & 0xFFFFFFFF:08x} {lane:x} {(g << 2) | c:x}\n"
             for seed, lane, g, c in cases]
    got = parse_words(run_harness(harness, "seed", lines))
    errors = sum(int(word) != seed_reference(*case) for case, word in zip(cases, got))
    low = int(got.min())
    book.record("seed_word", errors == 0 and low >= 16,
                f"{len(cases)} words, {errors} mismatches, smallest word {low}")


FUNC_SPECIALS = [
    (0, 0x00000000, 0x7F800000), (0, 0x80000000, 0xFF800000), (0, 0x7F800000, 0x00000000),
    (0, 0xFF800000, 0x80000000), (0, 0x00000005, 0x7F800000), (0, 0x7FC00000, 0x7FC00000),
    (0, 0x7F7FFFFF, 0x00000000), (0, 0x3F800000, 0x3F800000),
    (1, 0x80000000, 0x80000000), (1, 0x00000000, 0x00000000), (1, 0xBF800000, 0x7FC00000),
    (1, 0xFF800000, 0x7FC00000), (1, 0x7F800000, 0x7F800000), (1, 0x80000003, 0x80000000),
    (1, 0xFFC00000, 0x7FC00000), (1, 0x3F800000, 0x3F800000),
    (2, 0x00000000, 0xFF800000), (2, 0x80000000, 0xFF800000), (2, 0xBF800000, 0x7FC00000),
    (2, 0x7F800000, 0x7F800000), (2, 0x3F800000, 0x00000000), (2, 0xFF800000, 0x7FC00000),
    (2, 0x7FC00001, 0x7FC00000),
    (3, 0x00000000, 0x3F800000), (3, 0x80000000, 0x3F800000), (3, 0xFF800000, 0x00000000),
    (3, 0x7F800000, 0x7F800000), (3, 0x42C80000, 0x7F800000), (3, 0xC2C80000, 0x00000000),
    (3, 0x7FC00000, 0x7FC00000), (3, 0x00000001, 0x3F800000),
]


def check_func_specials(book, harness):
    lines = [f"1 {op:x} {x:08x} 0 0\n" for op, x, _ in FUNC_SPECIALS]
    got = parse_words(run_harness(harness, "func_specials", lines))
    errors = [f"{tables.OP_NAMES[op]}({x:08x}) = {int(word):08x}, expected {expected:08x}"
              for (op, x, expected), word in zip(FUNC_SPECIALS, got) if int(word) != expected]
    book.record("func_special_values", not errors, f"{len(FUNC_SPECIALS)} cases" +
                "".join(f"\n      {error}" for error in errors))


FULL_RANGE = [(0x00800000, (0x7F800000 - 0x00800000) // 4099, 4099),
              (0x80800000, (0x7F800000 - 0x00800000) // 4099, 4099)]


EXP_RANGE = [(0x00800000, (0x43000000 - 0x00800000) // 257, 257),
             (0x80800000, (0x43000000 - 0x00800000) // 257, 257)]


def func_errors(op, inputs, got):
    """Error of each result against double precision, with over- and underflow bands."""
    argument = to_double(inputs)
    with np.errstate(all="ignore"):
        exact = (np.reciprocal, np.sqrt, np.log, np.exp)[op](argument)
    result = to_double(got)
    magnitude = np.abs(exact)
    band = 2.0**-20
    finite = np.isfinite(exact) & (magnitude > 2.0**-126 * (1 + band)) & \
        (magnitude < 2.0**128 * (1 - band)) & np.isfinite(argument) & (inputs & 0x7F800000 != 0)
    tiny = np.isfinite(argument) & (magnitude < 2.0**-126 * (1 - band)) & (inputs & 0x7F800000 != 0)
    huge = np.isfinite(argument) & (magnitude > 2.0**128 * (1 + band))
    if op in (tables.OP_SQRT, tables.OP_LOG):
        negative = (inputs >> 31) == 1
        finite &= ~negative
        tiny &= ~negative
        huge &= ~negative
    error = np.abs(result[finite] - exact[finite])
    relative = error / magnitude[finite]
    wrong_tiny = int(np.count_nonzero(got[tiny] & 0x7FFFFFFF))
    wrong_huge = int(np.count_nonzero((got[huge] & 0x7FFFFFFF) != 0x7F800000))
    return finite, exact[finite], error, relative, wrong_tiny + wrong_huge


def check_func_sweep(book, harness, op, sweeps):
    name = tables.OP_NAMES[op]
    inputs, got = func_sweep(harness, f"sweep_{name.lower()}", op, sweeps)
    finite, exact, error, relative, wrong_range = func_errors(op, inputs, got)
    if op == tables.OP_LOG:
        scaled = error / np.maximum(2.0**-21 * np.abs(exact), 2.0**-22)
        biased = (inputs[finite] >> 23) & 0xFF
        near = tables.log_near(biased, inputs[finite] & 0x7FFFFF)
        worst = float(scaled.max())
        detail = (f"{inputs.size} inputs, max relative {log2_text(relative.max())}, "
                  f"max absolute {log2_text(error.max())} "
                  f"(|log x| < 1: {log2_text(error[np.abs(exact) < 1].max())}), "
                  f"near 1 relative {log2_text(relative[near].max())}, "
                  f"error / bound {worst:.3f}, over/underflow errors {wrong_range}")
        ok = worst <= 1.0 and wrong_range == 0
    else:
        worst = float(relative.max())
        detail = (f"{inputs.size} inputs, max relative {log2_text(worst)} "
                  f"(limit 2^-21), over/underflow errors {wrong_range}")
        ok = worst <= 2.0**-21 and wrong_range == 0
    book.record(f"accuracy_{name.lower()}", ok, detail)
    book.figure(f"{name}: {detail}")

    expected = tables.func_eval(op, inputs, TABLES["func"]) & 0xFFFFFFFF
    differ = int(np.count_nonzero(expected != got))
    book.record(f"generator_model_{name.lower()}", differ == 0,
                f"{inputs.size} inputs, {differ} differ from the table generator's model")


def check_icdf(book, harness):
    count = 1 << 23
    text = run_harness(harness, "sweep_icdf", [f"7 00000000 {count:x} 200 0\n"])
    got = parse_words(text)
    u23 = np.arange(count, dtype=np.int64)
    quantile = NormalDist().inv_cdf
    exact = np.array([quantile((u + 0.5) / count) for u in range(count)])
    result = to_double(got)
    error = np.abs(result - exact)
    inner = np.abs(exact) < 4
    inner_max = float(error[inner].max())
    outer_max = float(error[~inner].max())
    odd = int(np.count_nonzero(got != (got[::-1] ^ 0x80000000)))
    monotonic = bool(np.all(np.diff(result) >= 0))
    ends = run_harness(harness, "icdf_ends", ["2 00000000 0 0 0\n", "2 ffffffff 0 0 0\n"])
    low, high = parse_words(ends)
    detail = (f"{count} draws, |Z| < 4: {log2_text(inner_max)} (limit 2^-16), "
              f"|Z| >= 4: {log2_text(outer_max)} (limit 2^-12), odd-symmetry breaks {odd}, "
              f"monotonic {monotonic}, Z(0)={int(low):08x}, Z(FFFFFFFF)={int(high):08x}")
    ok = inner_max <= 2.0**-16 and outer_max <= 2.0**-12 and odd == 0 and monotonic and \
        int(low) == int(high) ^ 0x80000000 and int(low) == int(got[0])
    book.record("accuracy_icdf", ok, detail)
    book.figure(f"ICDF: {detail}")

    expected = tables.icdf_eval(u23 << 9, TABLES["icdf"]) & 0xFFFFFFFF
    differ = int(np.count_nonzero(expected != got))
    book.record("generator_model_icdf", differ == 0,
                f"{count} draws, {differ} differ from the table generator's model")

# ============================================================================
# Main
# ============================================================================


TABLES = {}
CONTEXT = {}

# Worker processes. The sweeps are independent and each runs the harness as
# a process of its own, so they share the cores; the longest start first.
WORKERS = 4


def check_list(mantissas):
    """(name, check) in the order of the log; each check takes one Book."""
    harness = CONTEXT.get("harness")
    vectors = CONTEXT["vectors"]
    checks = []
    if harness is not None:
        checks = [
            ("fma_exact_rational", lambda book: check_fma(book, harness, vectors)),
            ("uniform_exact_and_endpoints", lambda book: check_uniform(book, harness)),
            ("taus88_step", lambda book: check_taus88(book, harness)),
            ("seed_word", lambda book: check_seed(book, harness)),
            ("func_special_values", lambda book: check_func_specials(book, harness)),
            ("accuracy_rcp", lambda book: check_func_sweep(
                book, harness, tables.OP_RCP, [(0x3F800000, mantissas, 1)] + FULL_RANGE)),
            ("accuracy_sqrt", lambda book: check_func_sweep(
                book, harness, tables.OP_SQRT, [(0x3F800000, 2 * mantissas, 1)] + FULL_RANGE)),
            ("accuracy_log", lambda book: check_func_sweep(
                book, harness, tables.OP_LOG, [(0x3F000000, 2 * mantissas, 1)] + FULL_RANGE)),
            ("accuracy_exp", lambda book: check_func_sweep(
                book, harness, tables.OP_EXP, EXP_RANGE + [(0x3F800000, mantissas, 1)])),
            ("accuracy_icdf", lambda book: check_icdf(book, harness)),
        ]
    checks.append(("fma_check_fails_on_mutant", lambda book: check_fma_mutant(book, vectors)))
    checks.append(("accuracy_check_fails_on_mutant", lambda book: check_accuracy_mutant(book)))
    return checks


def run_check(index):
    """Run one check of check_list in a worker; return its Book and time."""
    started = time.time()
    name, check = check_list(1 << 23)[index]
    book = Book()
    try:
        check(book)
    except (RuntimeError, OSError, ValueError, MemoryError) as error:
        book.record(name, False, f"did not run: {error}")
    if book.passed + book.failed == 0:
        book.record(name, False, "did not run: the check recorded no verdict")
    return book, time.time() - started


# Longest first, from the elapsed times of a serial run
LONG_CHECKS = ("accuracy_log", "accuracy_sqrt", "accuracy_exp", "accuracy_rcp", "accuracy_icdf",
               "fma_exact_rational", "fma_check_fails_on_mutant")


def main():
    started = time.time()
    BUILD.mkdir(parents=True, exist_ok=True)
    book = Book()
    TABLES["func"] = tables.build_func_table()
    TABLES["icdf"] = tables.build_icdf_table()

    try:
        CONTEXT["harness"] = build_harness(ROOT / "model", BUILD / "sim")
    except RuntimeError as error:
        book.record("harness_build", False, str(error))
    CONTEXT["vectors"] = fma_vectors(FMA_VECTORS, 2024)

    checks = check_list(1 << 23)
    names = [name for name, _ in checks]
    order = sorted(range(len(checks)),
                   key=lambda index: LONG_CHECKS.index(names[index])
                   if names[index] in LONG_CHECKS else len(LONG_CHECKS))

    # Forked workers inherit the tables, the harness and the vectors. A worker
    # that dies breaks the pool, and every check not yet returned then fails.
    results = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(min(WORKERS, len(checks)), mp_context=context) as pool:
        pending = {index: pool.submit(run_check, index) for index in order}
        for index, job in pending.items():
            try:
                results[index] = job.result()
            except Exception as error:
                failed = Book()
                failed.record(names[index], False, f"did not run: {type(error).__name__}: {error}")
                results[index] = (failed, 0.0)

    for index in range(len(checks)):
        book.merge(results[index][0])
    for line in book.lines:
        print(line)
    print("check times: " + ", ".join(f"{names[index]} {results[index][1]:.0f} s" for index in order))
    print(f"elapsed {time.time() - started:.0f} s")
    print(f"{book.passed} passed, {book.failed} failed")
    return 0 if book.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
