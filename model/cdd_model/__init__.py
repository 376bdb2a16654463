"""Vegreville-CDD reference model"""

from .chirp import chirp_pass, chirp_values, pack_seed, seed_beats, unpack_seed
from .config import config_set, normalize_settings
from .fft import fft_natural, fft_pass
from .fixed import bitrev8, q15, rnd, sat8, sat16
from .fold import fold_bin, fold_phase, saturating_sums
from .lane import dedisperse_blocks, run_lane
from .readout import parse_profile, profile_words
from .seeds import channel_seed, exact_chirp, fold_offset, max_dm
from .status import StickyStatus, command_action, lane_command_actions, sticky_bits
from .stokes import stokes
from .stream import concat_streams, make_segment_stream, pack_data, unpack_data
from .top import run_beam, run_top

__all__ = [
    "bitrev8", "channel_seed", "chirp_pass", "chirp_values", "command_action", "concat_streams", "config_set",
    "dedisperse_blocks", "exact_chirp", "fft_natural", "fft_pass", "fold_bin", "fold_offset",
    "fold_phase", "lane_command_actions", "make_segment_stream", "max_dm", "normalize_settings", "pack_data", "pack_seed",
    "parse_profile", "profile_words", "q15", "rnd", "run_beam", "run_lane", "run_top", "sat8",
    "sat16", "saturating_sums", "seed_beats", "sticky_bits", "StickyStatus", "stokes", "unpack_data", "unpack_seed",
]
