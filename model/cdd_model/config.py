"""Configuration sets and settings"""

from .fixed import MASK48

BEAMS = 4

RESET_VALUES = {
    "channels": 512,
    "segment_blocks": 1,
    "integration_spans": 1,
    "fft_scale": 0xFF,
    "requant_shift": 0,
    "fold_phase": [0] * BEAMS,
    "fold_freq": [0] * BEAMS,
}

LIMITS = {
    "channels": (1, 512),
    "segment_blocks": (1, 255),
    "integration_spans": (1, 65535),
    "fft_scale": (0, 0xFF),
    "requant_shift": (0, 15),
}


def config_set(values=None, **overrides):
    """Return a full configuration set, filling absent keys with the register reset values.

    Keys: channels (C), segment_blocks (k), integration_spans (M), fft_scale
    (forward in [3:0], inverse in [7:4]), requant_shift, fold_phase and
    fold_freq (four 48-bit values each, one per beam).
    """
    merged = dict(RESET_VALUES)
    merged.update(values or {})
    merged.update(overrides)
    unknown = set(merged) - set(RESET_VALUES)
    if unknown:
        raise ValueError(f"unknown configuration keys {sorted(unknown)}")
    for key, (low, high) in LIMITS.items():
        merged[key] = int(merged[key])
        if not low <= merged[key] <= high:
            raise ValueError(f"{key} = {merged[key]} is outside {low} to {high}")
    for key in ("fold_phase", "fold_freq"):
        values = list(merged[key])
        if len(values) != BEAMS:
            raise ValueError(f"{key} needs {BEAMS} values")
        merged[key] = [int(value) & MASK48 for value in values]
    return merged


def forward_scale(config):
    """Forward scale field of a set."""
    return config["fft_scale"] & 0xF


def inverse_scale(config):
    """Inverse scale field of a set."""
    return (config["fft_scale"] >> 4) & 0xF


def normalize_settings(settings):
    """Check a settings dict and fill its defaults.

    Keys: start_span (N), enable (4-bit lane mask, default 0xF), config (the
    staging set at START), start_config (the set index that START switches
    to, default 1), applies (a list of {"integration": i or [i0, i1, i2, i3],
    "config": set}, in order, each taking effect at the first block of
    integration i of its beam).
    """
    normalized = {
        "start_span": int(settings.get("start_span", 0)) & 0xFFFFFFFF,
        "enable": int(settings.get("enable", 0xF)) & 0xF,
        "config": config_set(settings.get("config")),
        "start_config": int(settings.get("start_config", 1)) & 1,
        "applies": [],
    }
    previous = [0] * BEAMS
    for apply in settings.get("applies", []):
        integration = apply["integration"]
        if isinstance(integration, int):
            integration = [integration] * BEAMS
        integration = [int(value) for value in integration]
        for beam in range(BEAMS):
            if integration[beam] <= previous[beam]:
                raise ValueError("applies must take effect at increasing integrations after 0")
        previous = integration
        normalized["applies"].append({"integration": integration, "config": config_set(apply["config"])})
    return normalized


def beam_epochs(settings, beam):
    """Return the sets of one beam in order as (first integration, set index, set)."""
    index = settings["start_config"]
    epochs = [(0, index, settings["config"])]
    for apply in settings["applies"]:
        index ^= 1
        epochs.append((apply["integration"][beam], index, apply["config"]))
    return epochs
