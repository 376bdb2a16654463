#!/usr/bin/env python3
"""Reference model self-checks"""

import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cdd_model import chirp, fft, fold, seeds, status  # noqa: E402
from cdd_model import (  # noqa: E402
    StickyStatus, channel_seed, command_action, concat_streams, lane_command_actions, make_segment_stream, pack_seed,
    parse_profile, run_beam, run_lane, run_top, sticky_bits, unpack_seed,
)

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


# Independent straightforward pass

def plain_round(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) // (1 << bits)


def plain_clamp(value):
    return max(-32768, min(32767, value))


def plain_constant(value):
    scaled = value * 32767.0
    return int(math.copysign(math.floor(abs(scaled) + 0.5), scaled))


def plain_twiddle(stage, position):
    bits = [(position >> index) & 1 for index in range(8)]
    if stage == 1:
        return 4, bits[7] * bits[6]
    if stage == 2:
        return 8, bits[5] * (bits[7] + 2 * bits[6])
    if stage == 3:
        return 16, bits[4] * (bits[7] + 2 * bits[6] + 4 * bits[5])
    if stage == 4:
        return 256, (position % 16) * (bits[7] + 2 * bits[6] + 4 * bits[5] + 8 * bits[4])
    if stage == 5:
        return 4, bits[3] * bits[2]
    if stage == 6:
        return 8, bits[1] * (bits[3] + 2 * bits[2])
    if stage == 7:
        return 16, bits[0] * (bits[3] + 2 * bits[2] + 4 * bits[1])
    return 1, 0


def plain_rotate(a, b, modulus, exponent, inverse):
    if exponent == 0:
        return a, b
    if (4 * exponent) % modulus == 0:
        quarter = (4 * exponent // modulus) % 4
        if not inverse:
            quarter = (4 - quarter) % 4
        if quarter == 1:
            return plain_clamp(-b), a
        if quarter == 2:
            return plain_clamp(-a), plain_clamp(-b)
        if quarter == 3:
            return b, plain_clamp(-a)
        return a, b
    angle = 2.0 * math.pi * exponent / modulus
    c = plain_constant(math.cos(angle))
    s = plain_constant(math.sin(angle))
    if inverse:
        return plain_clamp(plain_round(a * c - b * s, 15)), plain_clamp(plain_round(b * c + a * s, 15))
    return plain_clamp(plain_round(a * c + b * s, 15)), plain_clamp(plain_round(b * c - a * s, 15))


def plain_pass(re, im, inverse, scale_bits):
    x = [(int(re[n]), int(im[n])) for n in range(256)]
    halving = {1: True, 2: scale_bits & 1, 3: scale_bits & 1, 4: scale_bits & 2, 5: scale_bits & 2,
               6: scale_bits & 4, 7: scale_bits & 4, 8: scale_bits & 8}
    for stage in range(1, 9):
        delay = 256 >> stage
        y = list(x)
        for group in range(0, 256, 2 * delay):
            for offset in range(delay):
                u = x[group + offset]
                v = x[group + offset + delay]
                total = (u[0] + v[0], u[1] + v[1])
                difference = (u[0] - v[0], u[1] - v[1])
                if halving[stage]:
                    total = (plain_clamp(plain_round(total[0], 1)), plain_clamp(plain_round(total[1], 1)))
                    difference = (plain_clamp(plain_round(difference[0], 1)), plain_clamp(plain_round(difference[1], 1)))
                else:
                    total = (plain_clamp(total[0]), plain_clamp(total[1]))
                    difference = (plain_clamp(difference[0]), plain_clamp(difference[1]))
                y[group + offset] = total
                y[group + offset + delay] = difference
        for position in range(256):
            modulus, exponent = plain_twiddle(stage, position)
            y[position] = plain_rotate(y[position][0], y[position][1], modulus, exponent, inverse)
        x = y
    return np.array([value[0] for value in x]), np.array([value[1] for value in x])


def perturb_from_environment():
    # Corrupt one model twiddle, or the clear's priority, to show that the checks catch it
    text = os.environ.get("CDD_CHECK_PERTURB", "")
    if not text:
        return
    if text == "clear":
        kept = StickyStatus.bit

        def cleared_in_its_cycle(self, kind, beam, cycle):
            clears = [clear for clear in self.clears[kind] if clear <= cycle]
            if clears and clears[-1] in self.events[kind][beam] and not any(
                    event > clears[-1] for event in self.events[kind][beam] if event <= cycle):
                return False
            return kept(self, kind, beam, cycle)

        StickyStatus.bit = cleared_in_its_cycle
        print("note  an event in the clearing cycle is cleared on request", flush=True)
        return
    stage, position = (int(field) for field in text.split(":"))
    quarter, cosine, sine = fft.TABLES[stage - 1]
    modulus, exponent = plain_twiddle(stage, position)
    quarter[position] = -1
    cosine[position], sine[position] = fft.twiddle_constant(modulus, exponent)
    cosine[position] -= 1
    print(f"note  twiddle of stage {stage} position {position} perturbed on request", flush=True)


def check_fft(rng):
    print("FFT pass", flush=True)
    stream_bin = fft.bitrev8(np.arange(256))

    # Compare with floating point, every stage halving
    # Keep each part within 32767 / sqrt(2) so that no rotation can saturate
    worst = {False: 0.0, True: 0.0}
    for inverse in (False, True):
        for _ in range(200):
            re = rng.integers(-23170, 23171, 256)
            im = rng.integers(-23170, 23171, 256)
            out_re, out_im = fft.fft_pass(re, im, inverse, 0xF)
            exact = np.fft.ifft(re + 1j * im) if inverse else np.fft.fft(re + 1j * im) / 256
            error = np.abs(out_re + 1j * out_im - exact[stream_bin]).max()
            worst[inverse] = max(worst[inverse], error)
    report("fft forward vs numpy", worst[False] < 6.0, f"worst error {worst[False]:.2f} LSB over 200 random frames")
    report("fft inverse vs numpy", worst[True] < 6.0, f"worst error {worst[True]:.2f} LSB over 200 random frames")

    # Compare every other scale setting on inputs that cannot saturate
    worst_relative = 0.0
    for scale_bits in range(16):
        gain = 256 / fft.scale_factor(scale_bits)
        amplitude = int(min(32767, 16000 / math.sqrt(gain)))
        re = rng.integers(-amplitude, amplitude + 1, (20, 256))
        im = rng.integers(-amplitude, amplitude + 1, (20, 256))
        out_re, out_im = fft.fft_natural(re, im, False, scale_bits)
        exact = np.fft.fft(re + 1j * im, axis=-1) / fft.scale_factor(scale_bits)
        error = np.abs(out_re + 1j * out_im - exact)
        worst_relative = max(worst_relative, float(np.sqrt(np.mean(error ** 2)) / np.sqrt(np.mean(np.abs(exact) ** 2))))
    report("fft all scale settings", worst_relative < 2e-3, f"worst relative rms error {worst_relative:.2e}")

    # Round trip
    re = rng.integers(-30000, 30001, (50, 256))
    im = rng.integers(-30000, 30001, (50, 256))
    spectrum_re, spectrum_im = fft.fft_natural(re, im, False, 0xF)
    back_re, back_im = fft.fft_natural(spectrum_re, spectrum_im, True, 0x0)
    error = (back_re + 1j * back_im) - (re + 1j * im) / 2
    ratio = 10 * np.log10(np.mean(np.abs(re + 1j * im) ** 2 / 4) / np.mean(np.abs(error) ** 2))
    report("fft round trip", ratio > 50, f"signal to error {ratio:.1f} dB, worst error {np.abs(error).max():.1f} LSB")

    # Compare bit for bit with the plain pass
    alternating = np.where(np.arange(256) % 2 == 0, 32767, -32768)
    cases = [
        ("alternating, zero", alternating, np.zeros(256, dtype=np.int64)),
        ("alternating, both", alternating, alternating[::-1].copy()),
        ("minimum", np.full(256, -32768), np.full(256, -32768)),
        ("random", rng.integers(-32768, 32768, 256), rng.integers(-32768, 32768, 256)),
    ]
    mismatches = 0
    runs = 0
    for name, re, im in cases:
        for inverse in (False, True):
            for scale_bits in range(16):
                model = fft.fft_pass(re, im, inverse, scale_bits)
                plain = plain_pass(re, im, inverse, scale_bits)
                runs += 1
                if not (np.array_equal(model[0], plain[0]) and np.array_equal(model[1], plain[1])):
                    mismatches += 1
                    if mismatches <= 3:
                        print(f"      mismatch: {name}, inverse {inverse}, scale {scale_bits:#x}", flush=True)
    report("fft bit-exact vs plain pass", mismatches == 0, f"{runs - mismatches} of {runs} frames equal, full-scale inputs at every scale")


def check_chirp(rng):
    print("Chirp", flush=True)

    # Compare the closed form with the register loop
    equal = True
    for _ in range(100):
        d1 = int(rng.integers(0, 1 << 48))
        d2 = int(rng.integers(-(1 << 39), 1 << 39))
        d3 = int(rng.integers(-(1 << 23), 1 << 23))
        word = pack_seed(d1, d2, d3, int(rng.integers(0, 1 << 16)))
        fields = unpack_seed(word)
        if fields[0] != d1 or fields[1] != d2 & chirp.MASK48 or fields[2] != d3 & chirp.MASK48:
            equal = False
        if not np.array_equal(chirp.recurrence(*fields[:3]), chirp.recurrence_loop(*fields[:3])):
            equal = False
    report("recurrence and seed packing", equal, "100 random seed words")

    # Measure how close each table entry came to a rounding tie
    angle = 2 * np.pi * np.arange(4096) / 4096
    scaled = np.concatenate([np.cos(angle), np.sin(angle)]) * 32767
    distance = np.abs(np.abs(scaled) - np.floor(np.abs(scaled)) - 0.5).min()
    report("chirp table ties", distance > 1e-6, f"closest entry is {distance:.4f} LSB from a tie")

    # Sweep DM and sky frequency over the stated range
    worst_error = 0.0
    worst_case = None
    worst_d2 = 0.0
    worst_d3 = 0.0
    fits = True
    frequencies = np.geomspace(seeds.F0_MIN, seeds.F0_MAX, 25)
    for f0 in frequencies:
        for fraction in np.linspace(0, 1, 21):
            dm = fraction * seeds.max_dm(f0)
            _, result = channel_seed(dm, f0)
            if result["error"] > worst_error:
                worst_error = result["error"]
                worst_case = (dm, f0)
            worst_d2 = max(worst_d2, result["d2_use"])
            worst_d3 = max(worst_d3, result["d3_use"])
            fits = fits and seeds.field_fits(result["d2"], result["d3"])
    print(f"      DM range 0 to {seeds.max_dm(seeds.F0_MIN):.2f} at 1.2 GHz, 0 to {seeds.max_dm(seeds.F0_MAX):.4g} at 50 GHz", flush=True)
    report(
        "chirp phase error",
        worst_error < seeds.PHASE_BOUND,
        f"worst {worst_error:.3e} turn = {worst_error / seeds.PHASE_BOUND:.4f} x 2^-12 "
        f"(DM {worst_case[0]:.4g}, {worst_case[1] / 1e9:.3f} GHz), 525 seeds",
    )
    report(
        "seed fields",
        fits and worst_d2 < 1 and worst_d3 < 1,
        f"d2 uses {worst_d2:.3f} of its signed 40-bit range ({-math.log2(worst_d2):.2f} bits spare), "
        f"d3 uses {worst_d3:.4f} of its signed 24-bit range ({-math.log2(worst_d3):.2f} bits spare)",
    )


def dispersed_pulse(dm, f0, length, arrival, amplitude):
    """Sample a dispersed pulse from the arrival time of each frequency.

    Frequency f of the channel arrives at arrival + K DM (1 / (f0 + f)^2 - 1 / f0^2),
    so the pulse sweeps down through the channel. The phase is the integral
    of that instantaneous frequency.
    """
    constant = seeds.DISPERSION * dm
    offset = constant / f0 ** 2
    time = (np.arange(length) - arrival) * seeds.SAMPLE_TIME
    half = seeds.CHANNEL_WIDTH / 2
    start = constant / (f0 + half) ** 2 - offset
    stop = constant / (f0 - half) ** 2 - offset
    inside = (time >= start) & (time <= stop)
    shifted = np.where(inside, time + offset, offset)
    phase = 2 * np.sqrt(constant * shifted) - f0 * time - 2 * np.sqrt(constant * offset)
    taper = np.sin(np.pi * np.clip((time - start) / (stop - start), 0, 1)) ** 0.5
    return np.where(inside, amplitude * taper * np.exp(2j * np.pi * phase), 0)


def compression(samples, centre, width=3):
    power = np.abs(samples) ** 2
    return power[centre - width:centre + width + 1].sum() / power.sum()


def best_compression(samples, width=3):
    power = np.abs(samples) ** 2
    return np.convolve(power, np.ones(2 * width + 1), mode="same").max() / power.sum()


def check_dedispersion():
    print("Dedispersion", flush=True)
    f0 = seeds.F0_MIN
    dm = 0.95 * seeds.max_dm(f0)
    blocks = 4
    length = 64 + 192 * blocks
    arrival = 300
    pulse = dispersed_pulse(dm, f0, length, arrival, 12000)
    samples = np.rint(pulse)[None, :]
    stream = make_segment_stream(samples, samples, blocks, first_span=0)
    settings = {"start_span": 0, "config": {"channels": 1, "segment_blocks": blocks, "fft_scale": 0xFF, "requant_shift": 2}}
    word, _ = channel_seed(dm, f0)
    expected = arrival + seeds.FILTER_DELAY

    # Dedisperse with the seed and with its sign reversed
    results, _ = run_lane(stream, [word], settings)
    output = np.zeros(length, dtype=complex)
    output[64:] = results["xr"] + 1j * results["xi"]
    d1, d2, d3, _ = unpack_seed(word)
    reversed_word = pack_seed(-d1 & chirp.MASK48, -chirp.to_signed(d2, 48), -chirp.to_signed(d3, 48), 0)
    reversed_results, _ = run_lane(stream, [reversed_word], settings)
    reversed_output = np.zeros(length, dtype=complex)
    reversed_output[64:] = reversed_results["xr"] + 1j * reversed_results["xi"]

    before = compression(pulse, arrival)
    after = compression(output, expected)
    wrong = best_compression(reversed_output)
    peak = int(np.argmax(np.abs(output)))
    print(f"      DM {dm:.2f} at {f0 / 1e9:.2f} GHz, smear {seeds.channel_smear(dm, f0) / seeds.SAMPLE_TIME:.1f} samples", flush=True)
    report(
        "dispersed pulse compressed",
        after > 0.8 and before < 0.2 and abs(peak - expected) <= 1 and wrong < 0.2,
        f"power within 3 samples: {before:.3f} dispersed, {after:.3f} dedispersed (peak at {peak}, "
        f"expected {expected}), {wrong:.3f} with the chirp reversed",
    )


def check_fold(rng):
    print("Lane and fold", flush=True)

    # Replay saturating sums one add at a time
    bins = rng.integers(0, 4, 20000)
    values = rng.integers(0, 1 << 22, 20000) * np.where(rng.random(20000) < 0.3, -1, 1)
    sums, saturated = fold.saturating_sums(bins, values)
    expected = [0] * 256
    clamped = False
    for bin_number, value in zip(bins, values):
        total = expected[bin_number] + int(value)
        clamped = clamped or not -(1 << 31) <= total < (1 << 31)
        expected[bin_number] = max(-(1 << 31), min((1 << 31) - 1, total))
    report("saturating sums", list(sums) == expected and saturated and clamped, "20000 adds into 4 bins, clamped and replayed")

    # Delay by half the overlap at zero DM
    channels = 2
    blocks = 3
    length = 64 + 192 * blocks * 5
    x = rng.integers(-16000, 16001, (channels, length)) + 1j * rng.integers(-16000, 16001, (channels, length))
    stream = make_segment_stream(x, -x, blocks, first_span=0)
    memory = [channel_seed(0.0, 1.4e9)[0]] * 512
    settings = {"start_span": 0, "config": {"channels": channels, "segment_blocks": blocks, "fft_scale": 0x0F, "requant_shift": 7}}
    results, _ = run_lane(stream, memory, settings)
    step = 192 * blocks
    sample = step * results["span"] + 192 * results["block"] + 64 + results["index"] - seeds.FILTER_DELAY
    source = x[results["channel"], sample] / 256
    error = max(np.abs(results["xr"] + 1j * results["xi"] - source).max(), np.abs(results["yr"] + 1j * results["yi"] + source).max())
    report("zero DM is a pure delay", error <= 1.2, f"worst error {error:.2f} LSB against the input 32 samples earlier")

    # Discard up to the start span and flag broken segments
    idle = {"data": [7] * 5, "pol": [0] * 5, "channel": [1] * 5, "span": [3] * 5, "first": [0] * 5, "last": [0] * 5}
    clean = concat_streams(idle, stream)
    results, status = run_lane(clean, memory, dict(settings, start_span=19))
    first_ok = results["span"][0] == 19 and len(results["span"]) == 2 * 2 * 192 * blocks
    quiet = not status["format_error"] and not status["span_error"]
    broken = concat_streams(stream)
    broken["pol"][2 * (64 + step) * 2 * 3 + 10] ^= 1
    broken["span"][2 * (64 + step) * 2 * 4] ^= 1
    _, broken_status = run_lane(broken, memory, dict(settings, start_span=3))
    report(
        "start and error flags",
        first_ok and quiet and broken_status["format_error"] and broken_status["span_error"],
        f"first span {results['span'][0]}, clean flags {quiet}, broken flags "
        f"{broken_status['format_error']} {broken_status['span_error']}",
    )

    # Run a short top case and account for every sample
    channels = 8
    blocks = 2
    spans = 7
    length = 64 + 192 * blocks * spans
    x = rng.normal(0, 4000, (channels, length)) + 1j * rng.normal(0, 4000, (channels, length))
    y = rng.normal(0, 4000, (channels, length)) + 1j * rng.normal(0, 4000, (channels, length))
    stream = make_segment_stream(np.clip(x, -32768, 32767), np.clip(y, -32768, 32767), blocks, first_span=14)
    memory = [channel_seed(30.0, 1.4e9 + c * seeds.CHANNEL_WIDTH, offset=(c * 997) & 0xFFFF)[0] for c in range(512)]
    settings = {
        "start_span": 15,
        "config": {"channels": channels, "segment_blocks": blocks, "integration_spans": 2,
                   "requant_shift": 0, "fft_scale": 0xF8, "fold_freq": [3 << 36] * 4},
        "applies": [{"integration": 2, "config": {"channels": channels, "segment_blocks": blocks,
                                                  "integration_spans": 1, "fft_scale": 0xF8, "fold_phase": [1 << 47] * 4,
                                                  "fold_freq": [(5 << 33) + 12345] * 4}}],
    }
    started = time.time()
    profiles, results, status = run_beam(1, stream, memory, settings)
    words = run_top(settings, [None, stream, None, None], [None, memory, None, None])[1]
    elapsed = time.time() - started
    parsed = [parse_profile(profile) for profile in words]
    headers = [(profile["integration"], profile["first_span"], profile["set"]) for profile in parsed]
    totals_match = all(
        sum(profile["sums"][0]) == int((results["xr"] ** 2 + results["xi"] ** 2 + results["yr"] ** 2 + results["yi"] ** 2)[
            results["integration"] == profile["integration"]].sum())
        for profile in parsed
    )

    # Fold every sample again, one at a time
    plain_equal = True
    for profile in parsed:
        phase0, step, first_span = (0, 3 << 36, 15) if profile["integration"] < 2 else (1 << 47, (5 << 33) + 12345, 19)
        sums = [[0] * 256 for _ in range(4)]
        for number in np.flatnonzero(results["integration"] == profile["integration"]):
            count = 192 * blocks * (int(results["span"][number]) - first_span) + 192 * int(results["block"][number])
            count += int(results["index"][number])
            phase = (phase0 + step * count + (int(results["offset"][number]) << 32)) % (1 << 48)
            xr, xi, yr, yi = (int(results[name][number]) for name in ("xr", "xi", "yr", "yi"))
            values = (xr * xr + xi * xi + yr * yr + yi * yi, xr * xr + xi * xi - yr * yr - yi * yi,
                      2 * (xr * yr + xi * yi), 2 * (xr * yi - xi * yr))
            for part in range(4):
                sums[part][phase >> 40] += values[part]
        plain_equal = plain_equal and sums == [list(part) for part in profile["sums"]]

    passed = (
        plain_equal
        and headers == [(0, 15, 1), (1, 17, 1), (2, 19, 0), (3, 20, 0)]
        and totals_match
        and not status["format_error"] and not status["span_error"]
        and int(results["span_last"].sum()) == 6
        and int(results["integration_last"].sum()) == 4
    )
    report("top profiles", passed, f"headers {headers}, {len(stream['data'])} words in {elapsed:.2f} s")


def check_status():
    print("Status and commands", flush=True)

    # Compare the command rules with the tables of each release
    actions = {"1.2": [None, status.APPLY, status.START, None, None, status.APPLY, status.START, None],
               "1.3": [None, status.APPLY, status.START, None, status.CLEAR, None, None, None]}
    lane_actions = {"1.2": [set(), {1}, {2}, {1, 2}, set(), {1}, {2}, {1, 2}],
                    "1.3": [set(), {1}, {2}, {1, 2}, {4}, {1, 4}, {2, 4}, {1, 2, 4}]}
    equal = True
    for release in status.RELEASES:
        for bits in range(8):
            for high in (0, 0x8, 0x10, 0x8000_0000, 0xFFFF_FFF8):
                equal = equal and command_action(bits | high, release) == actions[release][bits]
                equal = equal and lane_command_actions(bits | high, release) == lane_actions[release][bits]
    report("command rules", equal, "bits 0 to 2 with bits 31 to 3 ignored, top and lane, releases 1.2 and 1.3")

    # CLEAR against events on either side of the cycle in which it acts
    take = 100
    outcomes = []
    for offset in (-1, 0, 1):
        record = StickyStatus()
        record.event("saturated", 1, take + offset)
        record.event("format", 2, take + status.LANE_CLEAR_DELAY + offset)
        record.event("span", 3, take + status.LANE_CLEAR_DELAY + offset)
        error, action = record.command(status.CLEAR, take)
        outcomes.append((error, action, record.read(take + 10)))
    kept = sticky_bits(format_error=[0, 0, 1, 0], span_error=[0, 0, 0, 1], saturated=[0, 1, 0, 0])
    expected = [(False, status.CLEAR, 0), (False, status.CLEAR, kept), (False, status.CLEAR, kept)]
    report("event in the clearing cycle", outcomes == expected,
           "events one cycle before the clear acts are cleared, in its cycle and after kept")

    # CLEAR in a core reset, in its window and after it
    record = StickyStatus()
    record.event("format", 0, 10)
    record.core_reset(20)
    answers = []
    for cycle in (25, 30, 30 + status.RESET_WINDOW - 1, 30 + status.RESET_WINDOW):
        if cycle == 30:
            record.core_release(30)
        answers.append(record.command(status.CLEAR, cycle)[0])
    record_12 = StickyStatus("1.2")
    record_12.event("span", 0, 5)
    refused_12 = record_12.command(status.CLEAR, 10)[0] and record_12.read(11) == 1 << status.SPAN_ERROR
    report("CLEAR and the core reset", answers == [True, True, True, False] and record.read(19) == 1 << 8
           and record.read(21) == 0 and refused_12,
           f"ERROR in the reset and {status.RESET_WINDOW} cycles after its release, OKAY after; 0x4 refused by release 1.2")

    # Lane flags after a clear point, with the results unchanged
    rng = np.random.default_rng(5150)
    channels, blocks = 2, 1
    length = 64 + 192 * blocks * 5
    x = rng.integers(-3000, 3001, (channels, length)) + 1j * rng.integers(-3000, 3001, (channels, length))
    stream = make_segment_stream(x, x, blocks, first_span=3)
    settings = {"start_span": 3, "config": {"channels": channels, "segment_blocks": blocks, "fft_scale": 0x1F,
                                             "requant_shift": 3}}
    segment_words = 2 * (64 + 192 * blocks)
    pol_word = 3 * segment_words + 77
    span_word = 4 * segment_words
    stream["pol"][pol_word] ^= 1
    stream["span"][span_word] ^= 2
    plain, plain_status = run_lane(stream, None, settings)
    flags = []
    same = True
    for clear in (pol_word, pol_word + 1, span_word, span_word + 1):
        results, lane_status = run_lane(stream, None, settings, clear=clear)
        flags.append((lane_status["format_error"], lane_status["span_error"]))
        same = same and all(np.array_equal(results[name], plain[name]) for name in plain)
    report("lane flags after a clear", same and flags == [(True, True), (False, True), (False, True), (False, False)]
           and plain_status["format_events"] == [pol_word] and plain_status["span_events"] == [span_word],
           f"format event at word {pol_word}, span event at word {span_word}, flags {flags}")

    # Saturation after a clear point, with the profiles unchanged
    blocks = 8
    period = 192 * blocks
    turns = 2.0 * np.pi * np.arange(period) / 8
    tone = np.rint(32767.0 * np.cos(turns)) + 1j * np.rint(32767.0 * np.sin(turns))
    series = np.concatenate([tone, tone[:64]])[None, :]
    spans = 23
    segment = make_segment_stream(series, series, blocks, first_span=0, span_count=1)
    words = concat_streams(*[dict(segment, span=np.full(len(segment["span"]), span & 0xF)) for span in range(spans)])
    settings = {"start_span": 0, "config": {"channels": 1, "segment_blocks": blocks, "integration_spans": spans,
                                             "fft_scale": 0x00, "requant_shift": 0}}
    memory = [channel_seed(20.0, 1.4e9)[0]] * 512
    profiles, _, beam_status = run_beam(0, words, memory, settings)
    events = beam_status["saturation_events"]
    last = int(events[-1]) if len(events) else -1
    cleared = run_beam(0, words, memory, settings, clear_sample=last + 1)
    kept = run_beam(0, words, memory, settings, clear_sample=last)
    same = all(np.array_equal(first["sums"], second["sums"]) and first["saturated"] == second["saturated"]
               for first, second in zip(profiles, cleared[0]))
    report("saturation after a clear", len(events) > 0 and beam_status["saturated"] and beam_status["profile_saturated"]
           and kept[2]["saturated"] and not cleared[2]["saturated"] and cleared[2]["profile_saturated"] and same,
           f"{len(events)} clamped adds from sample {int(events[0]) if len(events) else -1} to {last}, "
           "profile header saturated whatever the clear")


def main():
    os.environ.setdefault("OMP_NUM_THREADS", "2")
    rng = np.random.default_rng(20240611)
    perturb_from_environment()
    check_fft(rng)
    check_chirp(rng)
    check_dedispersion()
    check_fold(rng)
    check_status()
    if failures:
        print(f"FAILED: {len(failures)} check(s): {', '.join(failures)}", flush=True)
        return 1
    print("All model checks passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
