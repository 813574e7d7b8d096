# ---------------------------------------------------------------------------
# rotator.py : bit-exact model of the pre-compensation rotator
# ---------------------------------------------------------------------------
import math

LATENCY        = 6
TABLE_SIZE     = 1024
TABLE_PEAK     = 2047
PHASE_BITS     = 48
FREQUENCY_BITS = 48
RATE_BITS      = 24
SAMPLE_MIN     = -2048
SAMPLE_MAX     = 2047


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _table_entry(phase, function):
    return int(math.floor(TABLE_PEAK * function(2.0 * math.pi * phase / TABLE_SIZE) + 0.5))


COSINE = [_table_entry(phase, math.cos) for phase in range(TABLE_SIZE)]
SINE   = [_table_entry(phase, math.sin) for phase in range(TABLE_SIZE)]


def sine_cosine(phase):
    """Registered table contents, phase in units of 2*pi/1024."""
    phase &= TABLE_SIZE - 1
    return COSINE[phase], SINE[phase]


def complex_product(sample_i, sample_q, cosine, sine):
    """Exact product of a sample and a table value, before any scaling."""
    real = sample_i * cosine - sample_q * sine
    imag = sample_i * sine + sample_q * cosine
    return real, imag


def round_shift(value, shift):
    """Round half up, then arithmetic shift right."""
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, low, high):
    return max(low, min(high, value))


def rotate(sample_i, sample_q, table_phase):
    cosine, sine = sine_cosine(table_phase)
    real, imag = complex_product(sample_i, sample_q, cosine, sine)
    out_i = saturate(round_shift(real, 11), SAMPLE_MIN, SAMPLE_MAX)
    out_q = saturate(round_shift(imag, 11), SAMPLE_MIN, SAMPLE_MAX)
    return out_i, out_q


def table_phase_of(phase):
    """Top 10 bits of phi, rounded: phase holds phi (32 bits) and its 16-bit fraction."""
    return ((phase + (1 << 37)) >> 38) & (TABLE_SIZE - 1)


class Nco:
    """Second-order NCO: phi.fraction (48 bits), F (48 bits), R (24 bits)."""

    def __init__(self):
        self.phase     = 0
        self.frequency = 0
        self.rate      = 0

    def table_phase(self):
        return table_phase_of(self.phase)

    def advance(self, load=False, frequency=0, rate=0):
        if load:
            self.frequency = wrap_signed(frequency, FREQUENCY_BITS)
            self.rate      = wrap_signed(rate, RATE_BITS)
        self.phase     = (self.phase + self.frequency) & ((1 << PHASE_BITS) - 1)
        self.frequency = wrap_signed(self.frequency + self.rate, FREQUENCY_BITS)


class PrecompRotator:
    """Cycle model of precomp_rotator.

    Call step() once per clock edge with the port values that the edge samples.
    It returns the output port values after that edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.nco        = Nco()
        self.armed      = False
        self.pending    = False
        self.stage      = None
        self.pipeline   = [None] * (LATENCY - 1)
        self.out_i      = 0
        self.out_q      = 0
        self.out_valid  = False
        self.out_first  = False

    def step(self, valid=False, sample_i=0, sample_q=0, strobe=False, load_request=False,
             frequency=0, rate=0):
        # stage 0 holds the sample taken at the previous edge
        result = None
        if self.stage is not None:
            first = self.stage["first"]
            load  = first and self.armed
            table_phase = self.nco.table_phase()
            result = {
                "value": rotate(self.stage["i"], self.stage["q"], table_phase),
                "first": first,
                "load":  load,
            }
            self.nco.advance(load, frequency, rate)
            if load:
                self.armed = False

        if load_request:
            self.armed = True

        # pipeline from stage 1 to the output register
        leaving = self.pipeline[-1]
        self.pipeline = [result] + self.pipeline[:-1]
        self.out_valid = leaving is not None
        self.out_first = bool(leaving and leaving["first"])
        if leaving is not None:
            self.out_i, self.out_q = leaving["value"]

        # input register and subframe tracking
        strobe_seen = strobe or self.pending
        if valid:
            self.stage   = {"i": sample_i, "q": sample_q, "first": strobe_seen}
            self.pending = False
        else:
            self.stage   = None
            self.pending = strobe_seen
        return self.out_valid, self.out_i, self.out_q, self.out_first
