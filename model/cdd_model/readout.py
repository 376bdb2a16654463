"""Profile readout words"""

PROFILE_WORDS = 513


def _word(low, high):
    return (int(low) & 0xFFFFFFFF) | ((int(high) & 0xFFFFFFFF) << 32)


def profile_words(beam, profile):
    """Format a folded profile as its 513 readout words (unsigned 64-bit ints)."""
    header = (beam & 0x3) | (int(profile["saturated"]) << 2) | ((profile["set"] & 1) << 3)
    header |= (profile["integration"] & 0xFFFF) << 16
    header |= (profile["first_span"] & 0xFFFFFFFF) << 32
    words = [header]
    intensity, linear_q, linear_u, circular = profile["sums"]
    for bin_number in range(len(intensity)):
        words.append(_word(intensity[bin_number], linear_q[bin_number]))
        words.append(_word(linear_u[bin_number], circular[bin_number]))
    return words


def parse_profile(words):
    """Split 513 readout words into a dict like the one profile_words takes, plus the beam."""
    if len(words) != PROFILE_WORDS:
        raise ValueError(f"a profile has {PROFILE_WORDS} words, got {len(words)}")

    def signed(value):
        value &= 0xFFFFFFFF
        return value - (1 << 32) if value >> 31 else value

    header = int(words[0])
    sums = [[], [], [], []]
    for bin_number in range(256):
        first = int(words[1 + 2 * bin_number])
        second = int(words[2 + 2 * bin_number])
        sums[0].append(signed(first))
        sums[1].append(signed(first >> 32))
        sums[2].append(signed(second))
        sums[3].append(signed(second >> 32))
    return {
        "beam": header & 0x3,
        "saturated": bool((header >> 2) & 1),
        "set": (header >> 3) & 1,
        "integration": (header >> 16) & 0xFFFF,
        "first_span": (header >> 32) & 0xFFFFFFFF,
        "sums": sums,
    }
