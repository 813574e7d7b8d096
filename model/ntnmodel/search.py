# -----------------------------------------------------------------------------
# search.py : bit-exact model of the NSSS search datapath
# -----------------------------------------------------------------------------
"""Correlator lanes, drain, ramp rotator, crossbar, banks and peak tracker.

Every function works on plain Python integers and gives the values that the
RTL holds in its registers, so a testbench can compare them bit for bit.
"""

import math

import numpy as np

# =============================================================================
# Sizes and arithmetic choices
# =============================================================================

CELLS = 504
RES_PER_CAPTURE = 132
PASS_CYCLES = RES_PER_CAPTURE
BANKS = 8
BANK_WORDS = 512

HADAMARD_ROWS = (0, 31, 63, 127)

RE_DROP_BITS = 5            # RE rounded to 11 bits before the broadcast
ZC_AMPLITUDE = 7            # 4-bit signed ZC table
ZC_FOLD_LIMIT = 65          # phases above use the conjugate of 131 - p
PRODUCT_DROP_BITS = 3       # product truncated before the accumulators
GROUP_WIDTH = 17            # residue sums G_r, r = n mod 4
GROUP_DROP_BITS = 1         # G_r bits [16:1] leave the lane
DFT_DROP_BITS = 2           # drain DFT sum to 16 bits
CORRELATION_WIDTH = 16

RAMP_TABLE_DROP_BITS = 4    # 12-bit sine and cosine used as 8 bits
UPDATE_SHIFT = 8            # ramp rotator product to bank scale
PHASE_BITS = 10

SWEEP_WORDS = CELLS


# =============================================================================
# Integer helpers
# =============================================================================

def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def parity(value):
    return bin(value).count("1") & 1


# =============================================================================
# Cell parameters and sequences
# =============================================================================

def cell_root(cell):
    return cell % 126 + 3


def cell_row(cell):
    return cell // 126


def hadamard_sign(row, n):
    """+1 or -1 of b_q(n mod 128) for Hadamard row index q."""
    return -1 if parity((n % 128) & HADAMARD_ROWS[row]) else 1


def zc_phase_sequence(root):
    """p(n) = root * n * (n + 1) / 2 mod 131 by the lane's recursion."""
    phases = []
    phase = 0
    step = root % 131
    for _ in range(RES_PER_CAPTURE):
        phases.append(phase)
        phase = (phase + step) % 131
        step = (step + root) % 131
    return phases


def zc_table_entry(folded_phase):
    """(C, S - C, S + C) of the 4-bit table at phase 0..65."""
    angle = 2.0 * math.pi * folded_phase / 131.0
    cosine = int(round(ZC_AMPLITUDE * math.cos(angle)))
    sine = int(round(ZC_AMPLITUDE * math.sin(angle)))
    return cosine, sine - cosine, sine + cosine


ZC_TABLE = [zc_table_entry(p) for p in range(ZC_FOLD_LIMIT + 1)]


# =============================================================================
# Broadcast operands
# =============================================================================

def broadcast_operands(re_i, re_q):
    """Truncated RE and their sum as broadcast to every lane."""
    half = 1 << (RE_DROP_BITS - 1)
    a = saturate((re_i + half) >> RE_DROP_BITS, 16 - RE_DROP_BITS)
    b = saturate((re_q + half) >> RE_DROP_BITS, 16 - RE_DROP_BITS)
    return a, b, a + b


# =============================================================================
# Correlator lane
# =============================================================================

def lane_product(a, b, total, phase):
    """RE times e^(+j 2 pi phase / 131) with three multipliers, truncated."""
    fold = phase > ZC_FOLD_LIMIT
    index = 131 - phase if fold else phase
    cosine, difference, summation = ZC_TABLE[index]

    k1 = cosine * total
    if fold:
        m2 = a * summation
        m3 = b * difference
        x = k1 + m3
        y = k1 - m2
    else:
        m2 = a * difference
        m3 = b * summation
        x = k1 - m3
        y = k1 + m2

    return x >> PRODUCT_DROP_BITS, y >> PRODUCT_DROP_BITS


def rotate_quarter(x, y, turns):
    """(x + jy) times (+j)^turns."""
    turns &= 3
    if turns == 0:
        return x, y
    if turns == 1:
        return -y, x
    if turns == 2:
        return -x, -y
    return y, -x


def lane_groups(res, cell):
    """Holding registers of one lane: G_r >> 1 for r = n mod 4 = 0..3.

    res is a list of 132 (I, Q) pairs, 16-bit signed.
    """
    root = cell_root(cell)
    row = cell_row(cell) % 4
    phases = zc_phase_sequence(root)
    groups = [[0, 0] for _ in range(4)]

    for n, (re_i, re_q) in enumerate(res):
        a, b, total = broadcast_operands(re_i, re_q)
        x, y = lane_product(a, b, total, phases[n])
        sign = hadamard_sign(row, n)
        groups[n % 4][0] = wrap(groups[n % 4][0] + sign * x, GROUP_WIDTH)
        groups[n % 4][1] = wrap(groups[n % 4][1] + sign * y, GROUP_WIDTH)

    return [(g_i >> GROUP_DROP_BITS, g_q >> GROUP_DROP_BITS) for g_i, g_q in groups]


def drain_dft(groups):
    """Shift correlations A_k = sum_r (+j)^(k r) H_r, scaled to 16 bits."""
    correlations = []
    for shift in range(4):
        total_i = 0
        total_q = 0
        for residue, (h_i, h_q) in enumerate(groups):
            r_i, r_q = rotate_quarter(h_i, h_q, shift * residue)
            total_i += r_i
            total_q += r_q
        correlations.append((total_i >> DFT_DROP_BITS, total_q >> DFT_DROP_BITS))
    return correlations


def lane_correlate(res, cell):
    """Four shift correlations of one cell, as they enter the ramp rotation."""
    return drain_dft(lane_groups(res, cell))


def lane_correlate_all(res):
    """lane_correlate for all 504 cells at once, same integers."""
    cells = np.arange(CELLS)
    roots = cells % 126 + 3
    rows = np.array(HADAMARD_ROWS)[cells // 126]
    n = np.arange(RES_PER_CAPTURE)
    phases = (roots[:, None] * (n * (n + 1) // 2)[None, :]) % 131

    fold = phases > ZC_FOLD_LIMIT
    index = np.where(fold, 131 - phases, phases)
    table = np.array(ZC_TABLE, dtype=np.int64)
    cosine = table[index, 0]
    difference = table[index, 1]
    summation = table[index, 2]

    values = np.array(res, dtype=np.int64)
    half = 1 << (RE_DROP_BITS - 1)
    limit = (1 << (15 - RE_DROP_BITS)) - 1
    a = np.minimum((values[:, 0] + half) >> RE_DROP_BITS, limit)
    b = np.minimum((values[:, 1] + half) >> RE_DROP_BITS, limit)
    k1 = cosine * (a + b)[None, :]
    x = np.where(fold, k1 + b[None, :] * difference, k1 - b[None, :] * summation)
    y = np.where(fold, k1 - a[None, :] * summation, k1 + a[None, :] * difference)
    x >>= PRODUCT_DROP_BITS
    y >>= PRODUCT_DROP_BITS

    masked = (n % 128)[None, :] & rows[:, None]
    bits = np.zeros_like(masked)
    for bit in range(7):
        bits ^= (masked >> bit) & 1
    sign = 1 - 2 * bits

    groups = np.zeros((CELLS, 4, 2), dtype=np.int64)
    mask = (1 << GROUP_WIDTH) - 1
    for residue in range(4):
        for component, part in enumerate((x, y)):
            total = (sign * part)[:, residue::4].sum(axis=1) & mask
            total = np.where(total >> (GROUP_WIDTH - 1), total - (1 << GROUP_WIDTH), total)
            groups[:, residue, component] = total >> GROUP_DROP_BITS

    results = np.zeros((CELLS, 4, 2), dtype=np.int64)
    for shift in range(4):
        total_i = np.zeros(CELLS, dtype=np.int64)
        total_q = np.zeros(CELLS, dtype=np.int64)
        for residue in range(4):
            turns = (shift * residue) % 4
            h_i = groups[:, residue, 0]
            h_q = groups[:, residue, 1]
            r_i, r_q = ((h_i, h_q), (-h_q, h_i), (-h_i, -h_q), (h_q, -h_i))[turns]
            total_i += r_i
            total_q += r_q
        results[:, shift, 0] = total_i >> DFT_DROP_BITS
        results[:, shift, 1] = total_q >> DFT_DROP_BITS
    return results


# =============================================================================
# Search schedule and drain order
# =============================================================================

def pass_count(lanes):
    return -(-CELLS // lanes)


def pass_cells(lanes, pass_index):
    """Cell of every lane in one pass, None for an idle lane."""
    cells = []
    for lane in range(lanes):
        cell = pass_index * lanes + lane
        cells.append(cell if cell < CELLS else None)
    return cells


def drain_order(lanes, pass_index):
    """(cell, shift) of each drained entry: lane 0 shift 0 first."""
    entries = []
    for cell in pass_cells(lanes, pass_index):
        if cell is None:
            continue
        for shift in range(4):
            entries.append((cell, shift))
    return entries


# =============================================================================
# Ramp rotator
# =============================================================================

def ramp_phase(rate, capture):
    """10-bit phase of rate * m^2 * 2^-16 turns, rounded."""
    rate = wrap(rate, 16)
    return ((rate * capture * capture + 32) >> 6) & ((1 << PHASE_BITS) - 1)


def sine_cosine(phase):
    """12-bit table values, round(2047 cos) and round(2047 sin)."""
    angle = 2.0 * math.pi * phase / 1024.0
    return int(round(2047 * math.cos(angle))), int(round(2047 * math.sin(angle)))


def ramp_rotate(corr_i, corr_q, phase):
    """Correlation times e^(+j 2 pi phase / 1024), scaled to 16 bits."""
    cosine, sine = sine_cosine(phase)
    cosine >>= RAMP_TABLE_DROP_BITS
    sine >>= RAMP_TABLE_DROP_BITS
    x = corr_i * cosine - corr_q * sine
    y = corr_i * sine + corr_q * cosine
    half = 1 << (UPDATE_SHIFT - 1)
    return saturate((x + half) >> UPDATE_SHIFT, 16), saturate((y + half) >> UPDATE_SHIFT, 16)


def bank_of(shift, capture):
    return (2 * shift - capture) % BANKS


def capture_updates(res, lanes, capture, rate0, rate1):
    """Update stream of one capture in issue order.

    Each entry is (bank, address, ramp, i, q, first).
    """
    phases = (ramp_phase(rate0, capture), ramp_phase(rate1, capture))
    first = capture < 2
    updates = []
    correlations = lane_correlate_all(res)

    for pass_index in range(pass_count(lanes)):
        for cell, shift in drain_order(lanes, pass_index):
            corr_i = int(correlations[cell, shift, 0])
            corr_q = int(correlations[cell, shift, 1])
            for ramp in (0, 1):
                update_i, update_q = ramp_rotate(corr_i, corr_q, phases[ramp])
                updates.append((bank_of(shift, capture), cell, ramp, update_i, update_q, first))

    return updates


# =============================================================================
# Accumulator banks
# =============================================================================

def word_pack(ramp0_i, ramp0_q, ramp1_i, ramp1_q):
    word = 0
    for position, value in enumerate((ramp0_i, ramp0_q, ramp1_i, ramp1_q)):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def word_unpack(word):
    return tuple(wrap(word >> (16 * position), 16) for position in range(4))


class AccumulatorBanks:
    """Eight 512x64 banks with the update rule of the RMW pipeline."""

    def __init__(self, fill=0):
        self.words = [[fill] * BANK_WORDS for _ in range(BANKS)]

    def apply(self, bank, address, ramp, update_i, update_q, first):
        fields = list(word_unpack(self.words[bank][address]))
        low = 2 * ramp
        if first:
            fields[low] = update_i
            fields[low + 1] = update_q
        else:
            fields[low] = saturate(fields[low] + update_i, 16)
            fields[low + 1] = saturate(fields[low + 1] + update_q, 16)
        self.words[bank][address] = word_pack(*fields)

    def apply_all(self, updates):
        for update in updates:
            self.apply(*update)


# =============================================================================
# Peak tracker
# =============================================================================

def metric(value_i, value_q):
    return value_i * value_i + value_q * value_q


def sweep_peak(banks):
    """(cell, offset, ramp, metric) by the sweep order, first maximum wins."""
    best = None
    for offset in range(BANKS):
        for cell in range(SWEEP_WORDS):
            fields = word_unpack(banks.words[offset][cell])
            for ramp in (0, 1):
                value = metric(fields[2 * ramp], fields[2 * ramp + 1])
                if best is None or value > best[3]:
                    best = (cell, offset, ramp, value)
    return best


def all_metrics(banks):
    """Dictionary (offset, cell, ramp) -> metric over the sweep range."""
    metrics = {}
    for offset in range(BANKS):
        for cell in range(SWEEP_WORDS):
            fields = word_unpack(banks.words[offset][cell])
            for ramp in (0, 1):
                metrics[(offset, cell, ramp)] = metric(fields[2 * ramp], fields[2 * ramp + 1])
    return metrics


def window_search(captures, lanes, rate0, rate1, fill=0):
    """Run eight captures through the datapath and sweep the banks."""
    banks = AccumulatorBanks(fill)
    for capture, res in enumerate(captures):
        banks.apply_all(capture_updates(res, lanes, capture, rate0, rate1))
    return banks, sweep_peak(banks)


# =============================================================================
# Cycle schedule
# =============================================================================

# register stages of the RTL, counted in clock edges
START_TO_FIRST_INDEX = 1    # search_start sampled to first read register
INDEX_TO_HOLD = 8           # read register of RE 131 to holding registers
DRAIN_SPACING = 4           # one entry every 4 cycles, two updates
HOLD_TO_ENTRY = 1           # holding registers to the rotator entry register
DFT_DELAY = 14              # last residue sum to the entry of shift 3
ENTRY_TO_UPDATE = 6         # entry register to the ramp 1 update register
CROSSBAR_LATENCY = 2        # update register to bank port
BANK_PORT_TO_WRITE = 4      # bank port to the SRAM write edge


def search_cycles(lanes):
    """Edges from the one that samples search_start to the last bank write."""
    passes = pass_count(lanes)
    last_entries = len(drain_order(lanes, passes - 1))
    last_index = START_TO_FIRST_INDEX + passes * PASS_CYCLES - 1
    hold = last_index + INDEX_TO_HOLD
    last_entry = hold + HOLD_TO_ENTRY + DRAIN_SPACING * (last_entries - 1) + DFT_DELAY
    last_update = last_entry + ENTRY_TO_UPDATE
    return last_update + CROSSBAR_LATENCY + BANK_PORT_TO_WRITE


def search_budget(lanes):
    return 70_200 // lanes


# =============================================================================
# RTL table rows
# =============================================================================

def zc_table_rtl_lines():
    """Case rows of the ZC table function in correlator_lane.sv."""
    lines = []
    for index, (cosine, difference, summation) in enumerate(ZC_TABLE):
        lines.append("            7'd%-3d : zc_entry = {4'h%X, 5'h%02X, 5'h%02X};"
                     % (index, cosine & 0xF, difference & 0x1F, summation & 0x1F))
    return lines


if __name__ == "__main__":
    print("\n".join(zc_table_rtl_lines()))
