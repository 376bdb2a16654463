"""Dedispersion chirp seeds"""

import numpy as np

from .chirp import D2_BITS, D3_BITS, MASK48, pack_seed, phase_index, recurrence

SUB_BAND = 200e6
CHANNELS = 512
CHANNEL_WIDTH = SUB_BAND / CHANNELS
SAMPLE_TIME = 1.0 / CHANNEL_WIDTH
POINTS = 256
BIN_WIDTH = CHANNEL_WIDTH / POINTS
OVERLAP = 64

# Dispersion constant in Hz^2 s per unit DM (pc cm^-3)
DISPERSION = 1.0e12 / 2.41e-4

# Keep the centre of the channel 32 samples late, so that the whole
# dedispersion response lies within the 64-sample overlap
FILTER_DELAY = OVERLAP // 2

F0_MIN = 1.2e9
F0_MAX = 50e9
PHASE_BOUND = 2.0 ** -12


def bin_frequency(q):
    """Baseband frequency in Hz of spectrum position q (bin q - 128)."""
    return (np.asarray(q, dtype=np.float64) - POINTS // 2) * BIN_WIDTH


def dispersion_delay(dm, frequency):
    """Dispersion delay in seconds at a sky frequency in Hz."""
    return DISPERSION * dm / np.square(frequency)


def channel_smear(dm, f0):
    """Delay difference in seconds across one channel centred at f0."""
    low = f0 - CHANNEL_WIDTH / 2
    high = f0 + CHANNEL_WIDTH / 2
    return dispersion_delay(dm, low) - dispersion_delay(dm, high)


def max_dm(f0):
    """DM whose smear across the channel equals the 64-sample overlap."""
    return OVERLAP * SAMPLE_TIME / channel_smear(1.0, f0)


def exact_chirp(dm, f0, delay=FILTER_DELAY):
    """Exact dedispersion phase in turns for spectrum positions 0 to 255.

    The chirp undoes the dispersion relative to the channel centre f0 and adds
    a delay of `delay` samples. The phase is shifted to 0 at position 0, the
    same start as the recurrence.
    """
    f = bin_frequency(np.arange(POINTS))
    turns = -DISPERSION * dm * f * f / (f0 * f0 * (f0 + f)) - f * delay * SAMPLE_TIME
    return turns - turns[0]


def _basis():
    q = np.arange(POINTS, dtype=np.float64)
    return q, q * (q - 1) / 2, q * (q - 1) * (q - 2) / 6


def fit_recurrence(turns):
    """Fit d1, d2, d3 (48-bit LSBs, signed) to a phase in turns that starts at 0.

    d3 is fitted and rounded first, then d2 and d1 are refitted to what is
    left, so that each rounding is absorbed by the lower terms.
    """
    scale = float(1 << 48)
    linear, pairs, triples = _basis()
    solution, *_ = np.linalg.lstsq(np.stack([linear, pairs, triples], axis=1), turns, rcond=None)
    d3 = int(np.rint(solution[2] * scale))
    rest = turns - triples * (d3 / scale)
    solution, *_ = np.linalg.lstsq(np.stack([linear, pairs], axis=1), rest, rcond=None)
    d2 = int(np.rint(solution[1] * scale))
    rest = rest - pairs * (d2 / scale)
    d1 = int(np.rint(np.dot(linear, rest) / np.dot(linear, linear) * scale))
    return d1, d2, d3


def wrap_turns(turns):
    """Wrap a phase in turns to [-0.5, 0.5)."""
    return turns - np.floor(turns + 0.5)


def hardware_error(d1, d2, d3, turns):
    """Worst |p12 / 4096 - exact| in turns over the 256 positions, both starting at 0."""
    index = phase_index(recurrence(d1 & MASK48, d2 & MASK48, d3 & MASK48))
    return float(np.max(np.abs(wrap_turns(index / 4096.0 - turns))))


def field_fits(d2, d3):
    """Tell whether d2 and d3 fit their seed word fields."""
    return -(1 << (D2_BITS - 1)) <= d2 < (1 << (D2_BITS - 1)) and -(1 << (D3_BITS - 1)) <= d3 < (1 << (D3_BITS - 1))


def channel_seed(dm, f0, offset=0, delay=FILTER_DELAY):
    """Return (seed word, report) for one channel.

    The report holds d1, d2 and d3, the worst phase error in turns of the
    hardware phase index against the exact chirp, and the fraction of each
    signed field that d2 and d3 use.
    """
    turns = exact_chirp(dm, f0, delay)
    d1, d2, d3 = fit_recurrence(turns)
    report = {
        "d1": d1,
        "d2": d2,
        "d3": d3,
        "error": hardware_error(d1, d2, d3, turns),
        "d2_use": abs(d2) / float(1 << (D2_BITS - 1)),
        "d3_use": abs(d3) / float(1 << (D3_BITS - 1)),
    }
    return pack_seed(d1 & MASK48, d2, d3, offset), report


def fold_offset(dm, f0, reference, period):
    """Fold offset (turns x 2^16) that aligns channel f0 with a reference frequency.

    A channel below the reference receives the pulse late, so its phase is
    moved back by the extra dispersion delay in pulse periods.
    """
    delay = dispersion_delay(dm, f0) - dispersion_delay(dm, reference)
    return int(np.rint(-delay / period * 65536.0)) & 0xFFFF
