# -----------------------------------------------------------------------------
# predictor.py : Doppler predictor reference and fixed-point model
# -----------------------------------------------------------------------------
"""Doppler predictor of ntn_sync_engine.

The NCO rotates the received signal by minus the Doppler shift. With
fD = -fc * rr / c the words are

    F = round(-fD / fs * 2^48) = round(+fc * rr / (c * fs) * 2^48)
    R = round(-dfD/dt / fs^2 * 2^48) = round(+fc * ra / (c * fs^2) * 2^48)

so an approaching satellite (rr < 0, fD > 0) gives a negative F.
"""

import argparse
import math
import os
import random

# =============================================================================
# Constants
# =============================================================================

SPEED_OF_LIGHT = 299_792_458.0
SAMPLE_RATE = 1.92e6
CYCLES_PER_MS = 122_880
WORD_SCALE = 2.0 ** 48

# Valid input range of the fixed-point algorithm
MAX_STEP_SECONDS = 1_000.0
MIN_RANGE_METRES = 100e3
MAX_RANGE_METRES = 1.3e8

# Accuracy bound against the double-precision reference
FREQUENCY_BOUND_HZ = 0.1
RATE_BOUND_HZ_PER_S = 0.02

# Microcode constants (must match rtl/doppler_predictor.sv)
CYCLE_TO_MS_SCALE = 71_582_788          # round(2^32 / 60)
MS_TO_SECOND_SCALE = 2_199_023_256      # round(0.512 * 2^32)
FREQUENCY_SCALE = 2_100_282_537         # round(2^80 / (c * fs))
RATE_SCALE = 1_147_034_303              # round(2^100 / (c * fs^2))
NEWTON_THREE_HALVES = 3 << 29           # 1.5 * 2^62 after the 2^32 shift
NEWTON_ITERATIONS = 3
NORMALIZE_LIMIT = 31

# z = 1 / (2 sqrt(s)) at the middle of each s interval [i/16, (i+1)/16), 8 bits
SEED_TABLE = (242, 242, 242, 242, 242, 219, 201, 187,
              176, 166, 158, 151, 145, 139, 135, 130)

# =============================================================================
# Integer helpers
# =============================================================================


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits=32):
    return value & ((1 << bits) - 1)


def field(accumulator, low):
    """Register write-back: accumulator bits [low+31:low] as a signed word."""
    return wrap(unsigned(accumulator, 64) >> low, 32)


def step_milliseconds(gnss_tag, epoch_tag):
    """Whole milliseconds of the step, signed modulo 2^24 (target counts the 1 ms)."""
    return wrap(gnss_tag + 1 - epoch_tag, 24)


# =============================================================================
# Double-precision reference
# =============================================================================


def reference(configuration, gnss_tag, gnss_cycles):
    """Physics of the prediction in double precision from the register values."""
    position = [float(value) for value in configuration["sat_position"]]
    velocity = [value * 2.0 ** -10 for value in configuration["sat_velocity"]]
    acceleration = [value * 2.0 ** -16 for value in configuration["sat_acceleration"]]
    ue_position = [float(value) for value in configuration["ue_position"]]
    carrier = float(configuration["carrier"])

    milliseconds = step_milliseconds(gnss_tag, configuration["epoch_tag"])
    step = (milliseconds + gnss_cycles / CYCLES_PER_MS) * 1e-3

    # state at the target time
    position = [p + v * step + 0.5 * a * step * step
                for p, v, a in zip(position, velocity, acceleration)]
    velocity = [v + a * step for v, a in zip(velocity, acceleration)]

    # line of sight
    offset = [p - u for p, u in zip(position, ue_position)]
    distance = math.sqrt(sum(x * x for x in offset))
    range_rate = sum(x * v for x, v in zip(offset, velocity)) / distance
    range_acceleration = (sum(v * v for v in velocity)
                          + sum(x * a for x, a in zip(offset, acceleration))
                          - range_rate * range_rate) / distance

    doppler = -carrier * range_rate / SPEED_OF_LIGHT
    doppler_rate = -carrier * range_acceleration / SPEED_OF_LIGHT

    # NCO turns the other way
    frequency_exact = -doppler / SAMPLE_RATE * WORD_SCALE
    rate_exact = -doppler_rate / SAMPLE_RATE ** 2 * WORD_SCALE
    return {
        "step": step,
        "distance": distance,
        "range_rate": range_rate,
        "range_acceleration": range_acceleration,
        "doppler": doppler,
        "doppler_rate": doppler_rate,
        "frequency_exact": frequency_exact,
        "rate_exact": rate_exact,
        "frequency_word": wrap(int(round(frequency_exact)), 48),
        "rate_word": wrap(int(round(rate_exact)), 24),
    }


# =============================================================================
# Bit-exact fixed-point model
# =============================================================================


def fixed_point(configuration, gnss_tag, gnss_cycles, trace=None):
    """Same operations, truncations and wraps as the RTL microcode.

    Every product is exact (32 x 32 signed or unsigned) and sums into a
    64-bit accumulator that wraps. A write-back takes 32 bits of the
    accumulator and floors. The comments give the unit of each result.
    """
    position = configuration["sat_position"]
    velocity_epoch = configuration["sat_velocity"]
    acceleration = configuration["sat_acceleration"]
    ue_position = configuration["ue_position"]
    carrier = unsigned(configuration["carrier"])
    cycles = unsigned(gnss_cycles)

    # time step, 2^-11 ms then 2^-20 s
    millisecond_term = wrap(step_milliseconds(gnss_tag, configuration["epoch_tag"]) << 11, 32)
    temporary = field((millisecond_term << 32) + cycles * CYCLE_TO_MS_SCALE, 32)
    step = field(temporary * MS_TO_SECOND_SCALE, 32)

    # propagation, per axis
    offset = []
    velocity = []
    for axis in range(3):
        middle = field((velocity_epoch[axis] << 27) + acceleration[axis] * step, 24)
        offset.append(field((position[axis] << 33) - (ue_position[axis] << 33) + middle * step, 29))
        velocity.append(field((velocity_epoch[axis] << 26) + acceleration[axis] * step, 20))

    # squared range, normalized by 4^shift
    accumulator = unsigned(sum(x * x for x in offset), 64)
    shift = 0
    while shift < NORMALIZE_LIMIT and (accumulator >> 62) == 0:
        accumulator = unsigned(accumulator << 2, 64)
        shift += 1
    square = unsigned(accumulator >> 32)
    inverse = SEED_TABLE[square >> 28] << 23

    # offset scaled to [2^29, 2^30)
    offset = [field(x << shift, 2) for x in offset]

    # Newton iteration for z = 1 / (2 sqrt(s)), Q1.31
    for _ in range(NEWTON_ITERATIONS):
        temporary = field(inverse * inverse, 31)
        temporary = field((NEWTON_THREE_HALVES << 32) - square * unsigned(temporary), 32)
        inverse = unsigned(field(inverse * temporary, 30))

    # unit vector Q1.30, range rate 2^-16 m/s
    direction = [field(x * inverse, 30) for x in offset]
    range_rate = field(sum(u * v for u, v in zip(direction, velocity)), 30)

    # frequency word
    temporary = field(carrier * FREQUENCY_SCALE, 32)
    frequency_word = wrap(unsigned(temporary * range_rate + (1 << 15), 64) >> 16, 48)

    # perpendicular speed squared, 2^-1 m^2/s^2
    temporary = field(sum(v * v for v in velocity) - range_rate * range_rate, 31)

    # divided by the range, 2^-20 m/s^2
    temporary = field(temporary * inverse, 30)
    temporary = field(temporary * (1 << shift), 9)

    # range acceleration, 2^-20 m/s^2
    range_acceleration = field((temporary << 26)
                               + sum(a * u for a, u in zip(acceleration, direction)), 26)

    # rate word
    temporary = field(carrier * RATE_SCALE, 32)
    rate_word = wrap(unsigned(temporary * range_acceleration + (1 << 39), 64) >> 40, 24)

    if trace is not None:
        trace.update(step=step, offset=offset, velocity=velocity, shift=shift,
                     square=square, inverse=inverse, direction=direction,
                     range_rate=range_rate, range_acceleration=range_acceleration)
    return frequency_word, rate_word


# =============================================================================
# Word conversion and error
# =============================================================================


def word_errors(configuration, gnss_tag, gnss_cycles):
    """Error of the model's words against the unrounded reference, Hz and Hz/s."""
    exact = reference(configuration, gnss_tag, gnss_cycles)
    frequency_word, rate_word = fixed_point(configuration, gnss_tag, gnss_cycles)
    frequency_error = (frequency_word - exact["frequency_exact"]) * SAMPLE_RATE / WORD_SCALE
    rate_error = (rate_word - exact["rate_exact"]) * SAMPLE_RATE ** 2 / WORD_SCALE
    return frequency_error, rate_error, exact


# =============================================================================
# Random geometries
# =============================================================================

EARTH_RADIUS = 6_371e3
EARTH_MU = 3.986004418e14


def _unit(vector):
    length = math.sqrt(sum(x * x for x in vector))
    return [x / length for x in vector]


def _cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def _random_direction(generator):
    while True:
        vector = [generator.gauss(0.0, 1.0) for _ in range(3)]
        if sum(x * x for x in vector) > 1e-6:
            return _unit(vector)


def random_case(generator, orbit="leo", max_step=MAX_STEP_SECONDS, min_elevation=10.0, altitude=None):
    """Register values of one geometry, seen at the target time above min_elevation."""
    ue_up = _random_direction(generator)
    ue = [EARTH_RADIUS * x for x in ue_up]

    if altitude is None:
        altitude = 600e3 if orbit == "leo" else 35_786e3
    orbit_radius = EARTH_RADIUS + altitude

    # satellite position at the target time, above the UE's horizon
    while True:
        sat_up = _random_direction(generator)
        sat = [orbit_radius * x for x in sat_up]
        line = _unit([s - u for s, u in zip(sat, ue)])
        elevation = math.degrees(math.asin(sum(a * b for a, b in zip(line, ue_up))))
        if elevation >= min_elevation:
            break

    if orbit == "leo":
        speed = math.sqrt(EARTH_MU / orbit_radius) * generator.uniform(0.99, 1.01)
        along = _unit(_cross(sat_up, _random_direction(generator)))
        velocity = [speed * x for x in along]
        gravity = EARTH_MU / orbit_radius ** 2
        acceleration = [-gravity * x + generator.uniform(-0.05, 0.05) for x in sat_up]
    else:
        velocity = [generator.uniform(-20.0, 20.0) for _ in range(3)]
        acceleration = [generator.uniform(-2e-3, 2e-3) for _ in range(3)]

    # time base: epoch tag, last GNSS epoch and cycles since it
    gnss_tag = generator.randrange(1 << 24)
    if generator.random() < 0.1:
        gnss_cycles = generator.randrange(1 << 32)
    else:
        gnss_cycles = generator.randrange(CYCLES_PER_MS * 1000)
    wanted = generator.uniform(-max_step, max_step)
    milliseconds = math.floor(wanted * 1e3 - gnss_cycles / CYCLES_PER_MS)
    milliseconds = max(milliseconds, -int(max_step * 1e3))
    milliseconds = min(milliseconds, int(max_step * 1e3) - math.ceil(gnss_cycles / CYCLES_PER_MS))
    epoch_tag = (gnss_tag + 1 - milliseconds) % (1 << 24)
    step = (milliseconds + gnss_cycles / CYCLES_PER_MS) * 1e-3

    # back to the epoch with constant acceleration
    sat_epoch = [p - v * step + 0.5 * a * step * step for p, v, a in zip(sat, velocity, acceleration)]
    velocity_epoch = [v - a * step for v, a in zip(velocity, acceleration)]

    configuration = {
        "sat_position": [int(round(x)) for x in sat_epoch],
        "sat_velocity": [int(round(x * 2 ** 10)) for x in velocity_epoch],
        "sat_acceleration": [int(round(x * 2 ** 16)) for x in acceleration],
        "epoch_tag": epoch_tag,
        "ue_position": [int(round(x)) for x in ue],
        "carrier": generator.randrange(1_500_000_000, 2_500_000_001),
    }
    return configuration, gnss_tag, gnss_cycles


# =============================================================================
# Test cases for the unit testbench
# =============================================================================

CASE_FIELDS = (
    ("sat_position", 32), ("sat_velocity", 32), ("sat_acceleration", 32),
    ("epoch_tag", 24), ("ue_position", 32), ("carrier", 32),
)


def case_line(configuration, gnss_tag, gnss_cycles):
    words = []
    for name, bits in CASE_FIELDS:
        values = configuration[name]
        if not isinstance(values, list):
            values = [values]
        words += ["%08x" % unsigned(value, bits) for value in values]
    frequency_word, rate_word = fixed_point(configuration, gnss_tag, gnss_cycles)
    words += ["%06x" % gnss_tag, "%08x" % unsigned(gnss_cycles),
              "%012x" % unsigned(frequency_word, 48), "%06x" % unsigned(rate_word, 24)]
    return " ".join(words)


def edge_cases():
    """Corners of the time base and of the arithmetic, not all physical."""
    base = {
        "sat_position": [4_000_000, -3_000_000, 4_500_000],
        "sat_velocity": [5_000 << 10, 4_000 << 10, -2_000 << 10],
        "sat_acceleration": [-3 << 16, 2 << 16, -5 << 16],
        "epoch_tag": 100,
        "ue_position": [3_500_000, -2_800_000, 4_300_000],
        "carrier": 2_000_000_000,
    }
    cases = [(base, 99, 0)]

    # step wraps across the 2^24 ms boundary both ways
    wrapped = dict(base, epoch_tag=(1 << 24) - 500)
    cases.append((wrapped, 700, 61_440))
    wrapped = dict(base, epoch_tag=300)
    cases.append((wrapped, (1 << 24) - 200, 1_000))

    # largest step forward and back, saturated cycle count
    cases.append((dict(base, epoch_tag=5_000), 5_000 + 900_000, (1 << 32) - 1))
    cases.append((dict(base, epoch_tag=1_005_000), 5_000, 0))

    # zero range, normalization stops at its limit
    cases.append((dict(base, sat_position=list(base["ue_position"]), sat_velocity=[0, 0, 0],
                       sat_acceleration=[0, 0, 0]), 99, 0))

    # extreme register values (words wrap, compared bit-exactly only)
    cases.append(({"sat_position": [-(1 << 31), (1 << 31) - 1, -1],
                   "sat_velocity": [(1 << 31) - 1, -(1 << 31), 1],
                   "sat_acceleration": [-(1 << 31), (1 << 31) - 1, 12_345],
                   "epoch_tag": 0xFFFFFF,
                   "ue_position": [(1 << 31) - 1, -(1 << 31), 0],
                   "carrier": (1 << 32) - 1}, 0x7FFFFF, 0xFFFFFFFF))
    return cases


def write_cases(directory, count, seed):
    generator = random.Random(seed)
    cases = edge_cases()
    for index in range(count):
        orbit = "leo" if index % 4 else "geo"
        cases.append(random_case(generator, orbit))
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, "vectors.txt")
    with open(path, "w") as handle:
        handle.write("# generated by model/ntnmodel/predictor.py (python3 -m ntnmodel.predictor"
                     " --cases %s --count %d --seed %d), do not edit\n" % (directory, count, seed))
        for configuration, gnss_tag, gnss_cycles in cases:
            handle.write(case_line(configuration, gnss_tag, gnss_cycles) + "\n")
    return path, len(cases)


# =============================================================================
# Accuracy measurement
# =============================================================================


def measure(count, seed):
    generator = random.Random(seed)
    worst = {}
    for orbit in ("leo", "geo"):
        frequency_worst = 0.0
        rate_worst = 0.0
        for _ in range(count):
            configuration, gnss_tag, gnss_cycles = random_case(generator, orbit)
            frequency_error, rate_error, _ = word_errors(configuration, gnss_tag, gnss_cycles)
            frequency_worst = max(frequency_worst, abs(frequency_error))
            rate_worst = max(rate_worst, abs(rate_error))
        worst[orbit] = (frequency_worst, rate_worst)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Doppler predictor model")
    parser.add_argument("--cases", help="write testbench vectors into this directory")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--measure", type=int, default=0, help="geometries per orbit to measure")
    arguments = parser.parse_args()

    if arguments.cases:
        path, written = write_cases(arguments.cases, arguments.count, arguments.seed)
        print("wrote %d cases to %s" % (written, path))
    if arguments.measure:
        for orbit, (frequency_worst, rate_worst) in measure(arguments.measure, arguments.seed).items():
            print("%s  worst |fD error| %.3e Hz  worst |rate error| %.3e Hz/s"
                  % (orbit, frequency_worst, rate_worst))


if __name__ == "__main__":
    main()
