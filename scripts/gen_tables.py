#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_tables.py   Coefficient tables of the function and inverse-normal units
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path
from statistics import NormalDist

import numpy as np

# ============================================================================
# Formats
# ============================================================================

INDEX_BITS = 7
SEGMENTS = 1 << INDEX_BITS
OFFSET_BITS = 16
FRACTION = 28

FUNC_WIDTHS = (30, 23, 16)

OP_RCP = 0
OP_SQRT = 1
OP_LOG = 2
OP_EXP = 3
OP_NAMES = ("RCP", "SQRT", "LOG", "EXP")

LN2_32 = round(math.log(2.0) * 2**32)
LOG2E_32 = round(math.log2(math.e) * 2**32)
THIRD_16 = round(2**16 / 3)

ICDF_SUB_BITS = 4
ICDF_GROUPS = 19
ICDF_ENTRIES = ICDF_GROUPS << ICDF_SUB_BITS
ICDF_ADDRESS_BITS = 5 + ICDF_SUB_BITS
ICDF_FRACTION = 23
ICDF_WIDTHS = (27, 20, 14)

CANONICAL_NAN = 0x7FC00000

# ============================================================================
# Integer evaluation
# ============================================================================


def poly(c0, c1, c2, offset):
    """Quadratic of the table entry at a 16-bit offset, floor shifts."""
    square = ((offset >> 2) * (offset >> 2)) >> 12
    return c0 + ((c1 * offset) >> 16) + ((c2 * square) >> 16)


def leading_one(value):
    """Index of the highest set bit of each positive int64."""
    value = np.asarray(value, dtype=np.int64)
    lead = np.zeros(value.shape, dtype=np.int64)
    for step in (32, 16, 8, 4, 2, 1):
        high = (value >> (lead + step)) != 0
        lead = np.where(high, lead + step, lead)
    return lead


def round_pack(sign, magnitude, scale):
    """Round magnitude * 2^scale to FP32 (nearest even), flush and overflow."""
    sign = np.asarray(sign, dtype=np.int64)
    magnitude = np.asarray(magnitude, dtype=np.int64)
    scale = np.broadcast_to(np.asarray(scale, dtype=np.int64), magnitude.shape)
    lead = leading_one(magnitude)
    exponent = lead + scale
    shift = np.maximum(lead - 23, 0)
    mantissa = np.where(lead > 23, magnitude >> shift, magnitude << np.maximum(23 - lead, 0))
    guard = np.where(shift > 0, (magnitude >> np.maximum(shift - 1, 0)) & 1, 0)
    sticky_mask = (np.int64(1) << np.maximum(shift - 1, 0)) - 1
    sticky = (magnitude & sticky_mask) != 0
    round_up = (guard == 1) & (sticky | ((mantissa & 1) == 1))
    mantissa = mantissa + round_up
    carry = mantissa >> 24
    mantissa = np.where(carry == 1, mantissa >> 1, mantissa)
    exponent = exponent + carry
    biased = exponent + 127
    packed = (sign << 31) | (np.clip(biased, 0, 255) << 23) | (mantissa & 0x7FFFFF)
    packed = np.where(biased >= 255, (sign << 31) | 0x7F800000, packed)
    packed = np.where(biased <= 0, sign << 31, packed)
    return packed


def unpack(x):
    x = np.asarray(x, dtype=np.int64)
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def rcp_address(biased, fraction):
    return fraction >> (23 - INDEX_BITS), (fraction >> (7 - INDEX_BITS)) & 0xFFFF


def sqrt_address(biased, fraction):
    upper = 1 - (biased & 1)
    index = (upper << (INDEX_BITS - 1)) | (fraction >> (24 - INDEX_BITS))
    return index, (fraction >> (8 - INDEX_BITS)) & 0xFFFF


def log_address(biased, fraction):
    return rcp_address(biased, fraction)


def exp_fixed(sign, biased, fraction):
    """x * log2(e) as a signed fixed-point number with 26 fraction bits."""
    mantissa = (np.int64(1) << 23) | fraction
    shift = 156 - biased
    magnitude = np.where(shift < 57, (mantissa * LOG2E_32) >> np.minimum(shift, 56), 0)
    return np.where(sign == 1, -magnitude, magnitude)


def exp_address(fixed):
    rest = fixed & ((1 << 26) - 1)
    return rest >> (26 - INDEX_BITS), (rest >> (10 - INDEX_BITS)) & 0xFFFF


def log_near(biased, fraction):
    return ((biased == 127) & (fraction < (1 << 16))) | \
           ((biased == 126) & (fraction >= (1 << 23) - (1 << 16)))


def func_eval(op, x, table):
    """Bit-exact function unit on an array of FP32 encodings."""
    x = np.asarray(x, dtype=np.int64)
    sign, biased, fraction = unpack(x)
    zero = biased == 0
    inf = (biased == 255) & (fraction == 0)
    nan = (biased == 255) & (fraction != 0)
    c0, c1, c2 = (table[op][:, k] for k in range(3))

    if op == OP_RCP:
        index, offset = rcp_address(biased, fraction)
        value = poly(c0[index], c1[index], c2[index], offset)
        result = round_pack(sign, np.maximum(value, 1), 99 - biased)
        result = np.where(inf, sign << 31, result)
        result = np.where(zero, (sign << 31) | 0x7F800000, result)

    elif op == OP_SQRT:
        index, offset = sqrt_address(biased, fraction)
        upper = 1 - (biased & 1)
        value = poly(c0[index], c1[index], c2[index], offset)
        result = round_pack(0, np.maximum(value, 1), ((biased - 127 - upper) >> 1) - FRACTION)
        result = np.where(inf & (sign == 0), 0x7F800000, result)
        result = np.where((sign == 1) & ~zero, CANONICAL_NAN, result)
        result = np.where(zero, sign << 31, result)

    elif op == OP_LOG:
        index, offset = log_address(biased, fraction)
        upper = fraction >> 22
        value = poly(c0[index], c1[index], c2[index], offset)
        total = (biased - 127 + upper) * LN2_32 + (value << 4)
        main = round_pack((total < 0).astype(np.int64), np.maximum(np.abs(total), 1), -32)
        below = (biased == 126).astype(np.int64)
        distance = np.where(below == 1, (1 << 23) - fraction, fraction << 1)
        square = ((distance >> 3) * (distance >> 3)) >> 12
        series = np.where(below == 1, distance << 1, -(distance << 1)) + ((square * THIRD_16) >> 20)
        near_value = distance * ((1 << 26) + series)
        near = round_pack(below, np.maximum(near_value, 1), -50)
        near = np.where(distance == 0, 0, near)
        result = np.where(log_near(biased, fraction), near, main)
        result = np.where(inf & (sign == 0), 0x7F800000, result)
        result = np.where((sign == 1) & ~zero, CANONICAL_NAN, result)
        result = np.where(zero, 0xFF800000, result)

    else:
        large = biased >= 134
        fixed = exp_fixed(sign, np.minimum(biased, 133), fraction)
        index, offset = exp_address(fixed)
        value = poly(c0[index], c1[index], c2[index], offset)
        result = round_pack(0, np.maximum(value, 1), (fixed >> 26) - FRACTION)
        result = np.where(large, np.where(sign == 1, 0, 0x7F800000), result)
        result = np.where(inf & (sign == 1), 0, result)
        result = np.where(zero, 0x3F800000, result)

    return np.where(nan, CANONICAL_NAN, result)


def icdf_address(k):
    k = np.asarray(k, dtype=np.int64)
    u23 = (k >> 9) & 0x7FFFFF
    upper = u23 >> 22
    folded = np.where(upper == 1, ~u23 & 0x3FFFFF, u23 & 0x3FFFFF)
    lead = leading_one(np.maximum(folded, 1))
    zeros = 21 - lead
    normalized = (folded << zeros) & 0x3FFFFF
    deep = folded < 16
    group = np.where(deep, ICDF_GROUPS - 1, zeros)
    sub = np.where(deep, folded, (normalized >> 17) & 15)
    offset = np.where(deep, 0, (normalized >> 1) & 0xFFFF)
    return upper, folded, (group << ICDF_SUB_BITS) | sub, offset


def icdf_eval(k, table):
    upper, _, index, offset = icdf_address(k)
    value = poly(table[index, 0], table[index, 1], table[index, 2], offset)
    return round_pack(1 - upper, np.maximum(value, 1), -ICDF_FRACTION)

# ============================================================================
# Fitting
# ============================================================================


def fit_segment(target_low, target_high, offsets, weight_positions):
    """Coefficients of one segment from target values at both ends of each offset."""
    t = (offsets + 0.5) / 65536.0
    middle = 0.5 * (target_low + target_high)
    chebyshev = 1.0 / np.sqrt(np.maximum(1e-6, 1.0 - (2.0 * weight_positions - 1.0) ** 2))
    quadratic = np.polyfit(t, middle, 2, w=np.sqrt(chebyshev))
    c2 = int(round(quadratic[0]))
    square = ((offsets >> 2) * (offsets >> 2)) >> 12
    rest = middle - ((c2 * square) >> 16)
    linear = np.polyfit(offsets / 65536.0, rest, 1, w=np.sqrt(chebyshev))
    c1 = int(round(linear[0]))
    base = ((c1 * offsets) >> 16) + ((c2 * square) >> 16)
    high = np.max(np.maximum(target_low, target_high) - base)
    low = np.min(np.minimum(target_low, target_high) - base)
    c0 = int(math.floor(0.5 * (high + low) + 0.5))
    return c0, c1, c2


def func_target(op, index, position):
    """Function value, scaled by 2^28, at a position in [0, 1) of a segment."""
    if op == OP_RCP:
        return 2.0**FRACTION / (1.0 + (index + position) / SEGMENTS)
    if op == OP_SQRT:
        upper = index >> (INDEX_BITS - 1)
        half = SEGMENTS >> 1
        mantissa = 1.0 + ((index & (half - 1)) + position) / half
        return 2.0**FRACTION * np.sqrt(mantissa * (2.0 if upper else 1.0))
    if op == OP_LOG:
        mantissa = 1.0 + (index + position) / SEGMENTS
        shift = math.log(2.0) if index >= SEGMENTS // 2 else 0.0
        return 2.0**FRACTION * (np.log(mantissa) - shift)
    return 2.0**FRACTION * np.exp2((index + position) / SEGMENTS)


# Fraction bits below the 16-bit offset that each operation drops
FUNC_DROPPED = {OP_RCP: 7 - INDEX_BITS, OP_SQRT: 8 - INDEX_BITS,
                OP_LOG: 7 - INDEX_BITS, OP_EXP: 10 - INDEX_BITS}


def build_func_table():
    offsets = np.arange(1 << OFFSET_BITS, dtype=np.int64)
    table = np.zeros((4, SEGMENTS, 3), dtype=np.int64)
    for op in range(4):
        spread = 1.0 - 2.0 ** -FUNC_DROPPED[op]
        for index in range(SEGMENTS):
            low = func_target(op, index, offsets / 65536.0)
            high = func_target(op, index, (offsets + spread) / 65536.0)
            table[op, index] = fit_segment(low, high, offsets, (offsets + 0.5) / 65536.0)
    return table


def normal_quantile(q):
    quantile = NormalDist().inv_cdf
    return np.array([quantile(float(p)) for p in np.atleast_1d(q)])


def build_icdf_table():
    table = np.zeros((ICDF_ENTRIES, 3), dtype=np.int64)
    folded = np.arange(1 << 22, dtype=np.int64)
    k = folded << 9
    _, _, index, offset = icdf_address(k)
    target = -normal_quantile((folded + 0.5) / 2.0**23) * 2.0**ICDF_FRACTION
    for entry in range(ICDF_ENTRIES):
        members = index == entry
        if not members.any():
            continue
        entry_offsets = offset[members]
        entry_target = target[members]
        distinct = np.unique(entry_offsets)
        if distinct.size == 1:
            table[entry] = (int(round(entry_target.mean())), 0, 0)
            continue
        if distinct.size == 2:
            slope = (entry_target[entry_offsets == distinct[1]].mean() -
                     entry_target[entry_offsets == distinct[0]].mean()) * 65536.0 / distinct[1]
            c1 = int(round(slope))
            c0 = int(round(np.mean(entry_target - ((c1 * entry_offsets) >> 16))))
            table[entry] = (c0, c1, 0)
            continue
        span = entry_offsets.max() + 1
        table[entry] = fit_segment(entry_target, entry_target, entry_offsets,
                                   (entry_offsets + 0.5) / span)
    return table

# ============================================================================
# Output files
# ============================================================================


def entry_word(coefficients, widths):
    word = 0
    for value, bits in zip(coefficients, widths):
        word = (word << bits) | (int(value) & ((1 << bits) - 1))
    return word


def check_range(name, table, widths):
    for column, bits in enumerate(widths):
        values = table[..., column]
        limit = 1 << (bits - 1)
        if values.min() < -limit or values.max() >= limit:
            sys.exit(f"{name}: coefficient c{column} out of {bits}-bit range")


def banner(name, description, comment="//"):
    rule = comment + " " + "-" * (78 - len(comment))
    return f"{rule}\n{comment} {name}   {description}\n{rule}\n"


def func_rows(table):
    for op in range(4):
        for index in range(SEGMENTS):
            yield (op << INDEX_BITS) | index, entry_word(table[op, index], FUNC_WIDTHS)


def icdf_rows(table):
    for address in range(ICDF_ENTRIES):
        yield address, entry_word(table[address], ICDF_WIDTHS)


def case_lines(address_bits, widths, rows, action):
    address_digits = (address_bits + 3) // 4
    entry_bits = sum(widths)
    entry_digits = (entry_bits + 3) // 4
    for address, word in rows:
        yield (f"      {address_bits}'h{address:0{address_digits}x}: "
               f"{action} {entry_bits}'h{word:0{entry_digits}x};")


def rom_module(name, description, address_bits, widths, rows, ports, address_lines):
    entry_bits = sum(widths)
    c0_bits, c1_bits, c2_bits = widths
    lines = [banner(f"{name}.sv", description),
             f"module {name} (",
             *ports,
             f"  output logic [{c0_bits - 1}:0] c0,",
             f"  output logic [{c1_bits - 1}:0] c1,",
             f"  output logic [{c2_bits - 1}:0] c2",
             ");\n",
             *address_lines,
             f"  logic [{entry_bits - 1}:0] entry;\n",
             "  always_comb begin",
             "    case (address)",
             *case_lines(address_bits, widths, rows, "entry ="),
             "      default: entry = '0;",
             "    endcase",
             "  end\n",
             f"  assign c0 = entry[{entry_bits - 1}:{c1_bits + c2_bits}];",
             f"  assign c1 = entry[{c1_bits + c2_bits - 1}:{c2_bits}];",
             f"  assign c2 = entry[{c2_bits - 1}:0];\n",
             "endmodule"]
    return "\n".join(lines) + "\n"


def func_module(table):
    ports = ["  input  logic [1:0] op,",
             f"  input  logic [{INDEX_BITS - 1}:0] index,"]
    address_lines = [f"  logic [{INDEX_BITS + 1}:0] address;\n",
                     "  assign address = {op, index};\n"]
    return rom_module("mce_func_table", "Function coefficient ROM, generated by scripts/gen_tables.py",
                      INDEX_BITS + 2, FUNC_WIDTHS, func_rows(table), ports, address_lines)


def icdf_module(table):
    ports = [f"  input  logic [{ICDF_ADDRESS_BITS - 1}:0] address,"]
    return rom_module("mce_icdf_table", "Inverse-normal coefficient ROM, generated by scripts/gen_tables.py",
                      ICDF_ADDRESS_BITS, ICDF_WIDTHS, icdf_rows(table), ports, [])


def table_function(name, address_bits, widths, rows):
    return "\n".join([
        f"  function automatic logic [{sum(widths) - 1}:0] {name}"
        f"(input logic [{address_bits - 1}:0] address);",
        "    case (address)",
        *case_lines(address_bits, widths, rows, "return"),
        "      default: return '0;",
        "    endcase",
        "  endfunction"])


def table_package(func_table, icdf_table):
    parts = [banner("mce_table_pkg.sv", "Model coefficient tables, generated by scripts/gen_tables.py"),
             "package mce_table_pkg;\n",
             table_function("func_table_entry", INDEX_BITS + 2, FUNC_WIDTHS, func_rows(func_table)),
             "",
             table_function("icdf_table_entry", ICDF_ADDRESS_BITS, ICDF_WIDTHS,
                            icdf_rows(icdf_table)),
             "",
             "endpackage"]
    return "\n".join(parts) + "\n"

# ============================================================================
# Accuracy summary
# ============================================================================


def bits_to_double(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32).astype(np.float64)


def summary(func_table, icdf_table):
    mantissas = np.arange(1 << 23, dtype=np.int64)
    sweeps = {
        OP_RCP: (127 << 23) | mantissas,
        OP_SQRT: np.concatenate(((127 << 23) | mantissas, (128 << 23) | mantissas)),
        OP_LOG: np.concatenate(((126 << 23) | mantissas, (127 << 23) | mantissas,
                                (200 << 23) | mantissas[::64], (20 << 23) | mantissas[::64])),
        OP_EXP: np.concatenate([(sign << 31) | (biased << 23) | mantissas[::256]
                                for sign in (0, 1) for biased in range(100, 133)]),
    }
    for op, x in sweeps.items():
        got = bits_to_double(func_eval(op, x, func_table))
        argument = bits_to_double(x)
        exact = (np.reciprocal, np.sqrt, np.log, np.exp)[op](argument)
        finite = (np.abs(exact) > 2.0**-126) & (np.abs(exact) < 2.0**127)
        error = np.abs(got[finite] - exact[finite])
        relative = error / np.abs(exact[finite])
        text = f"{OP_NAMES[op]:5s} max relative error 2^{math.log2(relative.max()):.2f}"
        if op == OP_LOG:
            limit = np.maximum(2.0**-21 * np.abs(exact[finite]), 2.0**-22)
            text += f", largest error / limit {(error / limit).max():.3f}"
        print(text)
    k = np.arange(1 << 23, dtype=np.int64) << 9
    got = bits_to_double(icdf_eval(k, icdf_table))
    exact = normal_quantile(((k >> 9) + 0.5) / 2.0**23)
    error = np.abs(got - exact)
    inner = np.abs(exact) < 4
    print(f"ICDF  max absolute error 2^{math.log2(error[inner].max()):.2f} for |Z| < 4, "
          f"2^{math.log2(error[~inner].max()):.2f} beyond")

# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Write the coefficient tables.")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent,
                        help="repository root that receives rtl/ and model/")
    parser.add_argument("--summary", action="store_true",
                        help="print the accuracy of the tables over dense sweeps")
    arguments = parser.parse_args()

    func_table = build_func_table()
    icdf_table = build_icdf_table()
    check_range("function table", func_table, FUNC_WIDTHS)
    check_range("inverse-normal table", icdf_table, ICDF_WIDTHS)

    (arguments.root / "rtl" / "mce_func_table.sv").write_text(func_module(func_table))
    (arguments.root / "rtl" / "mce_icdf_table.sv").write_text(icdf_module(icdf_table))
    (arguments.root / "model" / "mce_table_pkg.sv").write_text(
        table_package(func_table, icdf_table))

    if arguments.summary:
        summary(func_table, icdf_table)


if __name__ == "__main__":
    main()
