# -----------------------------------------------------------------------------
# ofdm.py : NB-IoT downlink OFDM modulator and channel
# -----------------------------------------------------------------------------
"""NB-IoT downlink OFDM at 1.92 Msps, 3GPP TS 36.211, section 10.2.8.

Standalone operation: subcarrier index k(-) = 0..11 sits at
(k(-) - 5.5) x 15 kHz, and the phase of every subcarrier is referenced to
the first sample after the cyclic prefix.
"""

import numpy as np

# =============================================================================
# Numerology
# =============================================================================

SAMPLE_RATE = 1.92e6
FFT_SIZE = 128
SUBCARRIERS = 12
SYMBOLS_PER_SLOT = 7
SYMBOLS_PER_SUBFRAME = 14
SLOT_SAMPLES = 960
SUBFRAME_SAMPLES = 1920
FULL_SCALE = 2047


def cyclic_prefix(symbol):
    return 10 if symbol % SYMBOLS_PER_SLOT == 0 else 9


def symbol_start(symbol):
    """First sample of the cyclic prefix of symbol l in the subframe."""
    slot, index = divmod(symbol, SYMBOLS_PER_SLOT)
    start = SLOT_SAMPLES * slot
    if index:
        start += 10 + FFT_SIZE + (9 + FFT_SIZE) * (index - 1)
    return start


def window_start(symbol):
    """First sample after the cyclic prefix of symbol l."""
    return symbol_start(symbol) + cyclic_prefix(symbol)


def subcarrier_offset(subcarrier):
    """Frequency of subcarrier index k(-) in units of 15 kHz."""
    return subcarrier - 5.5


# =============================================================================
# Modulator
# =============================================================================


def modulate_symbol(values, symbol):
    """Samples of one symbol including its cyclic prefix."""
    prefix = cyclic_prefix(symbol)
    time = np.arange(-prefix, FFT_SIZE)
    samples = np.zeros(time.size, dtype=np.complex128)
    for subcarrier, value in enumerate(values):
        if value != 0:
            turns = subcarrier_offset(subcarrier) * time / FFT_SIZE
            samples += value * np.exp(2j * np.pi * turns)
    return samples


def modulate_subframe(grid):
    """1,920 samples of one subframe from its [14, 12] resource grid."""
    samples = np.zeros(SUBFRAME_SAMPLES, dtype=np.complex128)
    for symbol in range(SYMBOLS_PER_SUBFRAME):
        chunk = modulate_symbol(grid[symbol], symbol)
        start = symbol_start(symbol)
        samples[start:start + chunk.size] = chunk
    return samples


def random_grid(generator):
    """QPSK on every resource element, for subframes without the NSSS."""
    shape = (SYMBOLS_PER_SUBFRAME, SUBCARRIERS)
    bits = generator.integers(0, 2, size=shape + (2,))
    return ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2.0)


# =============================================================================
# Demodulator for checks
# =============================================================================


def demodulate_subframe(samples, offsets=None):
    """[14, 12] grid from 1,920 samples by direct DFT at the given offsets."""
    if offsets is None:
        offsets = [subcarrier_offset(k) for k in range(SUBCARRIERS)]
    time = np.arange(FFT_SIZE)
    grid = np.zeros((SYMBOLS_PER_SUBFRAME, len(offsets)), dtype=np.complex128)
    for symbol in range(SYMBOLS_PER_SUBFRAME):
        start = window_start(symbol)
        window = samples[start:start + FFT_SIZE]
        for index, offset in enumerate(offsets):
            grid[symbol, index] = np.sum(window * np.exp(-2j * np.pi * offset * time / FFT_SIZE))
    return grid / FFT_SIZE


# =============================================================================
# Channel
# =============================================================================


def rotate(samples, frequency=0.0, rate=0.0, phase=0.0, first_sample=0):
    """Multiply by exp(j*2*pi*(phase + f*t + rate*t^2/2)), t from first_sample."""
    time = (np.arange(samples.size) + first_sample) / SAMPLE_RATE
    turns = phase + frequency * time + 0.5 * rate * time * time
    return samples * np.exp(2j * np.pi * np.mod(turns, 1.0))


def add_noise(samples, power, generator):
    """Complex white Gaussian noise of the given mean power per sample."""
    scale = np.sqrt(power / 2.0)
    noise = generator.normal(0.0, scale, samples.size) + 1j * generator.normal(0.0, scale, samples.size)
    return samples + noise


def quantize(samples, scale):
    """Round to 12-bit two's complement I and Q, saturating at +-2047."""
    in_phase = np.clip(np.rint(samples.real * scale), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    quadrature = np.clip(np.rint(samples.imag * scale), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return in_phase, quadrature


def backoff_scale(reference_power, backoff_db):
    """Scale that puts an rms of reference_power backoff_db below full scale."""
    return FULL_SCALE * 10.0 ** (-backoff_db / 20.0) / np.sqrt(reference_power)
