"""Folding into profiles"""

import numpy as np

from .fixed import INT32_MAX, INT32_MIN, MASK48, as_int

BINS = 256
BLOCK_OUTPUT = 192


def fold_phase(phase, step, samples, offset):
    """Return (P0 + F n + offset 2^32) mod 2^48 for sample counts n.

    The product is taken in wrapping 64-bit arithmetic, which is exact mod 2^48.
    """
    samples = as_int(samples).astype(np.uint64)
    product = np.uint64(int(step) & MASK48) * samples
    total = product + np.uint64(int(phase) & MASK48) + (as_int(offset).astype(np.uint64) << np.uint64(32))
    return (total & np.uint64(MASK48)).astype(np.int64)


def fold_bin(phase):
    """Return the bin, phase[47:40]."""
    return (as_int(phase) >> 40) & 0xFF


def saturating_sums(bins, values):
    """Add values into 256 bins in order, each add saturating to signed 32 bits.

    Returns (sums, saturated), where saturated tells whether any add clamped.
    """
    bins = as_int(bins)
    values = as_int(values)
    if len(values) == 0:
        return np.zeros(BINS, dtype=np.int64), False

    # Find bins whose running sum ever leaves the range
    order = np.argsort(bins, kind="stable")
    sorted_bins = bins[order]
    sorted_values = values[order]
    running = np.cumsum(sorted_values)
    starts = np.searchsorted(sorted_bins, np.arange(BINS))
    ends = np.searchsorted(sorted_bins, np.arange(BINS), side="right")
    before = np.where(starts > 0, running[np.maximum(starts - 1, 0)], 0)
    partial = running - before[sorted_bins]
    high = np.full(BINS, 0, dtype=np.int64)
    low = np.full(BINS, 0, dtype=np.int64)
    np.maximum.at(high, sorted_bins, partial)
    np.minimum.at(low, sorted_bins, partial)
    sums = np.zeros(BINS, dtype=np.int64)
    np.add.at(sums, sorted_bins, sorted_values)

    # Replay those bins one add at a time
    saturated = False
    for bin_number in np.flatnonzero((high > INT32_MAX) | (low < INT32_MIN)):
        total = 0
        for value in sorted_values[starts[bin_number]:ends[bin_number]]:
            total += int(value)
            if total > INT32_MAX:
                total = INT32_MAX
                saturated = True
            elif total < INT32_MIN:
                total = INT32_MIN
                saturated = True
        sums[bin_number] = total
    return sums, saturated


def clamped_adds(bins, values):
    """Return the positions, in the given order, of the adds that clamped.

    This replays the same sums as saturating_sums, so that a status bit can
    be judged from the sample on which it was set.
    """
    bins = as_int(bins)
    values = as_int(values)
    positions = []
    if len(values) == 0:
        return np.zeros(0, dtype=np.int64)
    order = np.argsort(bins, kind="stable")
    sorted_bins = bins[order]
    running = np.cumsum(values[order])
    starts = np.searchsorted(sorted_bins, np.arange(BINS))
    ends = np.searchsorted(sorted_bins, np.arange(BINS), side="right")
    before = np.where(starts > 0, running[np.maximum(starts - 1, 0)], 0)
    partial = running - before[sorted_bins]
    high = np.zeros(BINS, dtype=np.int64)
    low = np.zeros(BINS, dtype=np.int64)
    np.maximum.at(high, sorted_bins, partial)
    np.minimum.at(low, sorted_bins, partial)
    for bin_number in np.flatnonzero((high > INT32_MAX) | (low < INT32_MIN)):
        total = 0
        for position in order[starts[bin_number]:ends[bin_number]]:
            total += int(values[position])
            if total > INT32_MAX or total < INT32_MIN:
                total = max(INT32_MIN, min(INT32_MAX, total))
                positions.append(int(position))
    return np.array(sorted(positions), dtype=np.int64)


def sample_bins(results, epochs, beam):
    """Return the fold bin of every tagged sample, complete integration or not."""
    phase = np.zeros(len(results["index"]), dtype=np.int64)
    for number, epoch in enumerate(epochs):
        select = results["epoch"] == number
        if not select.any():
            continue
        config = epoch["config"]
        count = (
            BLOCK_OUTPUT * config["segment_blocks"] * (results["span"][select] - epoch["first_span"])
            + BLOCK_OUTPUT * results["block"][select]
            + results["index"][select]
        )
        phase[select] = fold_phase(config["fold_phase"][beam], config["fold_freq"][beam], count, results["offset"][select])
    return fold_bin(phase)


def saturation_events(results, stokes_values, epochs, beam):
    """Return the sample numbers, in result order, whose add into any sum clamped.

    Integrations that the stream does not complete count as well, because
    the fold sets the status bit as the samples arrive.
    """
    if len(results["index"]) == 0:
        return np.zeros(0, dtype=np.int64)
    bins = sample_bins(results, epochs, beam)
    events = []
    for integration in np.unique(results["integration"]):
        members = np.flatnonzero(results["integration"] == integration)
        for part in range(4):
            events.extend(members[clamped_adds(bins[members], stokes_values[part][members])])
    return np.unique(np.array(events, dtype=np.int64))


def fold_samples(results, stokes_values, epochs, beam):
    """Fold one beam's tagged samples into the profiles of complete integrations.

    results: the lane results (run_lane), stokes_values: (I, Q, U, V) per
    sample, epochs: the lane status epochs. Returns a list of dicts with the
    integration, first span, set, saturated flag and the (4, 256) sums, in
    integration order.
    """
    if len(results["index"]) == 0:
        return []

    bins = sample_bins(results, epochs, beam)

    # Sum each complete integration
    profiles = []
    for integration in np.unique(results["integration"][results["integration_last"] != 0]):
        select = results["integration"] == integration
        sums = np.zeros((4, BINS), dtype=np.int64)
        saturated = False
        for part in range(4):
            sums[part], clamped = saturating_sums(bins[select], stokes_values[part][select])
            saturated = saturated or clamped
        first = np.flatnonzero(select)[0]
        profiles.append({
            "integration": int(integration),
            "first_span": int(results["integration_span"][first]),
            "set": int(results["config"][first]),
            "saturated": saturated,
            "sums": sums,
        })
    return profiles
