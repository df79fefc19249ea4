import os
import re
import sys

import numpy as np

import converter
import host_coef
import tic_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TOP = os.path.join(ROOT, "rtl", "auckland_tic.v")
EQ_LINES = 8

SPUR_PAIRS = 4096
SPUR_START = 128
SPUR_CYCLES = 3037


def read_taps():
    if not os.path.exists(TOP):
        return 9
    with open(TOP) as handle:
        match = re.search(r"parameter\s+EQ_TAPS\s*=\s*(\d+)", handle.read())
    if not match:
        return 9
    taps = int(match.group(1))
    if taps % 2 == 0 or not 7 <= taps <= 15:
        sys.exit("EQ_TAPS %d in %s is not odd in 7 to 15" % (taps, TOP))
    return taps


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join("%0*x\n" % (digits, int(value) & mask) for value in values)


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def unit_response():
    g = np.zeros(129)
    g[64] = 1.0
    return g


def smoothing_response():
    g = np.zeros(129)
    g[63:66] = [0.25, 0.5, 0.25]
    return g


def flat_response(gain):
    g = np.zeros(129)
    g[64] = gain
    return g


def image_spur(even, odd, cycles):
    window = slice(SPUR_START, SPUR_START + SPUR_PAIRS)
    stream = np.empty(2 * SPUR_PAIRS)
    stream[0::2] = even[window]
    stream[1::2] = odd[window]
    spectrum = np.abs(np.fft.fft(stream))
    return 20 * np.log10(spectrum[SPUR_PAIRS - cycles] / spectrum[cycles])


def random_tones(rng, count, amplitude):
    tones = []
    for _ in range(count):
        tones.append((rng.uniform(5e6, 990e6), amplitude, rng.uniform(0, 2 * np.pi)))
    return tones


# calibration on the case's converter

class Calibration:
    def __init__(self, taps, unit_eq):
        self.converter = converter.Converter(seed=11)
        if unit_eq:
            self.eq = np.zeros((taps + 1) // 2, dtype=np.int64)
            self.eq[-1] = 16384
        else:
            self.eq = host_coef.design_equalizer(taps, self.converter.front_end, converter.SAMPLE_RATE)
        bins, tones = converter.calibration_tones()
        raw0, raw1 = self.converter.sample(tones, host_coef.SNAPSHOT_SAMPLES, first_pair=20000)
        words0 = tic_model.pack_snapshot(raw0)
        words1 = tic_model.pack_snapshot(raw1)
        self.offsets, self.g, self.weights, self.response = host_coef.compute_set(words0, words1, bins, self.eq)


def check_broadband(calibration, sets):
    # white noise at a quarter of full scale puts energy in every bin, so no weight goes unchecked
    rng = np.random.default_rng(7)
    raw0 = rng.integers(-128, 128, 2048)
    raw1 = rng.integers(-128, 128, 2048)
    y = tic_model.equalize(tic_model.intake(raw0, raw1, 0, 0), calibration.eq)
    tic_model.check_unit(y)
    for _, g, weights in sets:
        tic_model.check_ideal(y, weights, g)


# case generation

def generate(name, taps, calibration, raw0, raw1, sets, offsets=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex") or old == "info.txt":
            os.remove(os.path.join(folder, old))
    offsets = calibration.offsets if offsets is None else offsets
    eq = calibration.eq
    pairs = len(raw0)

    d = tic_model.intake(raw0, raw1, *offsets)
    y = tic_model.equalize(d, eq)
    unit_error = tic_model.check_unit(y)
    for first_pair in (37, 101):
        unit_error = max(unit_error, tic_model.check_unit(y, first_pair))

    last_pair = tic_model.FRAME_PAIRS * (pairs // tic_model.FRAME_PAIRS - 1) + 95
    ideal_last = pairs - 33
    info = [
        "case = %s" % name,
        "pairs = %d" % pairs,
        "eq_taps = %d" % taps,
        "eq_coef = %s" % " ".join(str(int(c)) for c in eq),
        "offset0 = %d" % offsets[0],
        "offset1 = %d" % offsets[1],
        "odd_set_pairs = %d to %d" % (tic_model.FIRST_VALID_PAIR, last_pair),
        "odd_ideal_pairs = %d to %d" % (tic_model.FIRST_VALID_PAIR, ideal_last),
        "unit_weight_error_lsb = %d" % unit_error,
    ]

    outputs = []
    for index, (label, g, weights) in enumerate(sets):
        stats = {}
        odd, valid = tic_model.odd_output(y, weights, 0, stats)
        # a set of random weights has no correction response, so it is held to the bit-exact output alone
        if g is None:
            info.append("set%d_ideal_deviation_lsb = not checked, the weights have no response" % index)
        else:
            deviation = tic_model.check_ideal(y, weights, g)
            info.append("set%d_ideal_deviation_lsb = %d" % (index, deviation))
        info.append("set%d = %s, fold saturations %d" % (index, label, stats["fold_saturated"]))
        odd[~valid] = 0
        outputs.append((odd, stats))
        write(folder, "set%d.hex" % index, hex_lines(tic_model.pack_weights(weights), 16))
        write(folder, "odd_set%d.hex" % index, hex_lines(odd, 3))

    ideal = tic_model.odd_ideal(y, sets[0][1])
    ideal[:tic_model.FIRST_VALID_PAIR] = 0
    ideal[ideal_last + 1:] = 0
    even = tic_model.even_output(y)
    adc = (raw1 & 0x3FF) << 10 | (raw0 & 0x3FF)
    eq_words = np.zeros(EQ_LINES, dtype=np.int64)
    eq_words[:len(eq)] = eq

    write(folder, "adc.hex", hex_lines(adc, 5))
    write(folder, "even.hex", hex_lines(even, 3))
    write(folder, "odd_ideal.hex", hex_lines(ideal, 3))
    write(folder, "eq.hex", hex_lines(eq_words, 4))
    write(folder, "offset.hex", hex_lines(offsets, 3))
    info.append("odd_ideal = set0")
    write(folder, "info.txt", "\n".join(info) + "\n")
    return y, even, outputs


# output saturation

class Setting:
    def __init__(self, eq, offsets):
        self.eq = np.asarray(eq, dtype=np.int64)
        self.offsets = offsets


def centre_equalizer(taps, centre):
    eq = np.zeros((taps + 1) // 2, dtype=np.int64)
    eq[-1] = centre
    return eq


def write_saturation(folder, y, weights, index=0):
    # one hex digit a pair: bit 0 even sample clipped, bit 1 odd sample clipped and bit 2 valid frame in
    # the framing of pair 0, bit 3 odd sample clipped in a valid frame of any framing
    even, odd, valid = tic_model.output_saturation(y, weights)
    any_framing = tic_model.odd_clipped_any_framing(y, weights)
    flags = (even.astype(np.int64) | odd.astype(np.int64) << 1 | valid.astype(np.int64) << 2
             | any_framing.astype(np.int64) << 3)
    write(folder, "saturated.hex" if index == 0 else "saturated_set%d.hex" % index, hex_lines(flags, 1))
    info = [
        "saturated = set%d, framing of pair 0" % index,
        "saturated_first_valid_pair = %d" % tic_model.first_saturated_pair(y, weights),
        "saturated_even_valid = %d" % np.count_nonzero(even & valid),
        "saturated_even_invalid = %d" % np.count_nonzero(even & ~valid),
        "saturated_odd_valid = %d" % np.count_nonzero(odd),
        "saturated_odd_any_framing = %d" % np.count_nonzero(any_framing),
    ]
    with open(os.path.join(folder, "info.txt"), "a") as handle:
        handle.write("\n".join(info) + "\n")
    return even, odd, valid


def tone_raw(pairs, amplitude, frequency, phase):
    pair = np.arange(pairs)
    even = amplitude * np.cos(2 * np.pi * frequency * 2 * pair * converter.PERIOD + phase)
    odd = amplitude * np.cos(2 * np.pi * frequency * (2 * pair + 1) * converter.PERIOD + phase)
    return (np.clip(np.floor(even + 0.5), -512, 511).astype(np.int64),
            np.clip(np.floor(odd + 0.5), -512, 511).astype(np.int64))


def locked_flags(name, y, weights):
    # flags beside a locked case, one file for each of its sets
    folder = os.path.join(CASES, "out_saturated_" + name)
    os.makedirs(folder, exist_ok=True)
    write(folder, "info.txt", "case = out_saturated_%s\nstimulus = tests/cases/%s\n" % (name, name))
    return [write_saturation(folder, y, set_weights, index) for index, set_weights in enumerate(weights)]


def saturation_cases(taps, locked):
    for name, y, weights in locked:
        flags = locked_flags(name, y, weights)
        if name != "full_scale" and any(np.any(valid & (even | odd)) for even, odd, valid in flags):
            sys.exit("out_saturated_%s: the case saturates an output" % name)

    # odd lane: a near-full-scale burst through a flat gain of 1.9, unit equalizer so the even lane cannot clip
    gain = 1.9
    gain_set = ("flat gain %.1f on odd samples" % gain, flat_response(gain),
                tic_model.weights_from_response(flat_response(gain)))
    source = converter.Converter(seed=31)
    quiet = (61.5e6, 180.0, 0.4)
    loud = (61.5e6, 480.0, 0.4)
    parts = [source.sample([quiet], 1024, first_pair=0), source.sample([loud], 512, first_pair=1024),
             source.sample([quiet], 1536, first_pair=1536)]
    raw0 = np.concatenate([part[0] for part in parts])
    raw1 = np.concatenate([part[1] for part in parts])
    setting = Setting(centre_equalizer(taps, 16384), (0, 0))
    y, _, _ = generate("out_saturated_odd", taps, setting, raw0, raw1, [gain_set])
    even, odd, valid = write_saturation(os.path.join(CASES, "out_saturated_odd"), y, gain_set[2])
    if np.any(even) or not np.any(odd) or np.any(odd[:1024]):
        sys.exit("out_saturated_odd: the odd lane alone must clip, and only in the burst")

    # even lane: a centre tap of 24570 (about 1.5) and OFFSET0 of -1 put raw 341 exactly on 0x7ff
    # and raw 342 above it
    # y(2m) comes from the even sample of an earlier pair when the centre delay is two or more samples
    pairs = 4608
    lag = ((taps - 1) // 2 - (taps - 1) // 2 % 2) // 2
    raw0, raw1 = tone_raw(pairs, 200.0, 87.3e6, 0.0)
    raw1 = np.floor(raw1 * 0.4 + 0.5).astype(np.int64)
    pair = np.arange(pairs)
    edge = (pair >= 96) & (pair < 800)
    planned = np.zeros(pairs, dtype=np.int64)
    planned[edge & (pair % 16 == 5)] = 341
    planned[edge & (pair % 16 == 13)] = -512
    for first, last in ((0, 95), (800, 800), (1400, 2100), (2600, 4095)):
        planned[first:last + 1] = 511
    chosen = np.flatnonzero(planned)
    chosen = chosen[chosen >= lag]
    raw0[chosen - lag] = planned[chosen]
    unit_set = ("unit response", unit_response(), tic_model.unit_weights())
    setting = Setting(centre_equalizer(taps, 24570), (-1, 0))
    y, _, _ = generate("out_saturated_even", taps, setting, raw0, raw1, [unit_set])
    even, odd, valid = write_saturation(os.path.join(CASES, "out_saturated_even"), y, unit_set[2])
    rounded = tic_model.even_rounded(y)
    boundary = edge & (pair % 8 == 5)
    if (np.any(odd) or np.any(even[96:800]) or np.any(even[801:1400]) or not np.all(even[1400:2101])
            or not np.all(even[2600:4096]) or not np.all(np.abs(rounded[boundary] + 0.5) == 2047.5)):
        sys.exit("out_saturated_even: the even lane must clip exactly where planned")

    # odd lane halves: one odd sample past full scale in each of frame B and frame A, either sign,
    # under a tone that stays below it, so each rounder compare is alone in setting the bit
    pairs = 3072
    lag = ((taps - 1) // 2 - (taps - 1) // 2 % 2) // 2
    raw0, raw1 = tone_raw(pairs, 120.0, 61.5e6, 0.4)
    events = ((643, 400), (1142, -400), (1714, 400), (2253, -400))
    for pair, value in events:
        raw1[pair - lag] = value
    setting = Setting(centre_equalizer(taps, 16384), (0, 0))
    y, _, _ = generate("out_saturated_odd_halves", taps, setting, raw0, raw1, [gain_set])
    even, odd, valid = write_saturation(os.path.join(CASES, "out_saturated_odd_halves"), y, gain_set[2])
    rounded, _ = tic_model.odd_rounded(y, gain_set[2])
    hits = np.flatnonzero(valid & (even | odd))
    planned = [pair for pair, _ in events]
    frame_b = [(pair + 32) % tic_model.FRAME_PAIRS < 64 for pair in planned]
    if (np.any(even) or list(hits) != planned or frame_b != [True, True, False, False]
            or list(np.sign(rounded[hits])) != [1, -1, 1, -1]):
        sys.exit("out_saturated_odd_halves: the odd lane must clip exactly at the planned pairs")


def main():
    taps = read_taps()
    rng = np.random.default_rng(2024)
    calibration = Calibration(taps, unit_eq=False)
    unit_calibration = Calibration(taps, unit_eq=True)
    signal = calibration.converter
    host_set = ("host set from a simulated snapshot", calibration.g, calibration.weights)
    unit_set = ("unit response", unit_response(), tic_model.unit_weights())
    smoothing = smoothing_response()
    smoothing_set = ("odd samples smoothed by 0.25 0.5 0.25", smoothing, tic_model.weights_from_response(smoothing))

    check_broadband(calibration, [host_set, unit_set, smoothing_set])

    # workload
    tone = converter.coherent_tone(SPUR_CYCLES, 2 * SPUR_PAIRS, 256.0, 0.4)
    raw0, raw1 = signal.sample([tone], 6016, first_pair=40000)
    y, even, outputs = generate("workload", taps, calibration, raw0, raw1, [host_set])
    locked = [("workload", y, [calibration.weights])]
    tic_model.check_transforms(y)
    uncorrected, _ = tic_model.odd_output(y, tic_model.unit_weights())
    before = image_spur(even, uncorrected, SPUR_CYCLES)
    after = image_spur(even, outputs[0][0], SPUR_CYCLES)
    notes = [
        "converter = odd gain %.3f, odd skew %.1f ps, offsets %.1f and %.1f LSB, noise %.1f LSB rms" % (
            signal.gain1, signal.skew1 * 1e12, signal.offset0, signal.offset1, signal.noise),
        "front_end = second-order Butterworth low-pass at %.2f GHz" % (signal.corner / 1e9),
        "tone = %.3f MHz, amplitude 256 LSB" % (tone[0] / 1e6),
        "image_spur_before_dbc = %.1f" % before,
        "image_spur_after_dbc = %.1f" % after,
        "spur_window = pairs %d to %d" % (SPUR_START, SPUR_START + SPUR_PAIRS - 1),
    ]
    with open(os.path.join(CASES, "workload", "info.txt"), "a") as handle:
        handle.write("\n".join(notes) + "\n")
    print("workload: image spur %.1f dBc before, %.1f dBc after correction" % (before, after))
    if after > before - 30:
        sys.exit("workload: correction removes too little of the image spur")

    # resets, switches, boot, snapshot
    for name, seed_pair, count in (("reset_core", 60000, 2), ("reset_adc", 70000, 3), ("reset_apb", 80000, 4)):
        raw0, raw1 = signal.sample(random_tones(rng, count, 200.0 / count), 3584, first_pair=seed_pair)
        y, _, _ = generate(name, taps, calibration, raw0, raw1, [host_set])
        locked.append((name, y, [calibration.weights]))

    raw0, raw1 = signal.sample(random_tones(rng, 3, 80.0), 3584, first_pair=90000)
    generate("coef_switch", taps, calibration, raw0, raw1, [host_set, unit_set, smoothing_set])

    raw0, raw1 = signal.sample(random_tones(rng, 2, 120.0), 3584, first_pair=100000)
    generate("boot", taps, calibration, raw0, raw1, [host_set])

    # the calibration tones at a lower level, since the host's level saturates the forward transform
    bins, tones = converter.calibration_tones(amplitude=40.0)
    raw0, raw1 = signal.sample(tones, 3584, first_pair=110000)
    generate("snapshot", taps, calibration, raw0, raw1, [host_set])

    # fifo on the unit equalizer
    fifo_set = ("host set for the unit equalizer", unit_calibration.g, unit_calibration.weights)
    check_broadband(unit_calibration, [fifo_set])
    raw0, raw1 = unit_calibration.converter.sample(random_tones(rng, 2, 150.0), 4096, first_pair=120000)
    generate("fifo", taps, unit_calibration, raw0, raw1, [fifo_set])

    # full scale
    half = 1792
    clipped0, clipped1 = signal.sample([converter.coherent_tone(37, 2 * half, 700.0, 0.1)], half, first_pair=130000)
    extremes = np.where(rng.random((2, half)) < 0.5, -512, 511)
    raw0 = np.concatenate([clipped0, extremes[0]])
    raw1 = np.concatenate([clipped1, extremes[1]])
    gain = 1.9
    gain_set = ("flat gain %.1f on odd samples" % gain, flat_response(gain),
                tic_model.weights_from_response(flat_response(gain)))
    # random weights up to 1.0 in every field reach every bit of the fold and its saturation
    random_weights = rng.integers(-16384, 16385, size=(128, 4))
    random_set = ("random weights up to 1.0", None, random_weights)
    full_scale_sets = [host_set, gain_set, random_set]
    y, _, _ = generate("full_scale", taps, calibration, raw0, raw1, full_scale_sets, offsets=(1024, -1024))
    locked.append(("full_scale", y, [weights for _, _, weights in full_scale_sets]))

    # output saturation, after every locked case so that no shared generator moves
    saturation_cases(taps, locked)

    print("cases written to %s for EQ_TAPS %d" % (CASES, taps))


if __name__ == "__main__":
    try:
        main()
    except tic_model.ModelError as error:
        sys.exit("model check failed: %s" % error)
