# -----------------------------------------------------------------------------
# engine.py : whole-engine model driven by port events
# -----------------------------------------------------------------------------
"""Chains the unit models the way the engine chains its units.

The input is what the ports see: the committed configuration, whether START
was issued, and the clk event stream (samples, strobes, GNSS epochs) with its
cycle numbers. The output is what the ports and registers show, plus the RE
buffer images and the bank contents for unit benches.
"""

from dataclasses import dataclass, field
from typing import List, Optional

from ntnmodel import extractor, predictor, rotator, search

# =============================================================================
# Events and results
# =============================================================================

SAMPLE = 1 << 0
SUBFRAME_STROBE = 1 << 1
FRAME_STROBE = 1 << 2
EPOCH_STROBE = 1 << 3
END = 1 << 7

CAPTURES = 8
CELLS = 504
CYCLES_PER_MS = predictor.CYCLES_PER_MS
LATENCY = rotator.LATENCY

# Bank contents do not depend on the lane count, because every half-word takes
# at most one update per capture.
SEARCH_LANES = 6


@dataclass
class Event:
    cycle: int
    flags: int
    payload: int = 0


@dataclass
class Prediction:
    cycle: int
    gnss_tag: int
    gnss_cycles: int
    frequency: int
    rate: int


@dataclass
class Peak:
    cell: int
    offset: int
    ramp: int
    metric: int


@dataclass
class Result:
    sample_out: List[tuple] = field(default_factory=list)
    output_cycles: List[int] = field(default_factory=list)
    predictions: List[Prediction] = field(default_factory=list)
    captures: List[list] = field(default_factory=list)
    capture_starts: List[int] = field(default_factory=list)
    records: List[int] = field(default_factory=list)
    banks: Optional[list] = None
    peak: Optional[Peak] = None


def signed(value, bits):
    return rotator.wrap_signed(value, bits)


def sample_payload(sample_i, sample_q):
    return ((sample_q & 0xFFF) << 12) | (sample_i & 0xFFF)


def payload_sample(payload):
    return signed(payload & 0xFFF, 12), signed((payload >> 12) & 0xFFF, 12)


def completion_record(capture):
    return (1 << 28) | (capture << 25)


def peak_records(peak):
    word = (2 << 28) | (peak.ramp << 12) | (peak.offset << 9) | peak.cell
    return word, peak.metric & 0xFFFFFFFF


# =============================================================================
# Search
# =============================================================================


def search_window(captures, ramp_rates, lanes=SEARCH_LANES):
    """Banks after capture 7 (bank, then cell ID) and the peak of the sweep."""
    banks, peak = search.window_search(captures, lanes, *ramp_rates)
    words = [bank[:CELLS] for bank in banks.words]
    return words, Peak(*peak)


# =============================================================================
# Engine
# =============================================================================


class Engine:
    """Port-level model of one run from reset.

    configuration uses the keys of predictor.fixed_point. ramp_rates are the
    signed 16-bit RAMP_RATE fields. running tells whether START was issued,
    and run_search=False stops after the RE buffers.
    """

    def __init__(self, configuration, ramp_rates=(0, 0), running=True, run_search=True):
        self.configuration = configuration
        self.ramp_rates = ramp_rates
        self.running = running
        self.run_search = run_search

    def run(self, events):
        result = Result()
        self.rotor = rotator.PrecompRotator()
        self.words = (0, 0)
        self.result = result

        epoch_cycle = None
        epoch_tag = 0
        subframe = None
        prediction = None
        loaded = None
        window_active = False
        window_done = False
        capture = 0
        capture_first = None
        inputs = 0

        cycle = -1
        for event in events:
            if event.cycle <= cycle:
                raise ValueError("events must be in strictly increasing cycle order")

            # idle edges, skipped once the pipeline is empty
            idle = event.cycle - cycle - 1
            for offset in range(min(idle, LATENCY + 2)):
                self._edge(cycle + 1 + offset)
            cycle = event.cycle

            strobe = bool(event.flags & SUBFRAME_STROBE)
            valid = bool(event.flags & SAMPLE)
            load_request = False

            # GNSS time base
            if event.flags & EPOCH_STROBE:
                epoch_cycle = cycle
                epoch_tag = event.payload & 0xFFFFFF

            if strobe:
                # a subframe 9 ends, complete or discarded
                if capture_first is not None:
                    if inputs - capture_first >= extractor.SUBFRAME_SAMPLES:
                        result.capture_starts.append(capture_first)
                        capture += 1
                        if capture == CAPTURES:
                            window_active = False
                            window_done = True
                    capture_first = None

                # frame and window
                if event.flags & FRAME_STROBE:
                    subframe = 0
                    if self.running and not window_active and not window_done and epoch_cycle is not None:
                        window_active = True
                        capture = 0
                elif subframe is not None:
                    subframe += 1

                # prediction at subframe 8
                if subframe == 8 and epoch_cycle is not None:
                    gnss_cycles = min(cycle - epoch_cycle, (1 << 32) - 1)
                    frequency, rate = predictor.fixed_point(self.configuration, epoch_tag, gnss_cycles)
                    prediction = Prediction(cycle, epoch_tag, gnss_cycles, frequency, rate)
                    result.predictions.append(prediction)
                    self.words = (frequency, rate)

                # NCO load and capture at subframe 9
                if subframe == 9:
                    if prediction is not None and prediction is not loaded:
                        load_request = True
                        loaded = prediction
                    if window_active:
                        capture_first = inputs

            sample_i, sample_q = payload_sample(event.payload) if valid else (0, 0)
            self._edge(cycle, valid, sample_i, sample_q, strobe, load_request)
            if valid:
                inputs += 1

            if event.flags & END:
                break

        # drain the rotator
        for offset in range(LATENCY + 1):
            self._edge(cycle + 1 + offset)
        if len(result.sample_out) != inputs:
            raise RuntimeError("rotator model returned %d of %d samples" % (len(result.sample_out), inputs))

        # extractor, completion records, search
        for index, first in enumerate(result.capture_starts):
            samples = result.sample_out[first:first + extractor.SUBFRAME_SAMPLES]
            result.captures.append(extractor.extract_subframe(samples))
            result.records.append(completion_record(index))
        if window_done and self.run_search:
            result.banks, result.peak = search_window(result.captures, self.ramp_rates)
            result.records.extend(peak_records(result.peak))
        return result

    def _edge(self, cycle, valid=False, sample_i=0, sample_q=0, strobe=False, load_request=False):
        out_valid, out_i, out_q, _ = self.rotor.step(valid, sample_i, sample_q, strobe, load_request,
                                                     *self.words)
        if out_valid:
            self.result.sample_out.append((out_i, out_q))
            self.result.output_cycles.append(cycle)
