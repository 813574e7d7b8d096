# -----------------------------------------------------------------------------
# test_model.py : checks of the generator, OFDM chain and engine model
# -----------------------------------------------------------------------------
import filecmp
import os
import sys
import tempfile
import unittest

import numpy as np

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL)

from ntnmodel import engine, extractor, gen_cases, nsss, ofdm, predictor  # noqa: E402

CASES_FOLDER = os.path.join(os.path.dirname(MODEL), "tests", "cases")

# Entries of b_q(m) retyped from 3GPP TS 36.211, section 10.2.7.2.1, table of
# b_q(m): (q, first m, values)
RETYPED_HADAMARD = (
    (0, 0, (1, 1, 1, 1, 1, 1, 1, 1)),
    (0, 120, (1, 1, 1, 1, 1, 1, 1, 1)),
    (1, 0, (1, -1, -1, 1, -1, 1, 1, -1, -1, 1, 1, -1, 1, -1, -1, 1)),
    (1, 96, (1, -1, -1, 1, -1, 1, 1, -1)),
    (2, 32, (-1, 1, 1, -1, 1, -1, -1, 1, 1, -1, -1, 1, -1, 1, 1, -1)),
    (2, 120, (-1, 1, 1, -1, 1, -1, -1, 1)),
    (3, 64, (-1, 1, 1, -1, 1, -1, -1, 1, 1, -1, -1, 1, -1, 1, 1, -1)),
    (3, 120, (1, -1, -1, 1, -1, 1, 1, -1)),
)

NORMALIZED_CORRELATION_LIMIT = 0.95


# =============================================================================
# Helpers
# =============================================================================


def hadamard_mismatches(table):
    mismatches = []
    for q, first, values in RETYPED_HADAMARD:
        for index, value in enumerate(values):
            if table[q][first + index] != value:
                mismatches.append((q, first + index))
    return mismatches


def normalized_correlation(reference, received):
    reference = np.asarray(reference).ravel()
    received = np.asarray(received).ravel()
    return abs(np.vdot(reference, received)) / (np.linalg.norm(reference) * np.linalg.norm(received))


def quarter_turns(sign):
    """(+j)^(k n) for sign +1, the transmitted shift undone; sign -1 is the R1 fault."""
    n = np.arange(nsss.SEQUENCE_LENGTH)
    return [np.exp(sign * 0.5j * np.pi * ((k * n) % 4)) for k in range(4)]


def float_search(captures, ramp_rates, sign=1):
    """Search of a window in floating point, from the standard's sequence.

    Returns the metrics indexed [offset, cell, ramp].
    """
    elements = [np.array([complex(i, q) for i, q in capture]) for capture in captures]
    rotations = quarter_turns(sign)
    sums = np.zeros((8, nsss.CELL_IDS, 2), dtype=np.complex128)
    ramps = [[np.exp(2j * np.pi * rate * m * m / 65536.0) for rate in ramp_rates] for m in range(8)]
    for cell in range(nsss.CELL_IDS):
        # frame 0 carries shift 0, so this is b_q(m) times the Zadoff-Chu part
        base = nsss.sequence(cell, 0)
        for capture, values in enumerate(elements):
            despread = values * np.conj(base)
            for shift in range(4):
                correlation = np.sum(despread * rotations[shift])
                offset = (2 * shift - capture) % 8
                for ramp in range(2):
                    sums[offset, cell, ramp] += correlation * ramps[capture][ramp]
    return np.abs(sums) ** 2


def best(metrics):
    return tuple(int(x) for x in np.unravel_index(np.argmax(metrics), metrics.shape))


_built = {}


def built(name):
    if name not in _built:
        spec = next(spec for spec in gen_cases.CASES if spec.name == name)
        _built[name] = gen_cases.build(spec)
    return _built[name]


# =============================================================================
# NSSS generator
# =============================================================================


class NsssTest(unittest.TestCase):

    def test_hadamard_table_matches_standard(self):
        self.assertEqual(hadamard_mismatches(nsss.hadamard_table()), [])

    def test_hadamard_check_rejects_wrong_rows(self):
        wrong = [[(-1) ** bin(m & row).count("1") for m in range(128)] for row in (0, 32, 64, 127)]
        self.assertNotEqual(hadamard_mismatches(wrong), [])

    def test_cyclic_shift(self):
        shifts = [nsss.cyclic_shift(frame) for frame in range(0, 16, 2)]
        self.assertEqual([float(x) for x in shifts], [0.0, 0.25, 0.5, 0.75] * 2)
        self.assertIsNone(nsss.resource_grid(5, 3))

    def test_sequence_definition(self):
        # d(n) for cell 200 (u = 77, q = 1) in frame 6 (theta_f = 3/4), term by term
        values = nsss.sequence(200, 6)
        for n in (0, 1, 2, 17, 127, 128, 130, 131):
            m = n % 128
            prime = n % 131
            expected = (nsss.hadamard_table()[1][m] * np.exp(-2j * np.pi * 0.75 * n)
                        * np.exp(-1j * np.pi * 77 * prime * (prime + 1) / 131))
            self.assertAlmostEqual(abs(values[n] - expected), 0.0, places=9)
        self.assertTrue(np.allclose(np.abs(values), 1.0))

    def test_mapping_is_subcarrier_first(self):
        grid = nsss.resource_grid(42, 2)
        values = nsss.sequence(42, 2)
        self.assertTrue(np.all(grid[:3] == 0))
        self.assertEqual(grid[3, 11], values[11])
        self.assertEqual(grid[4, 0], values[12])
        self.assertEqual(grid[13, 11], values[131])

    def test_cells_are_distinct(self):
        reference = nsss.sequence(317, 0)
        worst = max(normalized_correlation(nsss.sequence(cell, 0), reference)
                    for cell in range(nsss.CELL_IDS) if cell != 317)
        self.assertLess(worst, 0.5)


# =============================================================================
# OFDM and extractor (R2)
# =============================================================================


class OfdmTest(unittest.TestCase):

    def test_symbol_timing(self):
        starts = [ofdm.symbol_start(symbol) for symbol in range(14)]
        self.assertEqual(starts[:3], [0, 138, 275])
        self.assertEqual(starts[7], 960)
        self.assertEqual(ofdm.symbol_start(13) + 9 + 128, 1920)
        self.assertEqual(starts, [extractor.symbol_start(symbol) for symbol in range(14)])

    def test_modulator_round_trip(self):
        grid = nsss.resource_grid(123, 4)
        recovered = ofdm.demodulate_subframe(ofdm.modulate_subframe(grid))
        self.assertLess(np.max(np.abs(recovered - grid)), 1e-9)

    def _extracted_correlation(self, offsets):
        generator = np.random.default_rng(5)
        grid = nsss.resource_grid(317, 4)
        samples = ofdm.modulate_subframe(grid)
        scale = ofdm.backoff_scale(gen_cases.SIGNAL_POWER, gen_cases.BACKOFF_DB)
        noisy = ofdm.add_noise(samples, 1e-6, generator)
        in_phase, quadrature = ofdm.quantize(noisy, scale)
        pairs = list(zip(in_phase.tolist(), quadrature.tolist()))
        if offsets is None:
            elements = extractor.extract_subframe(pairs)
            received = np.array([complex(i, q) for i, q in elements])
        else:
            values = np.array([complex(i, q) for i, q in pairs])
            received = ofdm.demodulate_subframe(values, offsets)[3:].ravel()
        return normalized_correlation(nsss.sequence(317, 4), received)

    def test_extractor_model_correlation(self):
        self.assertGreaterEqual(self._extracted_correlation(None), NORMALIZED_CORRELATION_LIMIT)

    def test_integer_bins_fail_the_limit(self):
        self.assertLess(self._extracted_correlation([k - 6 for k in range(12)]), NORMALIZED_CORRELATION_LIMIT)


# =============================================================================
# Predictor against the geometry
# =============================================================================


class DopplerTest(unittest.TestCase):

    def test_nco_words_cancel_geometric_doppler(self):
        for spec in gen_cases.CASES:
            configuration = gen_cases.geometry(spec)
            times = gen_cases.prediction_times(gen_cases.schedule(spec))
            for _, gnss_tag, gnss_cycles in times:
                doppler, rate = gen_cases.true_doppler(
                    configuration, gen_cases.target_seconds(configuration, gnss_tag, gnss_cycles))
                frequency_word, rate_word = predictor.fixed_point(configuration, gnss_tag, gnss_cycles)
                nco_frequency = frequency_word * ofdm.SAMPLE_RATE / 2.0 ** 48
                nco_rate = rate_word * ofdm.SAMPLE_RATE ** 2 / 2.0 ** 48
                self.assertLess(abs(nco_frequency + doppler), 0.1, spec.name)
                self.assertLess(abs(nco_rate + rate), 0.5, spec.name)
                self.assertGreater(abs(doppler), 1_000.0, spec.name)


# =============================================================================
# Engine model and cases
# =============================================================================


class EngineTest(unittest.TestCase):

    def _check_peak(self, name):
        case = built(name)
        spec = case["spec"]
        peak = case["result"].peak
        self.assertEqual((peak.cell, peak.offset, peak.ramp), (spec.cell, spec.offset, spec.residual_ramp))
        metrics = float_search(case["result"].captures, spec.ramp_rates)
        self.assertEqual(best(metrics), (spec.offset, spec.cell, spec.residual_ramp))

    def test_workload(self):
        self._check_peak("workload")

    def test_cell0(self):
        self._check_peak("cell0")

    def test_frames0246(self):
        self._check_peak("frames0246")

    def test_wrong_rotation_sign_fails(self):
        # R1: the (-j)^(kn) rotation splits the repetitions between offsets 0 and 4
        case = built("frames0246")
        spec = case["spec"]
        captures = case["result"].captures
        right = float_search(captures, spec.ramp_rates, sign=1)
        wrong = float_search(captures, spec.ramp_rates, sign=-1)
        self.assertEqual(best(right)[:2], (0, spec.cell))
        found = best(wrong)
        self.assertTrue(found[:2] != (0, spec.cell) or wrong.max() < 0.5 * right.max(),
                        "the wrong sign still detects the full peak")

    def test_latency_and_load(self):
        case = built("nco_load")
        result = case["result"]
        inputs = [event.cycle for event in case["events"] if event.flags & engine.SAMPLE]
        self.assertEqual([out - cycle for out, cycle in zip(result.output_cycles, inputs)],
                         [engine.LATENCY] * len(inputs))
        self.assertEqual(len(result.predictions), 2)
        self.assertNotEqual(result.predictions[0].frequency, result.predictions[1].frequency)

    def test_committed_cases_are_current(self):
        self.assertTrue(os.path.isdir(CASES_FOLDER), "no tests/cases folder")
        with tempfile.TemporaryDirectory() as folder:
            for spec in gen_cases.CASES:
                case = built(spec.name)
                gen_cases.write_case(case, os.path.join(folder, spec.name))
                names = sorted(os.listdir(os.path.join(folder, spec.name)))
                match, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(folder, spec.name), os.path.join(CASES_FOLDER, spec.name), names, shallow=False)
                self.assertEqual(mismatch + errors, [], spec.name)


if __name__ == "__main__":
    unittest.main()
