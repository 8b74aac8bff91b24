# ----------------------------------------------------------------------------
# fp32_reference.py   Exact rational reference for FP32 checks
# ----------------------------------------------------------------------------

from fractions import Fraction

CANONICAL_NAN = 0x7FC00000


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, exponent, fraction = fields(x)
    return exponent == 0xFF and fraction != 0


def is_inf(x):
    _, exponent, fraction = fields(x)
    return exponent == 0xFF and fraction == 0


def is_zero(x):
    return fields(x)[1] == 0


def value(x):
    """Exact value of a finite, non-flushed encoding."""
    sign, exponent, fraction = fields(x)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def round_fp32(exact):
    """Round a non-zero Fraction to FP32, nearest even, flush below 2^-126."""
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def fma_reference(a, b, c, negate_product, negate_addend):
    product_sign = (a >> 31) ^ (b >> 31) ^ negate_product
    addend_sign = (c >> 31) ^ negate_addend
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and addend_sign != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if is_inf(c):
        return (addend_sign << 31) | 0x7F800000
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return (product_sign & addend_sign) << 31
    product = Fraction(0) if product_zero else abs(value(a) * value(b))
    addend = Fraction(0) if is_zero(c) else abs(value(c))
    exact = (-product if product_sign else product) + (-addend if addend_sign else addend)
    if exact == 0:
        return 0
    return round_fp32(exact)


def float_bits_value(x):
    """Exact value of any finite encoding read with subnormals flushed."""
    if is_zero(x):
        return Fraction(0)
    return value(x)
