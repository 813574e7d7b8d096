# ---------------------------------------------------------------------------
# extractor.py : bit-exact model of the subcarrier extractor
# ---------------------------------------------------------------------------
from ntnmodel.rotator import complex_product, round_shift, sine_cosine

SUBFRAME_SAMPLES = 1920
FFT_SIZE         = 128
BINS             = 12
FIRST_SYMBOL     = 3
LAST_SYMBOL      = 13
RE_COUNT         = BINS * (LAST_SYMBOL - FIRST_SYMBOL + 1)
PRODUCT_SHIFT    = 11
RESULT_SHIFT     = 4


def symbol_start(symbol):
    slot, index = divmod(symbol, 7)
    offset = 0 if index == 0 else 138 + 137 * (index - 1)
    return 960 * slot + offset


def cyclic_prefix(symbol):
    return 10 if symbol % 7 == 0 else 9


def window_start(symbol):
    return symbol_start(symbol) + cyclic_prefix(symbol)


def twiddle_phase(bin_index, time):
    """Table phase of exp(-j*2*pi*(2k-11)*t/256), units of 2*pi/1024."""
    return 4 * (((11 - 2 * bin_index) * time) % 256)


def bin_product(sample_i, sample_q, bin_index, time):
    cosine, sine = sine_cosine(twiddle_phase(bin_index, time))
    real, imag = complex_product(sample_i, sample_q, cosine, sine)
    return round_shift(real, PRODUCT_SHIFT), round_shift(imag, PRODUCT_SHIFT)


def extract_symbol(samples, symbol):
    """Twelve REs of one symbol from the rotated samples of a subframe."""
    start = window_start(symbol)
    sums = [[0, 0] for _ in range(BINS)]
    for time in range(FFT_SIZE):
        sample_i, sample_q = samples[start + time]
        for bin_index in range(BINS):
            real, imag = bin_product(sample_i, sample_q, bin_index, time)
            sums[bin_index][0] += real
            sums[bin_index][1] += imag
    return [(round_shift(real, RESULT_SHIFT), round_shift(imag, RESULT_SHIFT)) for real, imag in sums]


def extract_subframe(samples):
    """REs n = 12*(l-3)+k of a subframe 9, as (I, Q) pairs."""
    if len(samples) < SUBFRAME_SAMPLES:
        raise ValueError("a subframe holds 1920 samples")
    elements = []
    for symbol in range(FIRST_SYMBOL, LAST_SYMBOL + 1):
        elements.extend(extract_symbol(samples, symbol))
    return elements


def re_word(element):
    """RE buffer word {Q[15:0], I[15:0]}."""
    real, imag = element
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
