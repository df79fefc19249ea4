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
        generate(name, taps, calibration, raw0, raw1, [host_set])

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
    generate("full_scale", taps, calibration, raw0, raw1, [host_set, gain_set, random_set], offsets=(1024, -1024))

    print("cases written to %s for EQ_TAPS %d" % (CASES, taps))


if __name__ == "__main__":
    try:
        main()
    except tic_model.ModelError as error:
        sys.exit("model check failed: %s" % error)
