# ============================================================================
# arith.py   Fixed-point functions shared by the model units
# ============================================================================

import math


def wrap(value, bits):
    modulus = 1 << bits
    value &= modulus - 1
    if value >> (bits - 1):
        return value - modulus
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def isqrt(value):
    return math.isqrt(value)


def field(value, bits):
    return value & ((1 << bits) - 1)
