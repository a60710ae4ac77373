"""R19 format and directed rounding."""

import math
import struct
from fractions import Fraction

POS_INF = math.inf
NEG_INF = -math.inf

R19_ZERO = 0x00000
R19_POS_INF = 0x3FC00
R19_NEG_INF = 0x7FC00
R19_MAX = (254 << 10) | 0x3FF
R19_MIN_NORMAL = 1 << 10


def is_inf(value):
    return isinstance(value, float) and math.isinf(value)


def power_of_two(exponent):
    return Fraction(2) ** exponent


# FP32 helpers

def f32_bits(value):
    """FP32 encoding of a Python number, rounded to nearest."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def f32_value(bits):
    """Exact value of an FP32 encoding: a Fraction, or +-inf."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            raise ValueError("NaN input is outside the specification")
        return NEG_INF if sign else POS_INF
    if exponent == 0:
        magnitude = Fraction(fraction) * power_of_two(-149)
    else:
        magnitude = Fraction(fraction | (1 << 23)) * power_of_two(exponent - 150)
    return -magnitude if sign else magnitude


def f32_round_down(value):
    """Largest FP32 not above a finite value (normal range)."""
    bits = f32_bits(float(value))
    if Fraction(f32_float(bits)) > Fraction(value):
        bits = f32_step(bits, -1)
    return bits


def f32_round_up(value):
    bits = f32_bits(float(value))
    if Fraction(f32_float(bits)) < Fraction(value):
        bits = f32_step(bits, +1)
    return bits


def f32_step(bits, direction):
    """Neighbouring FP32 value in the given direction (finite nonzero input)."""
    value = f32_float(bits)
    if value == 0.0:
        return 0x00000001 if direction > 0 else 0x80000001
    toward_larger_magnitude = (value > 0) == (direction > 0)
    return bits + 1 if toward_larger_magnitude else bits - 1


# R19 decoding and ordering

def r19_value(bits):
    """Exact value of an R19 encoding: a Fraction, or +-inf."""
    sign = (bits >> 18) & 1
    exponent = (bits >> 10) & 0xFF
    fraction = bits & 0x3FF
    if exponent == 0xFF:
        if fraction:
            raise ValueError("R19 NaN")
        return NEG_INF if sign else POS_INF
    if exponent == 0:
        if fraction:
            raise ValueError("R19 exponent 0 with nonzero fraction")
        return Fraction(0)
    magnitude = Fraction(fraction | 1024) * power_of_two(exponent - 137)
    return -magnitude if sign else magnitude


def r19_key(bits):
    """Unsigned key whose order is the numeric order of R19 values."""
    if bits & (1 << 18):
        return ~bits & 0x7FFFF
    return (1 << 18) | (bits & 0x3FFFF)


def r19_str(bits):
    value = r19_value(bits)
    if is_inf(value):
        return "+inf" if value > 0 else "-inf"
    return repr(float(value))


# Directed rounding

def round_r19(value, up):
    """Round an exact value (Fraction or +-inf) to R19, toward +inf if up else toward -inf."""
    if is_inf(value):
        return R19_POS_INF if value > 0 else R19_NEG_INF
    value = Fraction(value)
    if value == 0:
        return R19_ZERO
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if power_of_two(exponent) > magnitude:
        exponent -= 1
    scaled = magnitude * power_of_two(10 - exponent)
    larger_magnitude = up != bool(sign)
    significand = math.ceil(scaled) if larger_magnitude else math.floor(scaled)
    if significand == 2048:
        significand = 1024
        exponent += 1
    if exponent > 127:
        return (sign << 18) | (R19_POS_INF if larger_magnitude else R19_MAX)
    if exponent < -126:
        return (sign << 18) | R19_MIN_NORMAL if larger_magnitude else R19_ZERO
    return (sign << 18) | ((exponent + 127) << 10) | (significand - 1024)


def rd19(value):
    return round_r19(value, up=False)


def ru19(value):
    return round_r19(value, up=True)


def f32_to_r19_down(bits):
    return rd19(f32_value(bits))


def f32_to_r19_up(bits):
    return ru19(f32_value(bits))
