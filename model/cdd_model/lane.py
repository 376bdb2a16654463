"""Dedispersion lane"""

import numpy as np

from .chirp import chirp_multiply, chirp_values, unpack_seed
from .config import beam_epochs, forward_scale, inverse_scale, normalize_settings
from .fft import fft_pass
from .fixed import bitrev8, rnd, sat8
from .stream import BLOCK_OUTPUT, OVERLAP, as_stream, unpack_data

POINTS = 256

# Stream position of spectrum position q, which is bin q - 128
SPECTRUM_SOURCE = bitrev8((np.arange(POINTS) + POINTS // 2) % POINTS)
TIME_OF_STREAM = bitrev8(np.arange(POINTS))
SIGN_OF_TIME = np.where(np.arange(POINTS) % 2 == 0, 1, -1)

RESULT_FIELDS = (
    "data", "xr", "xi", "yr", "yi", "channel", "block", "index", "offset", "config",
    "span_last", "integration_last", "span", "integration", "integration_span", "epoch",
)


def dedisperse_blocks(x, y, cosine, sine, forward_bits, inverse_bits, shift):
    """Run the passes of a batch of blocks, bit for bit.

    x and y are (re, im) pairs of (blocks, 256) arrays in time order, cosine
    and sine the chirp values per block and spectrum position. Returns the
    8-bit (re, im) pairs of X and Y for block times 64 to 255.
    """
    outputs = []
    for re, im in (x, y):
        # Transform and sort into ascending frequency
        spectrum_re, spectrum_im = fft_pass(re, im, False, forward_bits)
        spectrum_re = spectrum_re[..., SPECTRUM_SOURCE]
        spectrum_im = spectrum_im[..., SPECTRUM_SOURCE]

        # Chirp and transform back
        chirped_re, chirped_im = chirp_multiply(spectrum_re, spectrum_im, cosine, sine)
        time_re, time_im = fft_pass(chirped_re, chirped_im, True, inverse_bits)

        # Restore time order and remove the alternating sign at 17 bits
        natural_re = np.empty_like(time_re)
        natural_im = np.empty_like(time_im)
        natural_re[..., TIME_OF_STREAM] = time_re
        natural_im[..., TIME_OF_STREAM] = time_im
        natural_re = natural_re * SIGN_OF_TIME
        natural_im = natural_im * SIGN_OF_TIME

        # Requantize and drop the overlap
        outputs.append((sat8(rnd(natural_re[..., OVERLAP:], shift)), sat8(rnd(natural_im[..., OVERLAP:], shift))))
    return outputs


def _segments(stream, settings, beam, status):
    """Walk the word stream by the lane's own count and return its segments.

    Each segment is a dict with the span, integration, epoch, channel, set
    and the per-sample (re, im) of X and Y that arrived.
    """
    words = len(stream["data"])
    first_positions = np.flatnonzero(stream["first"] != 0)
    start = settings["start_span"]

    # Discard up to the start span
    match = (stream["channel"][first_positions] == 0) & (stream["span"][first_positions] == (start & 0xF))
    if not match.any():
        return []
    position = int(first_positions[np.argmax(match)])

    epochs = beam_epochs(settings, beam)
    epoch = 0
    integration = 0
    integration_first_span = start
    span = start - 1
    span_in_integration = -1
    epoch_first_span = start
    channel = 0
    config = epochs[0][2]
    segments = []
    while position < words:
        # Skip idle words up to the next first
        if not stream["first"][position]:
            following = np.searchsorted(first_positions, position)
            if following >= len(first_positions):
                break
            position = int(first_positions[following])

        # Begin a span on channel 0
        if channel == 0:
            span += 1
            span_in_integration += 1
            if span_in_integration == config["integration_spans"]:
                integration += 1
                integration_first_span = span
                span_in_integration = 0
                if epoch + 1 < len(epochs) and epochs[epoch + 1][0] == integration:
                    epoch += 1
                    epoch_first_span = span
                    config = epochs[epoch][2]
            if stream["span"][position] != (span & 0xF):
                status["span_events"].append(position)

        # Check the segment against the count
        size = OVERLAP + BLOCK_OUTPUT * config["segment_blocks"]
        end = min(position + 2 * size, words)
        count = np.arange(end - position)
        mismatch = (
            ((count == 0) & (stream["channel"][position] != channel))
            | (stream["pol"][position:end] != count % 2)
            | (stream["last"][position:end] != (count == 2 * size - 1))
            | (stream["first"][position:end] != (count == 0))
        )
        status["format_events"].extend(int(word) for word in position + np.flatnonzero(mismatch))

        re, im = unpack_data(stream["data"][position:end])
        segments.append({
            "span": span,
            "integration": integration,
            "integration_first_span": integration_first_span,
            "last_span": span_in_integration == config["integration_spans"] - 1,
            "epoch": epoch,
            "epoch_first_span": epoch_first_span,
            "set": epochs[epoch][1],
            "config": config,
            "channel": channel,
            "x": (re[0::2], im[0::2]),
            "y": (re[1::2], im[1::2]),
        })
        position = end
        channel = (channel + 1) % config["channels"]
    return segments


def run_lane(stream, seeds, settings, beam=0, clear=None):
    """Run one lane on an ingest word stream.

    stream: the words that the lane accepts after START (see as_stream).
    seeds: 512 seed words (128-bit ints) of the lane, or None for zeros.
    settings: see config.normalize_settings; beam selects the fold values
    and apply integrations of this lane.
    Returns (results, status): results is a dict of arrays keyed by
    RESULT_FIELDS, one entry per sample pair in result order, with the span
    number, integration number and set epoch added for the fold. status
    holds the sticky format_error and span_error flags, and the word
    positions of the events that set them (format_events, span_events).
    clear is the stream position of the word with which the lane takes a
    CLEAR: the flags then show only events from that word on.
    """
    settings = normalize_settings(settings)
    stream = as_stream(stream)
    if seeds is None:
        seeds = [0] * 512
    status = {"format_error": False, "span_error": False, "format_events": [], "span_events": []}
    segments = _segments(stream, settings, beam, status)
    after = 0 if clear is None else clear
    status["format_error"] = any(word >= after for word in status["format_events"])
    status["span_error"] = any(word >= after for word in status["span_events"])
    status["epochs"] = _epoch_spans(segments, settings, beam)

    # Cut complete blocks out of every segment
    blocks = []
    for segment in segments:
        available = len(segment["x"][0])
        blocks_in_segment = segment["config"]["segment_blocks"]
        for block in range(blocks_in_segment):
            if BLOCK_OUTPUT * block + POINTS > available:
                break
            blocks.append((segment, block))
    if not blocks:
        return {field: np.zeros(0, dtype=np.int64) for field in RESULT_FIELDS}, status

    # Chirp values per channel
    chirps = {}
    for segment, _ in blocks:
        if segment["channel"] not in chirps:
            chirps[segment["channel"]] = chirp_values(seeds[segment["channel"]])[1:]

    # Process blocks in groups that share the scale and shift
    count = len(blocks)
    samples = {name: np.zeros((count, BLOCK_OUTPUT), dtype=np.int64) for name in ("xr", "xi", "yr", "yi")}
    groups = {}
    for number, (segment, _) in enumerate(blocks):
        config = segment["config"]
        key = (forward_scale(config), inverse_scale(config), config["requant_shift"])
        groups.setdefault(key, []).append(number)
    window = np.arange(POINTS)
    for (forward_bits, inverse_bits, shift), members in groups.items():
        frames = {"x": [[], []], "y": [[], []]}
        cosine = []
        sine = []
        for number in members:
            segment, block = blocks[number]
            for pol in ("x", "y"):
                for part in range(2):
                    frames[pol][part].append(segment[pol][part][BLOCK_OUTPUT * block + window])
            cosine.append(chirps[segment["channel"]][0])
            sine.append(chirps[segment["channel"]][1])
        x = (np.array(frames["x"][0]), np.array(frames["x"][1]))
        y = (np.array(frames["y"][0]), np.array(frames["y"][1]))
        (xr, xi), (yr, yi) = dedisperse_blocks(x, y, np.array(cosine), np.array(sine), forward_bits, inverse_bits, shift)
        members = np.array(members)
        samples["xr"][members] = xr
        samples["xi"][members] = xi
        samples["yr"][members] = yr
        samples["yi"][members] = yi

    # Tag every sample
    results = {name: value.reshape(-1) for name, value in samples.items()}
    tags = []
    for segment, block in blocks:
        config = segment["config"]
        ends_span = block == config["segment_blocks"] - 1 and segment["channel"] == config["channels"] - 1
        tags.append((
            segment["channel"], block, unpack_seed(seeds[segment["channel"]])[3], segment["set"],
            segment["span"], segment["integration"], segment["integration_first_span"], segment["epoch"],
            ends_span, ends_span and segment["last_span"],
        ))
    columns = np.array(tags, dtype=np.int64).T
    names = ("channel", "block", "offset", "config", "span", "integration", "integration_span", "epoch")
    for field, column in zip(names, columns):
        results[field] = np.repeat(column, BLOCK_OUTPUT)
    results["index"] = np.tile(np.arange(BLOCK_OUTPUT, dtype=np.int64), count)
    final_sample = results["index"] == BLOCK_OUTPUT - 1
    results["span_last"] = np.repeat(columns[8], BLOCK_OUTPUT) & final_sample
    results["integration_last"] = np.repeat(columns[9], BLOCK_OUTPUT) & final_sample
    results["data"] = (
        (results["xr"] & 0xFF)
        | ((results["xi"] & 0xFF) << 8)
        | ((results["yr"] & 0xFF) << 16)
        | ((results["yi"] & 0xFF) << 24)
    )
    return results, status


def _epoch_spans(segments, settings, beam):
    spans = {}
    for segment in segments:
        spans.setdefault(segment["epoch"], segment["epoch_first_span"])
    return [
        {"set": index, "config": config, "first_span": spans.get(epoch), "first_integration": first}
        for epoch, (first, index, config) in enumerate(beam_epochs(settings, beam))
    ]
