import cmath
import math

import pytest

import estimator


def tones(offset_bins):
    settings = ((100, 0.0), (60, 1.0), (120, 2.0), (30, 3.0))
    return [estimator.tone_samples(offset_bins, amplitude, phase) for amplitude, phase in settings]


# INTERPOLATION BIAS

@pytest.mark.parametrize("peak_bin", [-128, -37, 0, 5, 126])
def test_bias_over_fractional_offsets(peak_bin):
    recorded = 0x3A5C00
    for step in range(-10, 11):
        offset = peak_bin + step / 20
        if offset < -128:
            continue
        new_word, _, _ = estimator.estimate(tones(offset), recorded)
        error = estimator.residual_to_bins(new_word, recorded) - offset
        assert abs(error) < 0.05, (offset, error)


def test_peak_bin_reported_signed():
    new_word, peak_bin, _ = estimator.estimate(tones(-3.0), 0)
    assert peak_bin == -3
    assert new_word == (-3 * 4096) & 0xFFFFFF


# FULL SCALE

def test_full_scale_saturates():
    samples = [[0x8080] * 256 for _ in range(4)]
    new_word, peak_bin, spectrum = estimator.estimate(samples, 0x000100)
    assert spectrum[0] == 0xFFFFFFFF
    assert max(spectrum[1:]) == 0
    assert peak_bin == 0
    assert new_word == 0x000100


def test_full_scale_real_axis_fits():
    samples = [[0x0080] * 256 for _ in range(4)]
    _, peak_bin, spectrum = estimator.estimate(samples, 0)
    assert spectrum[0] == 1 << 31
    assert peak_bin == 0


def test_fft_values_fit_17_bits():
    corners = (0x8080, 0x7F7F, 0x807F, 0x7F80)
    for seed in range(8):
        row = [corners[(n * (seed + 3) + (n >> seed)) % 4] for n in range(256)]
        for stage in estimator.fft_stages(row):
            assert all(-(1 << 16) <= value < (1 << 16) for pair in stage for value in pair)


# ARITHMETIC

def test_fft_matches_float_transform():
    row = estimator.tone_samples(17.3, 90.0, 0.4)
    values = estimator.fft(row)
    points = [complex(*estimator.unpack_sample(word)) for word in row]
    for k in range(256):
        exact = sum(points[n] * cmath.exp(-2j * math.pi * k * n / 256) for n in range(256))
        assert abs(complex(*values[k]) - exact) < 4.0


def test_twiddle_quarter_wave():
    for exponent in range(128):
        real, imag = estimator.twiddle(exponent)
        angle = -2 * math.pi * exponent / 256
        assert abs(real - 16384 * math.cos(angle)) <= 0.5
        assert abs(imag - 16384 * math.sin(angle)) <= 0.5


def test_empty_spectrum_keeps_word():
    samples = [[0] * 256 for _ in range(4)]
    new_word, peak_bin, spectrum = estimator.estimate(samples, 0xFFF000)
    assert max(spectrum) == 0
    assert peak_bin == 0
    assert new_word == 0xFFF000


def test_update_wraps_modulo_word():
    new_word, _, _ = estimator.estimate(tones(100.0), 0xFFFFFF)
    assert new_word == (0xFFFFFF + 100 * 4096) & 0xFFFFFF


def test_capture_packing():
    samples = [[(s << 12) | n for n in range(256)] for s in range(4)]
    words = estimator.capture_buffer(samples)
    assert words[0] & 0xFFFF == 0
    assert (words[1] >> 48) & 0xFFFF == 7
    assert (words[64 * 3 + 63] >> 48) & 0xFFFF == (3 << 12) | 255
