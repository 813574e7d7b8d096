==================================
ntn_sync_engine: Search Datapath
==================================

1 Design
========

The search correlates the 132 REs of each captured subframe 9 against the
NSSS of all 504 cell IDs and accumulates the four cyclic-shift correlations
of each cell, turned by two ramp phases, into eight banks, one per frame
offset. At the end of a window a sweep reads the banks and reports the
strongest hypothesis. The units are given in the table below.

========================  ====================================================
Unit                      Function
========================  ====================================================
``search_controller``     pass sequencing, RE reads, broadcast to the lanes,
                          drain control, end of search
``correlator_lane``       ZC phase recursion, ZC table, Hadamard sign,
                          three-multiplier product, residue sums, holding
                          registers on the drain chain
``ramp_rotator``          drain DFT, two ramp phases per correlation,
                          scaling to 16 bits, bank and cell tags
``bank_crossbar``         two register stages from the rotator to the banks
``accumulator_bank``      one ``sram_512x64`` with its read-modify-write
                          pipeline, forwarding and sweep read
``peak_tracker``          sweep reads, metric ``I^2 + Q^2``, maximum
========================  ====================================================

All arithmetic is two's complement. "Round" means ``floor(x + 1/2)``, done
by adding half an LSB before an arithmetic right shift, and "truncate"
means an arithmetic right shift alone. The bit-exact reference is
``model/ntnmodel/search.py``. The b_q(m) rows are rows 0, 31, 63 and 127 of
the Sylvester Hadamard matrix of order 128, ``b_q(m) = (-1)^popcount(m &
ROW_q)``, which matches Table 10.2.7.2.1-1 of 3GPP TS 36.211. The rows are
held in one function of ``correlator_lane``.

2 Search schedule
=================

The search of a capture makes ``P = ceil(504 / LANES)`` passes. In pass
``p`` lane ``l`` takes cell ``c = p LANES + l`` with root
``u = (c mod 126) + 3`` and row ``q = floor(c / 126)``. Each pass reads RE
0 to 131 once, one per cycle, and the passes follow each other without a
gap. A lane whose ``c`` is 504 or more still runs, but its entries are not
drained, so it issues no update. Only LANES 5 has such a pass (pass 100,
lanes 0 to 3 active).

The search is counted in clock edges from the edge that samples
``search_start`` to the SRAM write edge of the last update. It is

``N = 132 P + 4 (E - 1) + 35``,

where ``E`` is the number of entries drained after the last pass (four per
active lane). The term ``132 P`` ends with the read address of the last RE,
and the constant holds the lane pipeline to the holding registers (8), the
drain DFT (15), the ramp rotator (6), the crossbar (2) and the bank (4).
The counts measured in simulation equal the formula and are given in the
table below.

=====  ======  ===========  ======  ======
LANES  Passes  Cycles       Bound   Margin
=====  ======  ===========  ======  ======
4      126     16,727       17,550  823
5      101     13,427       14,040  613
6      84      11,215       11,700  485
7      72      9,647        10,028  381
8      63      8,475        8,775   300
=====  ======  ===========  ======  ======

``search_done`` is a one-cycle pulse set at the second edge after the last
write edge. The bound does not include the extractor's last bins, which
run before ``search_start``.

3 Broadcast
===========

``search_controller`` registers ``search_start`` and then issues one RE
read per cycle (``read_enable``, ``read_address``). The re_buffer returns
the word two edges after the read edge. The tags of an RE (index n mod 128,
first, last, base root and base row of the pass) and its data cross two
register stages, one in the controller and one in the lane, and the data
arrive two cycles after their tags. The ZC phase and table lookup in the
lane take those two cycles. The broadcast stages are given in the table
below, counted from the edge E0 that loads the read address.

=====  ====================================================================
Edge   Register contents
=====  ====================================================================
E0     read address n and pass fields (controller)
E1     broadcast tags (controller), RE read edge of the re_buffer
E2     lane tag register, re_buffer output register
E3     broadcast data (controller): RE rounded to 11 bits and their sum
E4     lane data register
=====  ====================================================================

The controller rounds each RE part to 11 bits, ``a = round(I / 2^5)`` and
``b = round(Q / 2^5)``, with the positive side limited to 1,023, and
broadcasts ``a``, ``b`` and ``a + b`` (12 bits).

4 Correlator lane
=================

4.1 Arithmetic
--------------

The lane forms ``RE(n) b_q(n mod 128) e^(+j 2 pi p(n) / 131)`` with
``p(n) = u n (n + 1) / 2 mod 131``. The phase is made by the recursion
``p(n+1) = p(n) + d(n)``, ``d(n+1) = d(n) + u``, both modulo 131, with
``p(0) = 0`` and ``d(0) = u``. The table holds ``C = round(7 cos)``,
``S - C`` and ``S + C`` with ``S = round(7 sin)`` for phases 0 to 65.
Phases 66 to 130 use the entry of ``131 - p`` as the conjugate, which
swaps the two sums and the signs of the final additions. The product uses
three multipliers, ``k1 = C (a + b)``, ``m2 = a (S - C)`` and
``m3 = b (S + C)``, so that ``x = k1 - m3`` and ``y = k1 + m2``. The
widths are given in the table below.

======================  ====  ===================================================
Quantity                Bits  Rule
======================  ====  ===================================================
``a``, ``b``            11    RE rounded, from the broadcast
``a + b``               12    from the broadcast
``C``                   4     table, at most 7 in magnitude
``S - C``, ``S + C``    5     table, at most 10 in magnitude
``k1``, ``m2``, ``m3``  16    exact products
``x``, ``y``            16    exact, at most 10,240 in magnitude
term                    12    ``x / 2^3`` truncated, then times ``b_q(n)``
``G_r``                 17    sum of the 33 terms with ``n mod 4 = r``, exact,
                              at most 42,240 in magnitude
holding entry           16    ``G_r / 2`` truncated
======================  ====  ===================================================

The four cyclic shifts are not accumulated in the lane. The lane keeps the
four residue sums ``G_r`` in a ring of registers with one adder pair, and
the shift correlations ``A_k = sum_r (+j)^(k r) G_r`` are formed by the
drain DFT in the ramp rotator (section 5.1). This undoes the transmitted
``e^(-j 2 pi k n / 4)`` exactly as four accumulators with the rotation
``(+j)^(k n)`` would.

4.2 Pipeline and drain
----------------------

Counted from the lane tag register T of an RE, the phase is registered at
T+1, the table output and the lane data at T+2, the products at T+3, the
terms at T+4 and the residue sums at T+5. The holding registers load at
T+6 after RE 131, that is eight edges after the controller loaded read
address 131.

The holding registers of all lanes form one chain, lane 0 entry 0 at the
head (``chain_out``). After the load, the head holds ``G_0 / 2`` of lane 0,
followed by ``G_1`` to ``G_3`` and then the entries of lane 1. The
controller drains one entry every four cycles: ``drain_shift`` leaves the
controller one edge before the entry's ``correlation_valid`` tag, is
registered in every lane and moves the chain one edge after the rotator
took the entry. A drain of ``4 LANES`` entries takes at most 128 cycles, so
it ends before the next load, 132 cycles later.

5 Ramp rotator
==============

5.1 Drain DFT
-------------

The rotator stores ``G_0`` to ``G_2`` of a cell as they arrive and copies
them with ``G_3`` into a work set. From the work set it issues
``A_k / 4`` (truncated, 16 bits) for ``k = 0`` to 3, one every four
cycles, while the next cell's entries arrive. Each sum takes two cycles,
two rotated pairs first and their sum second, so ``A_0`` reaches the entry
register two edges after the edge that takes ``G_3``. ``A_k / 4`` has at
most 21,120 in magnitude, so it needs no saturation.

5.2 Ramp phases and rotation
----------------------------

For capture ``m`` the phase of ramp ``r`` is
``round(RAMP_RATE_r m^2 / 2^6) mod 1024`` in units of ``2 pi / 1024``,
computed in two register stages from ``capture_index`` and the rates.
The rates are registered from RAMP_RATE on the cycle of ``search_start``
and held for the whole search, so a COMMIT during the search applies from
the next capture and every cell of a capture gets one phase.
``capture_index`` is held by the sequencer from the launch. The rotator multiplies each
correlation by ``e^(+j 2 pi theta_r(m))``, which removes a residual phase
of ``-RAMP_RATE_r m^2 2^-16`` turns in capture ``m``. The cosine and sine
come from ``sine_cosine_table`` and are truncated to 8 bits (``cos / 2^4``).
Each complex product is done in two cycles with two multipliers, the real
part (``i cos - q sin``) first, and each 16x8 product is split at
coefficient bit 4 over two register stages. The result is
``round(x / 2^8)``, saturated to 16 bits.

Each correlation gives two updates to the same word, ramp 0 and then ramp
1, two cycles apart. Counted from the entry register R0, the ramp 0 update
is registered at R0+4 and the ramp 1 update at R0+6. The bank is
``(2k - m) mod 8``, the word is the cell ID, and ``update_first`` is 1 for
captures 0 and 1.

6 Crossbar
==========

``bank_crossbar`` registers each update once at its root and once in the
register set of its bank, so an update reaches its bank port two edges
after the rotator's update register. The second stage is placed beside the
bank. Because the rotator issues at most one update every two cycles, every
bank sees its updates on one parity of the clock, at most one every two
cycles.

7 Accumulator bank
==================

7.1 Word and update rule
------------------------

The bank word is given in the table below.

=======  ================
Bits     Field
=======  ================
15:0     ramp 0 I
31:16    ramp 0 Q
47:32    ramp 1 I
63:48    ramp 1 Q
=======  ================

An update with ``update_first`` replaces its two fields. Any other update
adds to them, each field saturated to 16 bits. The other half of the word
is written back unchanged.

7.2 Schedule
------------

The crossbar's bank register drives the macro address directly, so the
edge after an update reaches the bank port is its read edge t. The read
data are captured at t+1 with nothing but wire before the capture register,
the add, saturation and forwarding select run from t+1 to t+2, and the
word is written at t+3. Reads fall on even slots and writes on odd ones.
The ramp 1 update of a pair reads at t+2, before the ramp 0 sum is written,
so the bank forwards the sum held in its write register when the word
matches. An update read four or more cycles after another sees that
update's write in the SRAM. Every update is written exactly three edges
after its read, which an assertion in the bank checks.

The sweep port (``sweep_read``, ``sweep_address``) is registered in the
bank and reads through the same capture register, three edges after
``sweep_read``. The sweep must not overlap updates, which a second
assertion checks.

8 Peak tracker
==============

After capture 7 the tracker reads words 0 to 503 of banks 0 to 7 in turn,
one word every four cycles, and squares one 16-bit field per cycle with
one multiplier split over two register stages. The metric of each ramp is
``I^2 + Q^2``, unsigned 32 bits. The order is bank ``f = 0`` to 7, cell 0
to 503, ramp 0 then ramp 1, and a later hypothesis replaces the peak only
with a strictly greater metric, so the first maximum wins. ``peak_valid``
is a one-cycle pulse about 16,140 cycles after ``sweep_start``. Words 504 to 511 are never read.

9 Detection margin
==================

The widths of section 4 were chosen by the loss of the fixed-point search
against a floating-point correlator over the same captures. The test
windows carry the NSSS of the standard's definition in even frames and
random QPSK in odd frames, with Gaussian noise of the same power as the
signal in every RE (0 dB per RE), ramp rates 0 and 1,500, and the RE level
that a sample at about -12 dBFS gives through the extractor (1,024) or
12 dB less. The margin is the true metric over the largest other metric of
all 8,064 hypotheses, and the decision SNR is the true metric over their
mean. The results are given in the table below.

======  ======  ====  =========  ===========  ============  ==============
Cell    Offset  Ramp  RE level   Margin (dB)  Ideal margin  SNR loss (dB)
======  ======  ====  =========  ===========  ============  ==============
0       0       0     1,024      7.2          7.1           0.00
0       5       1     1,024      6.4          6.3           -0.09
331     3       1     1,024      7.3          7.2           0.06
503     6       0     256        7.8          7.7           -0.11
======  ======  ====  =========  ===========  ============  ==============

The loss is within the spread of the estimate (about 0.1 dB) in every
case, and the test limit is 0.25 dB. A table of amplitude 1 instead of 7
loses 0.9 dB in the same test. The 11-bit REs set the lower end of the
range: at an RE level of 64 the loss is 1.9 dB, and at 32 it is 5.7 dB.

10 Verification
===============

The model tests (``model/tests/test_search.py``) cover the Hadamard rows,
the ZC recursion, the margins above and the schedule at LANES 4 to 8. The
unit testbenches in ``tests/units/`` compare the RTL bit for bit with
vectors written by ``tests/units/gen_search_cases.py`` into
``tests/cases/search/``. ``search_tb`` runs a full window (controller,
lanes, rotator, crossbar, eight banks, peak tracker) and checks every
update, every swept word, the peak and the cycle count. ``bank_tb`` runs
3,000 updates with repeats of one word two cycles apart and checks the
stored words. ``tests/units/run_search_units.sh`` runs both, with the lint
of every unit. ``formal/run.sh`` proves the bank's forwarding and write
bound with SBY (smtbmc, z3), with the SRAM replaced by a memory that keeps
one freely chosen word, and shows that the proof fails on a copy without
forwarding.
