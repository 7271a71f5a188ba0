import math

POINTS = 256
STAGES = 8
SUBCARRIERS = 4
INPUT_SHIFT = 8          # an 8-bit sample enters the FFT scaled by 2^8
TWIDDLE_ONE = 1 << 14    # twiddle scale
FRACTION_BITS = 12       # interpolation result in units of 2^-12 bin
BIN_STEP = 1 << 12       # one bin in frequency word units
WORD_MASK = (1 << 24) - 1
SPECTRUM_MAX = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# TWIDDLES

def cosine_table():
    """Quarter-wave table C[m] = round(2^14 cos(2 pi m / 256)), m = 0 to 64."""
    table = []
    for m in range(65):
        exact = TWIDDLE_ONE * math.cos(2 * math.pi * m / POINTS)
        nearest = round(exact)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
        table.append(nearest)
    return table


COSINE = cosine_table()


def twiddle(exponent):
    """W^e = exp(-j 2 pi e / 256) for e = 0 to 127, as (real, imag) in units of 2^-14."""
    assert 0 <= exponent < POINTS // 2
    if exponent < 64:
        real = COSINE[exponent]
        imag = -COSINE[64 - exponent]
    else:
        real = -COSINE[128 - exponent]
        imag = -COSINE[exponent - 64]
    return real, imag


# CAPTURE

def unpack_sample(word):
    """A 16-bit raised-power word as (I, Q), I in bits 7..0 and Q in bits 15..8."""
    return signed(word, 8), signed(word >> 8, 8)


def capture_buffer(samples):
    """The 256 64-bit words of a filled capture buffer.

    Subcarrier s owns words 64s to 64s+63, and word 64s+w holds its samples 4w to
    4w+3, sample 4w+j in bits 16j+15..16j.
    """
    words = [0] * POINTS
    for subcarrier in range(SUBCARRIERS):
        for index in range(POINTS):
            address = 64 * subcarrier + index // 4
            words[address] |= (samples[subcarrier][index] & 0xFFFF) << (16 * (index % 4))
    return words


# FFT

def butterfly(a, b, exponent):
    """Radix-2 decimation-in-frequency butterfly with a scale of 1/2."""
    sum_real = a[0] + b[0]
    sum_imag = a[1] + b[1]
    diff_real = a[0] - b[0]
    diff_imag = a[1] - b[1]
    w_real, w_imag = twiddle(exponent)
    top = (rshift_round(sum_real, 1), rshift_round(sum_imag, 1))
    bottom = (rshift_round(diff_real * w_real - diff_imag * w_imag, 15),
              rshift_round(diff_real * w_imag + diff_imag * w_real, 15))
    return top, bottom


def fft_stages(samples):
    """Memory contents after each stage for one subcarrier's 256 samples.

    Returns a list of eight 256-entry lists of (real, imag). Entry p of the last one
    holds X(bit_reverse(p)) / 256 scaled by 2^8.
    """
    data = []
    for word in samples:
        i_value, q_value = unpack_sample(word)
        data.append((i_value << INPUT_SHIFT, q_value << INPUT_SHIFT))
    history = []
    for stage in range(STAGES):
        span = POINTS >> (stage + 1)
        result = list(data)
        for index in range(POINTS // 2):
            low = index % span
            top_address = (index // span) * 2 * span + low
            bottom_address = top_address + span
            exponent = low << stage
            top, bottom = butterfly(data[top_address], data[bottom_address], exponent)
            assert all(-(1 << 16) <= v < (1 << 16) for v in top + bottom)
            result[top_address] = top
            result[bottom_address] = bottom
        data = result
        history.append(data)
    return history


def fft(samples):
    """X(k) for k = 0 to 255 as (real, imag), 17-bit signed, natural order."""
    last = fft_stages(samples)[-1]
    return [last[bit_reverse(k)] for k in range(POINTS)]


def pack_fft_word(value):
    """A working-memory word: real in bits 31..0, imag in bits 63..32, sign-extended."""
    return (value[0] & 0xFFFFFFFF) | ((value[1] & 0xFFFFFFFF) << 32)


# SPECTRUM

def bin_power(value):
    return (value[0] * value[0] + value[1] * value[1]) >> 1


def accumulate(spectra_values):
    """Saturating 32-bit sum of the four power spectra."""
    spectrum = [0] * POINTS
    for values in spectra_values:
        for k in range(POINTS):
            spectrum[k] = min(spectrum[k] + bin_power(values[k]), SPECTRUM_MAX)
    return spectrum


# PEAK AND INTERPOLATION

def peak_search(spectrum):
    """Address of the first maximum, and the powers at the peak and its neighbours."""
    peak = 0
    maximum = 0
    for address in range(POINTS):
        if spectrum[address] > maximum:
            maximum = spectrum[address]
            peak = address
    left = spectrum[(peak - 1) % POINTS]
    right = spectrum[(peak + 1) % POINTS]
    return peak, maximum, left, right


def interpolate(peak_power, left_power, right_power):
    """Fractional offset in units of 2^-12 bin, from -2048 to 2048."""
    if right_power > left_power:
        neighbour = right_power
        sign = 1
    else:
        neighbour = left_power
        sign = -1
    peak_magnitude = math.isqrt(peak_power)
    neighbour_magnitude = math.isqrt(neighbour)
    denominator = peak_magnitude + neighbour_magnitude
    if denominator == 0:
        return 0
    quotient = (neighbour_magnitude << (FRACTION_BITS + 1)) // denominator
    return sign * ((quotient + 1) >> 1)


def frequency_update(recorded_word, peak_bin, fraction):
    """New word = recorded word + (k + fraction) * 2^12, modulo 2^24."""
    return (recorded_word + peak_bin * BIN_STEP + fraction) & WORD_MASK


# ROUND

def estimate(samples, recorded_word):
    """One estimation round.

    samples: four lists of 256 16-bit raised-power words, in arrival order.
    recorded_word: the 24-bit frequency word recorded at the start of the round.
    Returns (new_word, peak_bin, spectrum) with peak_bin signed (-128 to 127) and
    spectrum the 256 accumulator words by address (address = k modulo 256).
    """
    assert len(samples) == SUBCARRIERS
    assert all(len(row) == POINTS for row in samples)
    spectrum = accumulate([fft(row) for row in samples])
    peak, peak_power, left, right = peak_search(spectrum)
    fraction = interpolate(peak_power, left, right)
    peak_bin = signed(peak, 8)
    new_word = frequency_update(recorded_word & WORD_MASK, peak_bin, fraction)
    return new_word, peak_bin, spectrum


def estimate_detail(samples, recorded_word):
    """As estimate(), also returning the peak address, the three powers and the fraction."""
    spectrum = accumulate([fft(row) for row in samples])
    peak, peak_power, left, right = peak_search(spectrum)
    fraction = interpolate(peak_power, left, right)
    new_word = frequency_update(recorded_word & WORD_MASK, signed(peak, 8), fraction)
    return {
        "new_word": new_word,
        "peak_bin": signed(peak, 8),
        "peak_power": peak_power,
        "left_power": left,
        "right_power": right,
        "fraction": fraction,
        "spectrum": spectrum,
    }


# TEST SIGNALS

def tone_samples(offset_bins, amplitude=100.0, phase=0.0, count=POINTS):
    """Raised-power words of a tone at offset_bins (k + fraction) of the 256-point FFT."""
    words = []
    for n in range(count):
        angle = 2 * math.pi * (offset_bins * n / POINTS) + phase
        i_value = max(-128, min(127, round(amplitude * math.cos(angle))))
        q_value = max(-128, min(127, round(amplitude * math.sin(angle))))
        words.append((i_value & 0xFF) | ((q_value & 0xFF) << 8))
    return words


def residual_to_bins(new_word, recorded_word):
    """(new - recorded) as a signed 24-bit difference, in bins."""
    return signed(new_word - recorded_word, 24) / BIN_STEP
