"""Fixed-point helpers"""

import math

import numpy as np

INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1
INT8_MIN = -(1 << 7)
INT8_MAX = (1 << 7) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
MASK48 = (1 << 48) - 1


def as_int(x):
    """Return x as a numpy int64 array."""
    return np.asarray(x, dtype=np.int64)


def rnd(x, n):
    """Round half up: floor((x + 2^(n-1)) / 2^n), and x itself for n = 0."""
    x = as_int(x)
    if n == 0:
        return x.copy()
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    """Clamp x to the signed range of the given width."""
    low = -(1 << (bits - 1))
    return np.clip(as_int(x), low, -low - 1)


def sat16(x):
    """Clamp to the signed 16-bit range."""
    return np.clip(as_int(x), INT16_MIN, INT16_MAX)


def sat8(x):
    """Clamp to the signed 8-bit range."""
    return np.clip(as_int(x), INT8_MIN, INT8_MAX)


def sat32(x):
    """Clamp to the signed 32-bit range."""
    return np.clip(as_int(x), INT32_MIN, INT32_MAX)


def round_away(v):
    """Round a float to the nearest integer, halves away from zero."""
    magnitude = math.floor(abs(v) + 0.5)
    return -magnitude if v < 0 else magnitude


def q15(v):
    """Return v * 32767 rounded to the nearest integer, halves away from zero.

    Accepts a float or an array of floats and returns an int or int64 array.
    """
    if np.ndim(v) == 0:
        return round_away(float(v) * 32767.0)
    scaled = np.asarray(v, dtype=np.float64) * 32767.0
    return (np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)).astype(np.int64)


def neg16(x):
    """Negate with saturation, so that -32768 becomes 32767."""
    return sat16(-as_int(x))


def bitrev(value, bits):
    """Reverse the low bits of an integer or integer array."""
    value = as_int(value)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def bitrev8(value):
    """Reverse the low eight bits."""
    return bitrev(value, 8)


def to_signed(value, bits):
    """Interpret the low bits of an unsigned integer or array as two's complement."""
    if np.ndim(value) == 0 and not isinstance(value, np.ndarray):
        value = int(value) & ((1 << bits) - 1)
        return value - (1 << bits) if value >> (bits - 1) else value
    value = as_int(value) & ((1 << bits) - 1)
    return np.where(value >> (bits - 1) != 0, value - (1 << bits), value)
