# ---------------------------------------------------------------------------
# test_frontend.py : rotator and extractor models on an NSSS subframe
# ---------------------------------------------------------------------------
import cmath
import math
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ntnmodel.extractor import RE_COUNT, SUBFRAME_SAMPLES, extract_subframe, window_start  # noqa: E402
from ntnmodel.rotator import PrecompRotator, rotate                                       # noqa: E402

SAMPLE_RATE    = 1.92e6
FFT_SIZE       = 128
CORRELATION_OK = 0.95


# ---------------------------------------------------------------------------
# Synthetic NSSS, 3GPP TS 36.211 section 10.2.7.2.1
# ---------------------------------------------------------------------------
# The cover sequence uses Sylvester Hadamard rows 0, 31, 63 and 127, which is
# enough for a correlation test of the extractor.
HADAMARD_ROWS = (0, 31, 63, 127)


def nsss(cell, frame):
    root  = cell % 126 + 3
    row   = HADAMARD_ROWS[cell // 126]
    shift = (33 / 132) * ((frame // 2) % 4)
    elements = []
    for index in range(132):
        wrapped = index % 131
        cover = -1 if bin(index % 128 & row).count("1") % 2 else 1
        elements.append(cover
                        * cmath.exp(-2j * math.pi * shift * index)
                        * cmath.exp(-1j * math.pi * root * wrapped * (wrapped + 1) / 131))
    return elements


# ---------------------------------------------------------------------------
# NB-IoT downlink OFDM, 3GPP TS 36.211 section 10.2.7
# ---------------------------------------------------------------------------
def ofdm_subframe(elements, doppler_hertz=0.0, noise=0.0, seed=0):
    """Subframe 9 at 1.92 Msps: RE n on subcarrier k = n mod 12 of symbol 3 + n // 12.

    Subcarrier k sits at (k - 6 + 1/2) x 15 kHz, the phase reference of every
    symbol is the end of its cyclic prefix (10 samples in symbols 0 and 7, else 9).
    """
    generator = random.Random(seed)
    grid = [[0j] * 12 for _ in range(14)]
    for index, element in enumerate(elements):
        grid[3 + index // 12][index % 12] = element
    signal = []
    for symbol in range(14):
        prefix = 10 if symbol % 7 == 0 else 9
        for time in range(-prefix, FFT_SIZE):
            signal.append(sum(grid[symbol][k] * cmath.exp(2j * math.pi * (k - 6 + 0.5) * 15e3 * time / SAMPLE_RATE)
                              for k in range(12)))
    scale = 400.0 / math.sqrt(sum(abs(value) ** 2 for value in signal) / len(signal))
    samples = []
    for index, value in enumerate(signal):
        value *= scale * cmath.exp(2j * math.pi * doppler_hertz * index / SAMPLE_RATE)
        value += complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
        samples.append((max(-2048, min(2047, round(value.real))), max(-2048, min(2047, round(value.imag)))))
    return samples


def correlation(received, sent):
    inner  = sum(complex(*value) * element.conjugate() for value, element in zip(received, sent))
    energy = sum(abs(complex(*value)) ** 2 for value in received) * sum(abs(element) ** 2 for element in sent)
    return abs(inner) / math.sqrt(energy)


def integer_bin_extract(samples):
    """The rejected design: bins at k x 15 kHz, k = -6..5."""
    elements = []
    for symbol in range(3, 14):
        start = window_start(symbol)
        for k in range(12):
            total = sum(complex(*samples[start + time]) * cmath.exp(-2j * math.pi * (k - 6) * time / FFT_SIZE)
                        for time in range(FFT_SIZE))
            elements.append((total.real, total.imag))
    return elements


def rotate_subframe(samples, frequency):
    rotator = PrecompRotator()
    rotated = []
    for index, (sample_i, sample_q) in enumerate(samples + [(0, 0)] * 8):
        valid, out_i, out_q, _ = rotator.step(valid=index < len(samples), sample_i=sample_i, sample_q=sample_q,
                                              strobe=index == 0, load_request=index == 0, frequency=frequency)
        if valid:
            rotated.append((out_i, out_q))
    return rotated


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
class HalfBinExtraction(unittest.TestCase):

    def setUp(self):
        self.sent = nsss(cell=217, frame=2)

    def test_nsss_correlation_meets_bound(self):
        received = extract_subframe(ofdm_subframe(self.sent, noise=2.0))
        self.assertEqual(len(received), RE_COUNT)
        self.assertGreaterEqual(correlation(received, self.sent), CORRELATION_OK)

    def test_integer_bin_dft_misses_bound(self):
        received = integer_bin_extract(ofdm_subframe(self.sent, noise=2.0))
        self.assertLess(correlation(received, self.sent), CORRELATION_OK)

    def test_wrong_cell_is_rejected(self):
        received = extract_subframe(ofdm_subframe(self.sent, noise=2.0))
        self.assertLess(correlation(received, nsss(cell=218, frame=2)), 0.3)

    def test_doppler_removed_by_rotator(self):
        doppler   = 23456.0
        frequency = round(-doppler / SAMPLE_RATE * 2 ** 48) & ((1 << 48) - 1)
        samples   = ofdm_subframe(self.sent, doppler_hertz=doppler, noise=2.0)
        self.assertLess(correlation(extract_subframe(samples), self.sent), CORRELATION_OK)
        rotated = rotate_subframe(samples, frequency)
        self.assertEqual(len(rotated), SUBFRAME_SAMPLES)
        self.assertGreaterEqual(correlation(extract_subframe(rotated), self.sent), CORRELATION_OK)


class RotatorArithmetic(unittest.TestCase):

    def test_zero_phase_keeps_sample(self):
        for value in (0, 1, -1, 1000, -1000, 1023):
            self.assertEqual(rotate(value, -value, 0), (value, -value))

    def test_zero_phase_gain_at_full_scale(self):
        self.assertEqual(rotate(2047, -2048, 0), (2046, -2047))

    def test_quarter_turn(self):
        self.assertEqual(rotate(1000, 300, 256), (-300, 1000))

    def test_saturation(self):
        self.assertEqual(rotate(2047, 2047, 128), (0, 2047))
        self.assertEqual(rotate(-2048, -2048, 128), (0, -2048))


if __name__ == "__main__":
    unittest.main()
