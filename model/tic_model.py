import numpy as np

from twiddle import COS_Q14, SIN_Q14

COS = np.array(COS_Q14, dtype=np.int64)
SIN = np.array(SIN_Q14, dtype=np.int64)

FRAME_PAIRS = 128
FIRST_VALID_PAIR = 96
INVERSE_WIDTHS = (18, 19, 20, 21, 22, 23, 23)
ODD_BOUND = 2
UNIT_BOUND = 1


class ModelError(Exception):
    pass


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV7 = np.array([bitrev(m, 7) for m in range(128)])
BITREV8 = np.array([bitrev(m, 8) for m in range(256)])


def round_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def to_signed(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


# intake

def intake(raw0, raw1, offset0, offset1):
    raw0 = np.asarray(raw0, dtype=np.int64)
    raw1 = np.asarray(raw1, dtype=np.int64)
    d = np.empty(2 * len(raw0), dtype=np.int64)
    d[0::2] = sat(4 * raw0 - offset0, 12)
    d[1::2] = sat(4 * raw1 - offset1, 12)
    return d


# equalizer

def equalize(d, coefficients):
    # samples before the first accepted pair are taken as zero, those frames are never valid
    taps = 2 * len(coefficients) - 1
    centre = (taps - 1) // 2
    # an odd centre delay is advanced by one sample so that even outputs stay on sub-converter 0
    advance = centre % 2
    padded = np.concatenate([np.zeros(taps - 1, dtype=np.int64), d, np.zeros(1, dtype=np.int64)])
    count = len(d)

    def delayed(lag):
        return padded[taps - 1 - lag + advance:taps - 1 - lag + advance + count]

    acc = np.zeros(count, dtype=np.int64)
    for j in range(centre):
        acc += int(coefficients[j]) * (delayed(j) + delayed(taps - 1 - j))
    acc += int(coefficients[centre]) * delayed(centre)
    return sat(rnd(acc, 10), 16)


# twiddles

COS_EXACT = np.cos(2 * np.pi * np.arange(128) / 256)
SIN_EXACT = np.sin(2 * np.pi * np.arange(128) / 256)


def table_entry(m, exact):
    # cos and sin of 2 pi m/256 for m = 0 to 255, the upper half by negating the table
    cos, sin = (COS_EXACT, SIN_EXACT) if exact else (COS, SIN)
    sign = np.where(m >= 128, -1, 1)
    return sign * cos[m % 128], sign * sin[m % 128]


def halve(value, exact):
    return value / 2 if exact else rnd(value, 1)


def clip(value, width, exact):
    return value if exact else sat(value, width)


def multiply(x_re, x_im, w_re, w_im, width, exact):
    product_re = x_re * w_re - x_im * w_im
    product_im = x_re * w_im + x_im * w_re
    if exact:
        return product_re, product_im
    return sat(rnd(product_re, 14), width), sat(rnd(product_im, 14), width)


def quadrants(own, moved, both):
    # rows by the odd stage's half, columns by the even stage's half
    return np.stack([np.stack([0 * own, own]), np.stack([moved, both])])


# forward transform

def forward_index(stage):
    half = 256 >> stage
    b = np.arange(half)
    return quadrants(b << (stage - 1), b << (stage - 2), (3 * b) << (stage - 2))


def forward_transform(re, im, exact=False):
    re = re.copy()
    im = im.copy()
    frames = re.shape[0]
    for stage in range(1, 9):
        half = 256 >> stage
        shape = (frames, 256 // (2 * half), 2, half)
        r = re.reshape(shape)
        i = im.reshape(shape)
        upper_re = halve(r[:, :, 0, :] + r[:, :, 1, :], exact)
        upper_im = halve(i[:, :, 0, :] + i[:, :, 1, :], exact)
        lower_re = clip(halve(r[:, :, 0, :] - r[:, :, 1, :], exact), 18, exact)
        lower_im = clip(halve(i[:, :, 0, :] - i[:, :, 1, :], exact), 18, exact)

        if stage % 2 == 1 and stage < 8:
            rotate = 2 * np.arange(half) >= half
            lower_re, lower_im = (np.where(rotate, lower_im, lower_re),
                                  np.where(rotate, clip(-lower_re, 18, exact), lower_im))

        re = np.stack([upper_re, lower_re], axis=2).reshape(frames, 256)
        im = np.stack([upper_im, lower_im], axis=2).reshape(frames, 256)

        if stage in (2, 4, 6):
            shape = (frames, 256 // (4 * half), 2, 2, half)
            cos, sin = table_entry(forward_index(stage), exact)
            re, im = multiply(re.reshape(shape), im.reshape(shape), cos, -sin, 18, exact)
            re = re.reshape(frames, 256)
            im = im.reshape(frames, 256)
    return re, im


# mismatch correction

def fold(spectrum_re, spectrum_im, weights):
    v0_re, v0_im, v1_re, v1_im = (weights[:, field][BITREV7] for field in range(4))
    lo_re = spectrum_re[:, 0::2]
    lo_im = spectrum_im[:, 0::2]
    hi_re = spectrum_re[:, 1::2]
    hi_im = spectrum_im[:, 1::2]
    acc_re = v0_re * lo_re - v0_im * lo_im + v1_re * hi_re - v1_im * hi_im
    acc_im = v0_re * lo_im + v0_im * lo_re + v1_re * hi_im + v1_im * hi_re
    folded_re = sat(rnd(acc_re, 14), 18)
    folded_im = sat(rnd(acc_im, 14), 18)
    saturated = np.count_nonzero(folded_re != rnd(acc_re, 14)) + np.count_nonzero(folded_im != rnd(acc_im, 14))
    return folded_re, folded_im, saturated


# inverse transform

def inverse_index(stage):
    half = 1 << (stage - 1)
    b = np.arange(half)
    return quadrants(b * 64 // half, b * 32 // half, 3 * b * 32 // half)


def inverse_transform(re, im, exact=False):
    re = re.copy()
    im = im.copy()
    frames = re.shape[0]
    for stage in range(1, 8):
        half = 1 << (stage - 1)
        width = INVERSE_WIDTHS[stage - 1]

        if stage in (2, 4, 6):
            # W'(m) is the conjugate of W(2m)
            shape = (frames, 128 // (4 * half), 2, 2, half)
            cos, sin = table_entry(2 * inverse_index(stage), exact)
            re, im = multiply(re.reshape(shape), im.reshape(shape), cos, sin, width, exact)
            re = re.reshape(frames, 128)
            im = im.reshape(frames, 128)

        shape = (frames, 128 // (2 * half), 2, half)
        r = re.reshape(shape)
        i = im.reshape(shape)
        t_re = r[:, :, 1, :]
        t_im = i[:, :, 1, :]
        if stage in (3, 5, 7):
            rotate = 2 * np.arange(half) >= half
            t_re, t_im = np.where(rotate, clip(-t_im, width, exact), t_re), np.where(rotate, t_re, t_im)

        upper_re = r[:, :, 0, :] + t_re
        upper_im = i[:, :, 0, :] + t_im
        lower_re = r[:, :, 0, :] - t_re
        lower_im = i[:, :, 0, :] - t_im
        if stage == 6:
            upper_re = clip(halve(upper_re, exact), 23, exact)
            upper_im = clip(halve(upper_im, exact), 23, exact)
            lower_re = clip(halve(lower_re, exact), 23, exact)
            lower_im = clip(halve(lower_im, exact), 23, exact)

        re = np.stack([upper_re, lower_re], axis=2).reshape(frames, 128)
        im = np.stack([upper_im, lower_im], axis=2).reshape(frames, 128)
    return re, im


# framing and output tiling

def transform_frames(y, first_pair, frames):
    # frame k holds A = y(s + 256k ...) and B = y(s + 256k - 128 ...), s = 2 first_pair
    padded = np.concatenate([np.zeros(128, dtype=np.int64), y])
    start = 128 + 2 * first_pair + 256 * np.arange(frames)[:, None] + np.arange(256)[None, :]
    return 2 * padded[start], 2 * padded[start - 128]


def odd_rounded(y, weights, first_pair=0, stats=None):
    # rnd(c, 4) of each odd output before its rounder saturates it
    pairs = len(y) // 2
    frames = (pairs - first_pair) // FRAME_PAIRS
    out = np.zeros(pairs, dtype=np.int64)
    valid = np.zeros(pairs, dtype=bool)
    if frames < 2:
        return out, valid

    z_re, z_im = transform_frames(y, first_pair, frames)
    spectrum_re, spectrum_im = forward_transform(z_re, z_im)
    folded_re, folded_im, saturated = fold(spectrum_re, spectrum_im, weights)
    c_re, c_im = inverse_transform(folded_re, folded_im)
    if stats is not None:
        stats["fold_saturated"] = stats.get("fold_saturated", 0) + saturated

    odd_a = rnd(c_re[:, 32:96], 4)
    odd_b = rnd(c_im[:, 32:96], 4)
    for k in range(1, frames):
        base = first_pair + FRAME_PAIRS * k
        out[base - 32:base + 32] = odd_b[k]
        out[base + 32:base + 96] = odd_a[k]
        valid[base - 32:base + 96] = True
    return out, valid


def odd_output(y, weights, first_pair=0, stats=None):
    rounded, valid = odd_rounded(y, weights, first_pair, stats)
    return sat(rounded, 12), valid


def even_rounded(y):
    return rnd(y[0::2], 4)


def even_output(y):
    return sat(even_rounded(y), 12)


# output saturation

def clipped(rounded):
    return rounded != sat(rounded, 12)


def output_saturation(y, weights, first_pair=0):
    # per pair: even sample clipped, odd sample clipped, pair in a valid frame of this framing
    # the even flag holds for any framing, the odd flag only inside the valid frames
    odd, valid = odd_rounded(y, weights, first_pair)
    return clipped(even_rounded(y)), clipped(odd) & valid, valid


def odd_clipped_any_framing(y, weights):
    # a stream restarted at another pair has another framing, so take every one of them
    any_clip = np.zeros(len(y) // 2, dtype=bool)
    for first_pair in range(FRAME_PAIRS):
        odd, valid = odd_rounded(y, weights, first_pair)
        any_clip |= clipped(odd) & valid
    return any_clip


def first_saturated_pair(y, weights, first_pair=0):
    even, odd, valid = output_saturation(y, weights, first_pair)
    hits = np.flatnonzero(valid & (even | odd))
    return int(hits[0]) if len(hits) else -1


# coefficient words

def unit_weights():
    weights = np.zeros((128, 4), dtype=np.int64)
    weights[:, 0] = COS
    weights[:, 1] = SIN
    weights[:, 2] = -COS
    weights[:, 3] = -SIN
    return weights


def weights_from_response(g):
    # g holds taps -64 to 64, V0 = G(k) exp(j pi k/128), V1 = -G(k+128) exp(j pi k/128)
    g = np.asarray(g, dtype=np.float64)
    lags = np.arange(-64, 65)
    circular = np.zeros(256)
    circular[lags % 256] = g
    spectrum = np.fft.fft(circular)
    phase = np.exp(1j * np.pi * np.arange(128) / 128)
    v0 = spectrum[:128] * phase
    v1 = -spectrum[128:] * phase
    weights = np.stack([v0.real, v0.imag, v1.real, v1.imag], axis=1) * 16384
    if np.max(np.abs(weights)) >= 32767.5:
        raise ModelError("correction response needs weights beyond Q1.14 range")
    return round_away(weights)


def pack_weights(weights):
    words = []
    for row in weights:
        word = 0
        for field in range(4):
            word |= (int(row[field]) & 0xFFFF) << (16 * field)
        words.append(word)
    return words


def unpack_weights(words):
    weights = np.zeros((len(words), 4), dtype=np.int64)
    for k, word in enumerate(words):
        for field in range(4):
            weights[k, field] = (word >> (16 * field)) & 0xFFFF
    return to_signed(weights, 16)


# snapshot words

def pack_snapshot(raw):
    raw = np.asarray(raw, dtype=np.int64)
    if len(raw) != 1536:
        raise ModelError("a snapshot holds 1536 samples per sub-converter")
    words = []
    for w in range(256):
        word = 0
        for i in range(6):
            word |= (int(raw[6 * w + i]) & 0x3FF) << (10 * i)
        words.append(word)
    return words


def unpack_snapshot(words):
    raw = np.zeros(6 * len(words), dtype=np.int64)
    for w, word in enumerate(words):
        if word >> 60:
            raise ModelError("snapshot word %d has bits 63:60 set" % w)
        for i in range(6):
            raw[6 * w + i] = (word >> (10 * i)) & 0x3FF
    return to_signed(raw, 10)


# floating-point reference

def odd_ideal(y, g):
    # linear convolution with taps -64 to 64, y in 1/64 LSB, result in quarter LSB
    pairs = len(y) // 2
    padded = np.concatenate([np.zeros(64), y.astype(np.float64), np.zeros(64)])
    odd = 2 * np.arange(pairs) + 1
    acc = np.zeros(pairs)
    for lag, tap in zip(range(-64, 65), g):
        if tap != 0.0:
            acc += tap * padded[64 + odd - lag]
    return sat(np.floor(acc / 16 + 0.5).astype(np.int64), 12)


# checks

def check_structure():
    # the transforms in exact arithmetic must equal the DFT, which tests the twiddle placement alone
    rng = np.random.default_rng(5)
    z = rng.standard_normal((4, 256)) + 1j * rng.standard_normal((4, 256))
    spectrum_re, spectrum_im = forward_transform(z.real, z.imag, exact=True)
    exact = np.fft.fft(z, axis=1)[:, BITREV8] / 256
    error = np.max(np.abs(spectrum_re + 1j * spectrum_im - exact))
    if error > 1e-9:
        raise ModelError("forward transform structure differs from the DFT by %.3g" % error)

    folded = z[:, :128]
    c_re, c_im = inverse_transform(folded.real, folded.imag, exact=True)
    natural = np.zeros(folded.shape, dtype=complex)
    natural[:, BITREV7] = folded
    exact = np.fft.ifft(natural, axis=1) * 64
    error = np.max(np.abs(c_re + 1j * c_im - exact))
    if error > 1e-9:
        raise ModelError("inverse transform structure differs from the DFT by %.3g" % error)


def check_transforms(y):
    check_structure()
    frames = min(8, len(y) // 256 - 1)
    z_re, z_im = transform_frames(y, 0, frames + 1)
    spectrum_re, spectrum_im = forward_transform(z_re, z_im)
    exact = np.fft.fft(z_re + 1j * z_im, axis=1) / 256
    order = BITREV8
    error = np.max(np.abs(spectrum_re + 1j * spectrum_im - exact[:, order]))
    if error > 4:
        raise ModelError("forward transform differs from the DFT by %.2f" % error)

    folded_re = spectrum_re[:, 0::2]
    folded_im = spectrum_im[:, 0::2]
    c_re, c_im = inverse_transform(folded_re, folded_im)
    natural = np.zeros(folded_re.shape, dtype=complex)
    natural[:, BITREV7] = folded_re + 1j * folded_im
    exact = np.fft.ifft(natural, axis=1) * 64
    error = np.max(np.abs(c_re + 1j * c_im - exact))
    if error > 16:
        raise ModelError("inverse transform differs from the DFT by %.2f" % error)


def check_unit(y, first_pair=0):
    out, valid = odd_output(y, unit_weights(), first_pair)
    expected = sat(rnd(y[1::2], 4), 12)
    error = np.max(np.abs(out[valid] - expected[valid]))
    if error > UNIT_BOUND:
        raise ModelError("unit weights miss the equalized odd samples by %d" % error)
    return int(error)


def check_ideal(y, weights, g, framings=(0, 37, 101)):
    ideal = odd_ideal(y, g)
    worst = 0
    for first_pair in framings:
        out, valid = odd_output(y, weights, first_pair)
        worst = max(worst, int(np.max(np.abs(out[valid] - ideal[valid]))))
    if worst > ODD_BOUND:
        raise ModelError("bit-exact odd output misses the ideal by %d" % worst)
    return worst
