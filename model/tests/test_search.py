# -----------------------------------------------------------------------------
# test_search.py : detection margin and schedule of the search model
# -----------------------------------------------------------------------------
import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from ntnmodel import search  # noqa: E402

# =============================================================================
# NSSS from its definition (3GPP TS 36.211, section 10.2.7.2)
# =============================================================================

# b_q(m) rows of Table 10.2.7.2.1-1, typed from the standard's table as
# Sylvester rows; the test below checks the lane's row masks against them
STANDARD_ROW_1 = [1, -1, -1, 1, -1, 1, 1, -1, -1, 1, 1, -1, 1, -1, -1, 1,
                  -1, 1, 1, -1, 1, -1, -1, 1, 1, -1, -1, 1, -1, 1, 1, -1] * 4


def sylvester_row(row):
    return [-1 if bin(m & row).count("1") & 1 else 1 for m in range(128)]


def nsss_symbols(cell, frame):
    """d(n), n = 0..131, of frame number n_f."""
    u = cell % 126 + 3
    q = cell // 126
    theta = 33.0 / 132.0 * ((frame // 2) % 4)
    row = sylvester_row(search.HADAMARD_ROWS[q])
    symbols = []
    for n in range(132):
        n_prime = n % 131
        m = n % 128
        value = row[m] * cmath.exp(-2j * math.pi * theta * n)
        value *= cmath.exp(-1j * math.pi * u * n_prime * (n_prime + 1) / 131.0)
        symbols.append(value)
    return symbols


def quantize(value, generator, noise):
    sample = value + complex(generator.gauss(0, noise), generator.gauss(0, noise))
    return (search.saturate(int(round(sample.real)), 16), search.saturate(int(round(sample.imag)), 16))


def window_captures(cell, first_frame, rate, amplitude, noise, seed):
    """Eight captures of REs: NSSS in even frames, QPSK data in odd ones.

    The residual ramp leaves capture m turned by -rate * m^2 * 2^-16 turns,
    which ramp hypothesis 'rate' undoes.
    """
    generator = random.Random(seed)
    captures = []
    for capture in range(8):
        frame = (first_frame + capture) % 8
        turn = cmath.exp(-2j * math.pi * rate * capture * capture / 65536.0)
        if frame % 2 == 0:
            symbols = nsss_symbols(cell, frame)
        else:
            symbols = [cmath.exp(1j * math.pi * (0.25 + 0.5 * generator.randrange(4))) for _ in range(132)]
        captures.append([quantize(amplitude * s * turn, generator, noise) for s in symbols])
    return captures


def ideal_margin_db(captures, rate0, rate1, true_key):
    """Margin of a floating-point correlator over the same captures."""
    import numpy as np
    cells = np.arange(504)
    n = np.arange(132)
    rows = np.array([sylvester_row(search.HADAMARD_ROWS[q]) for q in range(4)])
    prime = n % 131
    reference = rows[cells // 126][:, n % 128] * np.exp(
        -1j * np.pi * (cells % 126 + 3)[:, None] * (prime * (prime + 1))[None, :] / 131.0)
    sums = np.zeros((8, 504, 2), dtype=complex)
    for capture, res in enumerate(captures):
        values = np.array([complex(i, q) for i, q in res])
        for shift in range(4):
            turned = reference * np.exp(-2j * np.pi * shift * n / 4.0)[None, :]
            correlation = (values[None, :] * np.conj(turned)).sum(axis=1)
            for ramp, rate in enumerate((rate0, rate1)):
                sums[(2 * shift - capture) % 8, :, ramp] += correlation * cmath.exp(
                    2j * math.pi * rate * capture * capture / 65536.0)
    metrics = np.abs(sums) ** 2
    offset, cell, ramp = true_key
    best = metrics[offset, cell, ramp]
    metrics[offset, cell, ramp] = 0.0
    floor = metrics.sum() / (metrics.size - 1)
    return 10.0 * math.log10(best / metrics.max()), 10.0 * math.log10(best / floor)


def decision_snr_db(banks, true_key):
    """True metric over the mean of all other metrics."""
    metrics = search.all_metrics(banks)
    best = metrics.pop(true_key)
    return 10.0 * math.log10(best * len(metrics) / sum(metrics.values()))


def margin_db(banks, true_key):
    metrics = search.all_metrics(banks)
    best = metrics[true_key]
    others = max(value for key, value in metrics.items() if key != true_key)
    return 10.0 * math.log10(best / max(others, 1)), best, others


# =============================================================================
# Tests
# =============================================================================

class HadamardRows(unittest.TestCase):

    def test_rows_match_table(self):
        self.assertEqual(sylvester_row(search.HADAMARD_ROWS[0]), [1] * 128)
        self.assertEqual(sylvester_row(search.HADAMARD_ROWS[1]), STANDARD_ROW_1)
        for n in range(132):
            for q in range(4):
                self.assertEqual(search.hadamard_sign(q, n), sylvester_row(search.HADAMARD_ROWS[q])[n % 128])


class LaneArithmetic(unittest.TestCase):

    def test_zc_recursion(self):
        for root in (3, 64, 128):
            expected = [root * n * (n + 1) // 2 % 131 for n in range(132)]
            self.assertEqual(search.zc_phase_sequence(root), expected)

    def test_vector_lane_equals_scalar_lane(self):
        generator = random.Random(5)
        res = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(132)]
        table = search.lane_correlate_all(res)
        for cell in (0, 125, 126, 257, 503):
            self.assertEqual([tuple(v) for v in table[cell].tolist()], search.lane_correlate(res, cell))

    def test_full_scale_fits(self):
        res = [(-32768, -32768)] * 132
        for cell in (0, 200):
            for value_i, value_q in search.lane_correlate(res, cell):
                self.assertLess(abs(value_i), 1 << 15)
                self.assertLess(abs(value_q), 1 << 15)

    def test_noiseless_peak(self):
        symbols = nsss_symbols(7, 2)
        res = [(int(round(2000 * s.real)), int(round(2000 * s.imag))) for s in symbols]
        correlations = search.lane_correlate(res, 7)
        powers = [i * i + q * q for i, q in correlations]
        self.assertEqual(powers.index(max(powers)), 1)
        self.assertGreater(max(powers), 20 * sorted(powers)[-2])


class DetectionMargin(unittest.TestCase):

    RATE0 = 0
    RATE1 = 1500
    MIN_MARGIN_DB = 3.0
    MAX_LOSS_DB = 0.25

    def run_case(self, cell, first_frame, ramp, amplitude, noise, seed):
        rate = (self.RATE0, self.RATE1)[ramp]
        captures = window_captures(cell, first_frame, rate, amplitude, noise, seed)
        banks, peak = search.window_search(captures, 6, self.RATE0, self.RATE1)
        margin, best, others = margin_db(banks, (first_frame, cell, ramp))
        print("cell %3d offset %d ramp %d: peak %s metric %d next %d margin %.1f dB"
              % (cell, first_frame, ramp, peak[:3], best, others, margin))
        ideal_margin, ideal_snr = ideal_margin_db(captures, self.RATE0, self.RATE1, (first_frame, cell, ramp))
        snr = decision_snr_db(banks, (first_frame, cell, ramp))
        print("    ideal correlator: margin %.1f dB, decision SNR %.2f dB, fixed-point loss %.2f dB"
              % (ideal_margin, ideal_snr, ideal_snr - snr))
        self.assertEqual(peak[:3], (cell, first_frame, ramp))
        self.assertGreater(margin, self.MIN_MARGIN_DB)
        self.assertLess(ideal_snr - snr, self.MAX_LOSS_DB)
        return margin

    def test_cell_0(self):
        self.run_case(0, 0, 0, 1024, 1024, 11)

    def test_cell_0_odd_offset(self):
        self.run_case(0, 5, 1, 1024, 1024, 12)

    def test_cell_331(self):
        self.run_case(331, 3, 1, 1024, 1024, 13)

    def test_cell_503_low_level(self):
        self.run_case(503, 6, 0, 256, 256, 14)

    def test_wrong_cell_fails(self):
        captures = window_captures(331, 3, self.RATE1, 1024, 1024, 13)
        banks, peak = search.window_search(captures, 6, self.RATE0, self.RATE1)
        self.assertNotEqual(peak[:3], (330, 3, 1))
        self.assertLess(margin_db(banks, (3, 330, 1))[0], 0.0)


class Schedule(unittest.TestCase):

    def test_lane_counts(self):
        for lanes in (4, 5, 6, 7, 8):
            passes = search.pass_count(lanes)
            self.assertEqual(passes, math.ceil(504 / lanes))
            cells = []
            for pass_index in range(passes):
                for lane, cell in enumerate(search.pass_cells(lanes, pass_index)):
                    expected = pass_index * lanes + lane
                    if expected >= 504:
                        self.assertIsNone(cell)
                    else:
                        self.assertEqual(cell, expected)
                        cells.append(cell)
                entries = search.drain_order(lanes, pass_index)
                self.assertTrue(all(cell < 504 for cell, _ in entries))
            self.assertEqual(sorted(cells), list(range(504)))
            self.assertLessEqual(16 * lanes, search.PASS_CYCLES)
            cycles = search.search_cycles(lanes)
            print("LANES %d: %d passes, %d cycles, bound %d" % (lanes, passes, cycles, search.search_budget(lanes)))
            self.assertLessEqual(cycles, search.search_budget(lanes))

    def test_idle_lanes_issue_nothing(self):
        res = [(100, -50)] * 132
        updates = search.capture_updates(res, 5, 3, 0, 0)
        self.assertEqual(len(updates), 504 * 4 * 2)
        self.assertTrue(all(address < 504 for _, address, _, _, _, _ in updates))
        self.assertEqual(len(search.drain_order(5, 100)), 4 * 4)

    def test_bank_routing(self):
        for capture in range(8):
            banks = sorted(search.bank_of(shift, capture) for shift in range(4))
            self.assertEqual(len(set(banks)), 4)
            for shift in range(4):
                offset = search.bank_of(shift, capture)
                self.assertEqual(((capture + offset) % 8) // 2, shift)
                self.assertEqual((capture + offset) % 2, 0)


if __name__ == "__main__":
    unittest.main()
