"""Top-level model"""

from .config import BEAMS, normalize_settings
from .fold import fold_samples, saturation_events
from .lane import run_lane
from .readout import profile_words
from .stokes import stokes


def run_beam(beam, stream, seeds, settings, clear=None, clear_sample=None):
    """Run one beam from ingest words to folded profiles.

    Returns (profiles, results, status), where profiles are the fold's
    dicts (see fold_samples) and results and status come from run_lane.
    status adds profile_saturated (a profile header shows saturation),
    saturation_events (result sample numbers whose add clamped) and
    saturated, the beam's STATUS bit. clear is the word position at which
    the lane takes a CLEAR (see run_lane) and clear_sample the result
    sample with which the fold takes it, so that the STATUS bits show only
    later events. A CLEAR never changes a profile.
    """
    results, status = run_lane(stream, seeds, settings, beam, clear=clear)
    values = stokes(results["xr"], results["xi"], results["yr"], results["yi"])
    profiles = fold_samples(results, values, status["epochs"], beam)
    events = saturation_events(results, values, status["epochs"], beam)
    after = 0 if clear_sample is None else clear_sample
    status["profile_saturated"] = any(profile["saturated"] for profile in profiles)
    status["saturation_events"] = events
    status["saturated"] = bool((events >= after).any())
    return profiles, results, status


def run_top(settings, streams, seeds):
    """Run the top on four beams and return each beam's profiles as readout words.

    settings: dict with start_span, enable, config, start_config and applies
    (see config.normalize_settings and config.config_set).
    streams: four ingest streams, one per beam (see stream.as_stream), each
    the words that beam's lane accepts after START; None for no traffic.
    seeds: four seed memories, each 512 seed words, or None for zeros.
    Returns a list of four lists of profiles, each profile a list of 513
    unsigned 64-bit ints, in integration order. A disabled beam, and an
    integration that the stream does not complete, give no profile.
    """
    settings = normalize_settings(settings)
    profiles = []
    for beam in range(BEAMS):
        if not (settings["enable"] >> beam) & 1:
            profiles.append([])
            continue
        stream = streams[beam] if streams is not None else None
        memory = seeds[beam] if seeds is not None else None
        folded, _, _ = run_beam(beam, stream, memory, settings)
        profiles.append([profile_words(beam, profile) for profile in folded])
    return profiles
