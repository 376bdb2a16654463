"""Chirp generator and multiplier"""

import math

import numpy as np

from .fixed import MASK48, as_int, q15, rnd, sat16, to_signed

PHASE_BITS = 48
INDEX_BITS = 12
POINTS = 256

OFFSET_BITS = 16
D3_BITS = 24
D2_BITS = 40
D1_BITS = 48


def pack_seed(d1, d2, d3, offset):
    """Pack a 128-bit seed word from d1 (48 bits), d2 (signed 40), d3 (signed 24) and the fold offset."""
    if not -(1 << (D3_BITS - 1)) <= d3 < (1 << (D3_BITS - 1)):
        raise ValueError(f"d3 = {d3} does not fit {D3_BITS} signed bits")
    if not -(1 << (D2_BITS - 1)) <= d2 < (1 << (D2_BITS - 1)):
        raise ValueError(f"d2 = {d2} does not fit {D2_BITS} signed bits")
    if not 0 <= offset < (1 << OFFSET_BITS):
        raise ValueError(f"fold offset {offset} does not fit {OFFSET_BITS} bits")
    word = offset
    word |= (d3 & ((1 << D3_BITS) - 1)) << 16
    word |= (d2 & ((1 << D2_BITS) - 1)) << 40
    word |= (d1 & MASK48) << 80
    return word


def unpack_seed(word):
    """Return (d1, d2, d3, offset) of a seed word, d1 to d3 as 48-bit register values."""
    word = int(word)
    offset = word & 0xFFFF
    d3 = to_signed((word >> 16) & ((1 << D3_BITS) - 1), D3_BITS) & MASK48
    d2 = to_signed((word >> 40) & ((1 << D2_BITS) - 1), D2_BITS) & MASK48
    d1 = (word >> 80) & MASK48
    return d1, d2, d3, offset


def seed_beats(word):
    """Split a seed word into its four 32-bit beats, beat 0 first."""
    return [(int(word) >> (32 * beat)) & 0xFFFFFFFF for beat in range(4)]


def recurrence(d1, d2, d3, points=POINTS):
    """Run the 48-bit recurrence from P = 0 and return P for every spectrum position.

    d1 to d3 are the 48-bit register values (mod 2^48). The closed form
    P(q) = d1 q + d2 C(q, 2) + d3 C(q, 3) mod 2^48 equals the register loop.
    """
    q = np.arange(points, dtype=np.int64)
    d1 = to_signed(int(d1) & MASK48, PHASE_BITS)
    d2 = to_signed(int(d2) & MASK48, PHASE_BITS)
    d3 = to_signed(int(d3) & MASK48, PHASE_BITS)
    pairs = q * (q - 1) // 2
    triples = q * (q - 1) * (q - 2) // 6
    total = (d1 & MASK48) * q & MASK48
    total = (total + _product48(d2, pairs)) & MASK48
    total = (total + _product48(d3, triples)) & MASK48
    return total


def _product48(value, count):
    # Split the multiplicand in 24-bit halves so that no product leaves int64
    low = (value & 0xFFFFFF) * count
    high = (((value >> 24) & 0xFFFFFF) * count) & 0xFFFFFF
    return (low + (high << 24)) & MASK48


def recurrence_loop(d1, d2, d3, points=POINTS):
    """Run the recurrence register by register, as a cross-check of recurrence()."""
    phase, first, second, third = 0, int(d1) & MASK48, int(d2) & MASK48, int(d3) & MASK48
    values = []
    for _ in range(points):
        values.append(phase)
        phase = (phase + first) & MASK48
        first = (first + second) & MASK48
        second = (second + third) & MASK48
    return np.array(values, dtype=np.int64)


def phase_index(phase):
    """Return p12 = rnd(P, 36) mod 4096."""
    return rnd(phase, PHASE_BITS - INDEX_BITS) & ((1 << INDEX_BITS) - 1)


def _chirp_table():
    index = np.arange(1 << INDEX_BITS)
    angle = 2.0 * np.pi * index / (1 << INDEX_BITS)
    cosine = np.array([q15(math.cos(value)) for value in angle], dtype=np.int64)
    sine = np.array([q15(math.sin(value)) for value in angle], dtype=np.int64)
    return cosine, sine


CHIRP_COS, CHIRP_SIN = _chirp_table()


def chirp_values(seed_word):
    """Return (p12, c, s) over the 256 spectrum positions for a seed word."""
    d1, d2, d3, _ = unpack_seed(seed_word)
    index = phase_index(recurrence(d1, d2, d3))
    return index, CHIRP_COS[index], CHIRP_SIN[index]


def chirp_multiply(re, im, cosine, sine):
    """Multiply (re, im) by (c, s), rounding and saturating each part."""
    re = as_int(re)
    im = as_int(im)
    return sat16(rnd(re * cosine - im * sine, 15)), sat16(rnd(re * sine + im * cosine, 15))


def chirp_pass(re, im, seed_word):
    """Chirp a spectrum in ascending order and return the inverse pass input.

    re, im hold spectrum positions 0 to 255 (bin q - 128 at q) along the last
    axis. The result at position q is the inverse input at stream position q.
    """
    _, cosine, sine = chirp_values(seed_word)
    return chirp_multiply(re, im, cosine, sine)
