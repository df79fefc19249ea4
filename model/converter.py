import numpy as np

SAMPLE_RATE = 2.0e9
PERIOD = 1.0 / SAMPLE_RATE


class Converter:
    def __init__(self, gain1=1.02, skew1=3.0e-12, offset0=0.6, offset1=-1.1, noise=0.3, corner=1.3e9, seed=1):
        self.gain1 = gain1
        self.skew1 = skew1
        self.offset0 = offset0
        self.offset1 = offset1
        self.noise = noise
        self.corner = corner
        self.rng = np.random.default_rng(seed)

    def front_end(self, frequency):
        # shared second-order Butterworth low-pass ahead of both sub-converters
        s = 1j * np.asarray(frequency, dtype=np.float64) / self.corner
        return 1.0 / (s * s + np.sqrt(2.0) * s + 1.0)

    def analog(self, tones, times):
        value = np.zeros(len(times))
        for frequency, amplitude, phase in tones:
            response = self.front_end(frequency)
            value += amplitude * np.abs(response) * np.cos(2 * np.pi * frequency * times + phase + np.angle(response))
        return value

    def sample(self, tones, pairs, first_pair=0):
        pair = np.arange(first_pair, first_pair + pairs, dtype=np.float64)
        even = self.analog(tones, 2 * pair * PERIOD) + self.offset0
        odd = self.gain1 * self.analog(tones, (2 * pair + 1) * PERIOD + self.skew1) + self.offset1
        even += self.rng.normal(0.0, self.noise, pairs)
        odd += self.rng.normal(0.0, self.noise, pairs)
        raw0 = np.clip(np.floor(even + 0.5), -512, 511).astype(np.int64)
        raw1 = np.clip(np.floor(odd + 0.5), -512, 511).astype(np.int64)
        return raw0, raw1


def calibration_tones(amplitude=70.0):
    # half-rate bins 24 + 64 i, no two folding onto one bin, Schroeder phases for a low crest factor
    bins = 24 + 64 * np.arange(24)
    count = len(bins)
    tones = []
    for index, half_rate_bin in enumerate(bins):
        frequency = half_rate_bin * SAMPLE_RATE / 2 / 1536
        phase = -np.pi * index * (index + 1) / count
        tones.append((frequency, amplitude, phase))
    return bins, tones


def coherent_tone(cycles, length, amplitude, phase=0.0):
    return (cycles * SAMPLE_RATE / length, amplitude, phase)
