"""Streaming FFT pass"""

import math

import numpy as np

from .fixed import as_int, bitrev8, neg16, q15, rnd, sat16

POINTS = 256
STAGES = 8


def _bit(position, index):
    return (position >> index) & 1


def stage_twiddles(stage):
    """Return (M, e) arrays over the 256 stream positions for the rotation after a stage.

    M is 0 where the stage has no rotation.
    """
    p = np.arange(POINTS)
    if stage in (1, 5):
        top = 7 if stage == 1 else 3
        return np.full(POINTS, 4), _bit(p, top) * _bit(p, top - 1)
    if stage in (2, 6):
        top = 7 if stage == 2 else 3
        return np.full(POINTS, 8), _bit(p, top - 2) * (_bit(p, top) + 2 * _bit(p, top - 1))
    if stage in (3, 7):
        top = 7 if stage == 3 else 3
        upper = _bit(p, top) + 2 * _bit(p, top - 1) + 4 * _bit(p, top - 2)
        return np.full(POINTS, 16), _bit(p, top - 3) * upper
    if stage == 4:
        upper = _bit(p, 7) + 2 * _bit(p, 6) + 4 * _bit(p, 5) + 8 * _bit(p, 4)
        return np.full(POINTS, 256), (p % 16) * upper
    return np.zeros(POINTS, dtype=np.int64), np.zeros(POINTS, dtype=np.int64)


def twiddle_constant(m, e):
    """Return (c, s) = (q15(cos t), q15(sin t)) for t = 2 pi e / M."""
    angle = 2.0 * math.pi * e / m
    return q15(math.cos(angle)), q15(math.sin(angle))


def _build_tables():
    tables = []
    for stage in range(1, STAGES + 1):
        m, e = stage_twiddles(stage)

        # Mark exact quarter turns, and -1 where q15 constants apply
        quarter = np.full(POINTS, -1, dtype=np.int64)
        cosine = np.zeros(POINTS, dtype=np.int64)
        sine = np.zeros(POINTS, dtype=np.int64)
        for position in range(POINTS):
            if m[position] == 0 or e[position] == 0:
                quarter[position] = 0
            elif (4 * e[position]) % m[position] == 0:
                quarter[position] = (4 * e[position] // m[position]) % 4
            else:
                cosine[position], sine[position] = twiddle_constant(int(m[position]), int(e[position]))
        tables.append((quarter, cosine, sine))
    return tables


TABLES = _build_tables()


def stage_scales(scale_bits, stage):
    """Tell whether a stage halves for the 4-bit scale field of its direction."""
    if stage == 1:
        return True
    bit = {2: 0, 3: 0, 4: 1, 5: 1, 6: 2, 7: 2, 8: 3}[stage]
    return bool((scale_bits >> bit) & 1)


def rotate_quarter(a, b, quarter, inverse):
    """Rotate by quarter turns, exactly, with saturated negation."""
    turn = quarter if inverse else (-quarter) % 4
    if turn == 0:
        return a, b
    if turn == 1:
        return neg16(b), a
    if turn == 2:
        return neg16(a), neg16(b)
    return b, neg16(a)


def rotate_q15(a, b, cosine, sine, inverse):
    """Rotate by q15 constants, rounding and saturating each part."""
    if inverse:
        return sat16(rnd(a * cosine - b * sine, 15)), sat16(rnd(b * cosine + a * sine, 15))
    return sat16(rnd(a * cosine + b * sine, 15)), sat16(rnd(b * cosine - a * sine, 15))


def _rotate(re, im, stage, inverse):
    quarter, cosine, sine = TABLES[stage - 1]
    out_re, out_im = rotate_q15(re, im, cosine, sine, inverse)
    for turn in range(4):
        select = quarter == turn
        if not select.any():
            continue
        turn_re, turn_im = rotate_quarter(re, im, turn, inverse)
        out_re = np.where(select, turn_re, out_re)
        out_im = np.where(select, turn_im, out_im)
    return out_re, out_im


def _butterfly(re, im, stage, halve):
    delay = POINTS >> stage
    shape = re.shape[:-1] + (POINTS // (2 * delay), 2, delay)
    re = re.reshape(shape)
    im = im.reshape(shape)
    sum_re = re[..., 0, :] + re[..., 1, :]
    sum_im = im[..., 0, :] + im[..., 1, :]
    diff_re = re[..., 0, :] - re[..., 1, :]
    diff_im = im[..., 0, :] - im[..., 1, :]
    if halve:
        parts = [sat16(rnd(part, 1)) for part in (sum_re, diff_re, sum_im, diff_im)]
    else:
        parts = [sat16(part) for part in (sum_re, diff_re, sum_im, diff_im)]
    out_re = np.stack(parts[0:2], axis=-2).reshape(shape[:-3] + (POINTS,))
    out_im = np.stack(parts[2:4], axis=-2).reshape(shape[:-3] + (POINTS,))
    return out_re, out_im


def fft_pass(re, im, inverse, scale_bits):
    """Run one 256-point pass of the pipeline, bit for bit.

    re, im hold 16-bit samples in natural order along the last axis (leading
    axes are independent frames). inverse selects exp(+i t) rotations, and
    scale_bits is the 4-bit scale field of the direction. Returns (re, im)
    in output stream order: position m holds bin bitrev8(m).
    """
    re = as_int(re)
    im = as_int(im)
    if re.shape[-1] != POINTS or im.shape != re.shape:
        raise ValueError("fft_pass needs two arrays of 256 samples along the last axis")
    for stage in range(1, STAGES + 1):
        re, im = _butterfly(re, im, stage, stage_scales(scale_bits, stage))
        if stage != STAGES:
            re, im = _rotate(re, im, stage, inverse)
    return re, im


STREAM_TO_BIN = bitrev8(np.arange(POINTS))


def fft_natural(re, im, inverse, scale_bits):
    """Run fft_pass and return the bins in natural order (bin k at index k)."""
    out_re, out_im = fft_pass(re, im, inverse, scale_bits)
    natural_re = np.empty_like(out_re)
    natural_im = np.empty_like(out_im)
    natural_re[..., STREAM_TO_BIN] = out_re
    natural_im[..., STREAM_TO_BIN] = out_im
    return natural_re, natural_im


def scale_factor(scale_bits):
    """Return the divisor that a pass applies for a 4-bit scale field."""
    return 1 << sum(stage_scales(scale_bits, stage) for stage in range(1, STAGES + 1))
