"""Ingest word streams"""

import numpy as np

from .fixed import as_int, to_signed

FIELDS = ("data", "pol", "channel", "span", "first", "last")
OVERLAP = 64
BLOCK_OUTPUT = 192


def pack_data(re, im):
    """Pack 16-bit real and imaginary parts into 32-bit ingest data words."""
    re = as_int(re)
    im = as_int(im)
    if np.any((re < -32768) | (re > 32767) | (im < -32768) | (im > 32767)):
        raise ValueError("ingest samples must fit 16 bits")
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack_data(data):
    """Split 32-bit ingest data words into (re, im)."""
    data = as_int(data)
    return to_signed(data & 0xFFFF, 16), to_signed((data >> 16) & 0xFFFF, 16)


def as_stream(words):
    """Turn a stream into a dict of int64 arrays keyed by FIELDS.

    Accepts a dict of sequences, a numpy structured array or a list of
    per-word dicts. Absent flags default to 0.
    """
    if words is None:
        return {field: np.zeros(0, dtype=np.int64) for field in FIELDS}
    if isinstance(words, np.ndarray) and words.dtype.names:
        columns = {field: words[field] for field in FIELDS if field in words.dtype.names}
        count = len(words)
    elif isinstance(words, dict):
        columns = {field: words[field] for field in FIELDS if field in words}
        count = len(words["data"])
    else:
        words = list(words)
        count = len(words)
        columns = {field: [word.get(field, 0) for word in words] for field in FIELDS}
    stream = {}
    for field in FIELDS:
        if field in columns:
            stream[field] = np.asarray(columns[field], dtype=np.int64).reshape(count)
        else:
            stream[field] = np.zeros(count, dtype=np.int64)
    stream["data"] &= 0xFFFFFFFF
    return stream


def concat_streams(*streams):
    """Join streams one after the other."""
    streams = [as_stream(stream) for stream in streams]
    return {field: np.concatenate([stream[field] for stream in streams]) for field in FIELDS}


def _complex_parts(samples):
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        re = np.rint(samples.real).astype(np.int64)
        im = np.rint(samples.imag).astype(np.int64)
        return re, im
    if samples.shape[-1] != 2:
        raise ValueError("samples must be complex or have a last axis of (re, im)")
    return as_int(samples[..., 0]), as_int(samples[..., 1])


def make_segment_stream(x, y, segment_blocks, first_span=0, span_count=None, start_sample=0):
    """Build a span-ordered ingest stream from per-channel sample arrays.

    x and y hold the two polarizations as arrays of shape (C, T), complex
    with integer parts or with a last axis of (re, im). Span u (from 0) holds
    samples start_sample + 192 k u to start_sample + 192 k u + 64 + 192 k - 1
    of every channel, channels in ascending order, and carries span number
    first_span + u. Returns a dict of arrays keyed by FIELDS.
    """
    x_re, x_im = _complex_parts(x)
    y_re, y_im = _complex_parts(y)
    channels, length = x_re.shape
    step = BLOCK_OUTPUT * segment_blocks
    size = OVERLAP + step
    available = (length - start_sample - OVERLAP) // step
    if span_count is None:
        span_count = available
    if span_count > available:
        raise ValueError(f"{span_count} spans need {start_sample + OVERLAP + step * span_count} samples, got {length}")

    # Gather every segment as (span, channel, sample)
    starts = start_sample + step * np.arange(span_count)
    sample = starts[:, None, None] + np.arange(size)[None, None, :]
    channel = np.broadcast_to(np.arange(channels)[None, :, None], (span_count, channels, size))
    sample = np.broadcast_to(sample, channel.shape)

    # Interleave X and Y word by word
    words = np.empty((span_count, channels, size, 2), dtype=np.int64)
    words[..., 0] = pack_data(x_re[channel, sample], x_im[channel, sample])
    words[..., 1] = pack_data(y_re[channel, sample], y_im[channel, sample])
    shape = words.shape
    pol = np.broadcast_to(np.array([0, 1]), shape)
    channel_field = np.broadcast_to(np.arange(channels)[None, :, None, None], shape)
    span_field = np.broadcast_to(((first_span + np.arange(span_count)) & 0xF)[:, None, None, None], shape)
    position = np.arange(2 * size).reshape(size, 2)
    first = np.broadcast_to(position == 0, shape)
    last = np.broadcast_to(position == 2 * size - 1, shape)
    return {
        "data": words.reshape(-1),
        "pol": pol.reshape(-1).astype(np.int64),
        "channel": channel_field.reshape(-1).astype(np.int64),
        "span": span_field.reshape(-1).astype(np.int64),
        "first": first.reshape(-1).astype(np.int64),
        "last": last.reshape(-1).astype(np.int64),
    }
