# -----------------------------------------------------------------------------
# nsss.py : NSSS sequence and resource grid per 3GPP TS 36.211
# -----------------------------------------------------------------------------
"""Narrowband secondary synchronization signal, 3GPP TS 36.211, section 10.2.7.2.

Written from the standard alone, with no code shared with the correlator
model, so that an error common to that model and the RTL still shows.
"""

from fractions import Fraction

import numpy as np

# =============================================================================
# Constants
# =============================================================================

CELL_IDS = 504
SEQUENCE_LENGTH = 132
ZADOFF_CHU_LENGTH = 131
HADAMARD_LENGTH = 128
SUBCARRIERS = 12
SYMBOLS_PER_SUBFRAME = 14
FIRST_SYMBOL = 3

# The table of b_q(m) in section 10.2.7.2.1 lists rows 1, 32, 64 and 128 of
# the 128-order Sylvester Hadamard matrix, whose entry (r, m) is
# (-1)^popcount(r & m) with zero-based r.
HADAMARD_ROWS = (0, 31, 63, 127)

# =============================================================================
# Sequence
# =============================================================================


def hadamard_sign(q, m):
    return -1 if bin(m & HADAMARD_ROWS[q]).count("1") & 1 else 1


def hadamard_table():
    return np.array([[hadamard_sign(q, m) for m in range(HADAMARD_LENGTH)]
                     for q in range(len(HADAMARD_ROWS))], dtype=np.int64)


def root_index(cell):
    return cell % 126 + 3


def row_index(cell):
    return cell // 126


def cyclic_shift(frame_number):
    """theta_f = 33/132 * ((n_f / 2) mod 4), exact."""
    return Fraction(33, 132) * ((frame_number // 2) % 4)


def carries_nsss(frame_number):
    return frame_number % 2 == 0


def sequence(cell, frame_number):
    """d(n), n = 0..131, of the given cell in the given (even) frame."""
    if not 0 <= cell < CELL_IDS:
        raise ValueError("cell ID %d out of range" % cell)
    u = root_index(cell)
    q = row_index(cell)
    theta = cyclic_shift(frame_number)
    values = np.empty(SEQUENCE_LENGTH, dtype=np.complex128)
    for n in range(SEQUENCE_LENGTH):
        m = n % HADAMARD_LENGTH
        n_prime = n % ZADOFF_CHU_LENGTH

        # Phases reduced exactly to one turn before the exponential
        shift_turns = (theta * n) % 1
        chu_turns = Fraction(u * n_prime * (n_prime + 1), 2 * ZADOFF_CHU_LENGTH) % 1
        turns = float(shift_turns + chu_turns)
        values[n] = hadamard_sign(q, m) * np.exp(-2j * np.pi * turns)
    return values


# =============================================================================
# Resource mapping
# =============================================================================


def resource_grid(cell, frame_number):
    """Subframe 9 grid [symbol l, subcarrier index k], or None in odd frames.

    d(n) fills k = 0..11 first and then l = 3..13, the last 11 symbols of
    the subframe. Symbols 0 to 2 stay empty.
    """
    if not carries_nsss(frame_number):
        return None
    grid = np.zeros((SYMBOLS_PER_SUBFRAME, SUBCARRIERS), dtype=np.complex128)
    values = sequence(cell, frame_number)
    for n, value in enumerate(values):
        grid[FIRST_SYMBOL + n // SUBCARRIERS, n % SUBCARRIERS] = value
    return grid
