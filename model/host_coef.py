import numpy as np

import tic_model

SNAPSHOT_SAMPLES = 1536
HALF_TAPS = 64
TAPER = 16


def equalizer_response(coefficients, omega):
    taps = np.concatenate([coefficients[:-1], coefficients[-1:], coefficients[-2::-1]]).astype(np.float64)
    # the equalizer advances an odd centre delay by one sample
    lags = np.arange(len(taps)) - ((len(taps) - 1) // 2) % 2
    return np.exp(-1j * np.outer(omega, lags)) @ taps / 16384


def design_equalizer(taps, front_end, sample_rate, band=0.8):
    # weighted least squares for the inverse of the shared response, following the FIR design of
    # High-throughput low-complexity parallel calibration for broadband time-interleaved data
    # acquisition systems, section 2, with a fixed weight instead of the adaptive one
    centre = (taps - 1) // 2
    omega = np.linspace(0.0, np.pi, 512)
    target = 1.0 / np.abs(front_end(omega / (2 * np.pi) * sample_rate))
    weight = np.where(omega <= band * np.pi, 1.0, 0.05)
    basis = np.zeros((len(omega), centre + 1))
    for j in range(centre):
        basis[:, j] = 2 * np.cos(omega * (centre - j))
    basis[:, centre] = 1.0
    solution, _, _, _ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)
    return tic_model.round_away(solution * 16384)


def relative_response(raw0, raw1, bins):
    # odd sub-converter against the even reference at each calibration tone, as in the error model of
    # Research on calibration method for TIADC based on multi-channel all-phase FFT frequency
    # discriminator, sections 2.2 and 3.1, measured in the frequency domain as in High-throughput
    # low-complexity parallel calibration for broadband time-interleaved data acquisition systems,
    # sections 1.1 and 4.3
    spectrum0 = np.fft.fft(raw0 - np.mean(raw0))
    spectrum1 = np.fft.fft(raw1 - np.mean(raw1))
    omega = np.pi * np.asarray(bins) / SNAPSHOT_SAMPLES
    ratio = spectrum1[bins] / spectrum0[bins] * np.exp(-1j * omega)
    return omega, ratio


def fit_response(omega, ratio):
    # smooth model with even magnitude and odd phase, so the response stays real
    magnitude_basis = np.stack([np.ones_like(omega), omega ** 2, omega ** 4], axis=1)
    phase_basis = np.stack([omega, omega ** 3], axis=1)
    magnitude, _, _, _ = np.linalg.lstsq(magnitude_basis, np.abs(ratio), rcond=None)
    phase, _, _, _ = np.linalg.lstsq(phase_basis, np.unwrap(np.angle(ratio)), rcond=None)

    def response(w):
        w = np.asarray(w, dtype=np.float64)
        w = np.angle(np.exp(1j * w))
        gain = magnitude[0] + magnitude[1] * w ** 2 + magnitude[2] * w ** 4
        return gain * np.exp(1j * (phase[0] * w + phase[1] * w ** 3))

    return response


def correction_spectrum(response, eq_coefficients):
    # per bin pair k and k+128 solve the two image equations of the odd-only periodically
    # time-varying filter after the equalizer, see High-throughput low-complexity parallel
    # calibration for broadband time-interleaved data acquisition systems, sections 1.2 and 3
    omega = 2 * np.pi * np.arange(128) / 256
    image = omega - np.pi
    h = response(omega)
    h_image = response(image)
    e = equalizer_response(eq_coefficients, omega)
    e_image = equalizer_response(eq_coefficients, image)
    a = (1 + h) / 2
    b = (1 - h) / 2
    a_image = (1 + h_image) / 2
    b_image = (1 - h_image) / 2

    spectrum = np.zeros(256, dtype=complex)
    for k in range(128):
        matrix = np.array([[e[k] * b_image[k], -e_image[k] * a_image[k]],
                           [-e[k] * a[k], e_image[k] * b[k]]])
        right = np.array([-e[k] * b_image[k] - e_image[k] * a_image[k],
                          -e_image[k] * b[k] - e[k] * a[k]])
        spectrum[k], spectrum[k + 128] = np.linalg.solve(matrix, right)
    return spectrum


def limit_response(spectrum):
    # taps beyond +/-64 would wrap inside the frame, as in the overlap-save rule of FIR correction
    # filter design and FPGA implementation for array mutual coupling error, section 2.2; the
    # deviation from a unit tap is tapered over the last 16 taps to keep the truncation ripple low
    circular = np.fft.ifft(spectrum)
    g = np.real(np.concatenate([circular[-HALF_TAPS:], circular[:HALF_TAPS + 1]]))
    lags = np.abs(np.arange(-HALF_TAPS, HALF_TAPS + 1))
    window = np.where(lags <= HALF_TAPS - TAPER, 1.0,
                      0.5 + 0.5 * np.cos(np.pi * (lags - HALF_TAPS + TAPER) / (TAPER + 1)))
    unit = (lags == 0).astype(np.float64)
    return unit + (g - unit) * window


def offsets_from_snapshot(raw0, raw1):
    # offsets in quarter LSB from the sub-converter means, as the DC removal step of Research on
    # calibration method for TIADC based on multi-channel all-phase FFT frequency discriminator,
    # section 3.3
    return int(tic_model.round_away(4 * np.mean(raw0))), int(tic_model.round_away(4 * np.mean(raw1)))


def compute_set(words0, words1, bins, eq_coefficients):
    raw0 = tic_model.unpack_snapshot(words0)
    raw1 = tic_model.unpack_snapshot(words1)
    offsets = offsets_from_snapshot(raw0, raw1)
    omega, ratio = relative_response(raw0, raw1, bins)
    response = fit_response(omega, ratio)
    g = limit_response(correction_spectrum(response, eq_coefficients))
    weights = tic_model.weights_from_response(g)
    return offsets, g, weights, response
