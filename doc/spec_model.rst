======================================
ntn_sync_engine: Reference Model
======================================

1 Function
==========

The reference model is the Python package ``ntnmodel`` in ``model/``. It
predicts, bit for bit, what the engine shows at its ports and registers for
a given stimulus, and it writes the stimulus and the expected results of the
top-level testbench. The unit models follow the RTL's arithmetic. The NSSS
generator and the OFDM modulator follow 3GPP TS 36.211 and share no code or
table with the correlator model, so an error common to the correlator model
and the RTL still fails. The modules are listed in the table below.

==================  ===========================================================
Module              Content
==================  ===========================================================
``nsss.py``         NSSS sequence d(n) and its resource mapping
``ofdm.py``         NB-IoT downlink OFDM modulator, Doppler, noise, 12-bit
                    quantization
``rotator.py``      bit-exact NCO and rotator, cycle model of the 6-cycle
                    pipeline
``extractor.py``    bit-exact 12-bin DFT at (k + 1/2) x 15 kHz, RE words
``search.py``       bit-exact lanes, ramp rotator, banks and sweep
``predictor.py``    bit-exact Doppler predictor and its double-precision
                    reference
``engine.py``       whole engine driven by port events
``gen_cases.py``    top-level bench cases in ``tests/cases``
==================  ===========================================================

2 NSSS generator
================

2.1 Sequence
------------

The generator follows 3GPP TS 36.211, section 10.2.7.2.1. For cell ID
N (0 to 503) in frame n_f (even), with u = (N mod 126) + 3 and
q = floor(N / 126),

.. code-block:: text

   d(n) = b_q(m) * exp(-j*2*pi*theta_f*n) * exp(-j*pi*u*n'*(n'+1)/131)
   n = 0..131,  n' = n mod 131,  m = n mod 128
   theta_f = 33/132 * ((n_f / 2) mod 4)

The phase of each term is reduced to one turn in exact rational arithmetic
before the exponential. The table of b_q(m) in section 10.2.7.2.1 holds rows
1, 32, 64 and 128 of the 128-order Sylvester Hadamard matrix. The generator
computes it as ``b_q(m) = (-1)^popcount(m & ROW_q)`` with ``ROW = (0, 31, 63,
127)``, and a model test compares that formula with 88 entries retyped from
the table.

2.2 Resource mapping
--------------------

d(n) fills subcarrier index k = 0 to 11 first and then symbols l = 3 to 13 of
subframe 9 (3GPP TS 36.211, section 10.2.7.2.2), so RE n sits at
l = 3 + floor(n / 12), k = n mod 12. Symbols 0 to 2 are empty. Odd frames
carry no NSSS.

3 OFDM modulator and channel
============================

3.1 Modulator
-------------

The modulator follows the standalone case of 3GPP TS 36.211, section 10.2.8,
at 1.92 Msps (128-point symbols). Subcarrier k sits at (k - 5.5) x 15 kHz,
and its phase is referenced to the first sample after the cyclic prefix. A
subframe holds 1,920 samples in the layout given in the table below.

=================  ===============================  ==========
Symbol in slot     First sample in slot             CP length
=================  ===============================  ==========
0                  0                                10
j = 1 to 6         138 + 137 (j - 1)                9
=================  ===============================  ==========

The second slot starts at sample 960. Subframes without the NSSS carry QPSK
on every RE.

3.2 Channel
-----------

The channel multiplies the samples by
``exp(j*2*pi*(phase + fD*t + rate*t^2/2))``, with t counted from the first
sample of the subframe, adds complex white Gaussian noise of a given power
per sample, and rounds I and Q to 12 bits with saturation at +-2047. The
scale puts the rms of signal plus noise 12 dB below full scale, taking a
mean power of 12 per sample for the signal, which is the power of a subframe
with QPSK on all 12 subcarriers.

4 Engine model
==============

The engine model takes the committed configuration, the ramp rates, whether
START was issued, and the ``clk`` event stream with its cycle numbers. It
applies the port rules below and chains the unit models. Its outputs are the
output samples with their cycles, the predictions, the RE buffer image of
every capture, the bank contents after capture 7 and the result words.

=========================  ===================================================
Rule                       Model
=========================  ===================================================
prediction                 at every subframe 8 strobe after the first GNSS
                           epoch, with ``gnss_tag`` the last epoch's tag and
                           ``gnss_cycles`` the strobe's cycle minus the
                           epoch strobe's cycle, both at the ports
NCO load                   at the first sample after the next subframe 9
                           strobe, only when a prediction has run since the
                           last load
window                     starts at the first frame strobe after START once
                           a GNSS epoch has been seen, capture m is subframe
                           9 of its m-th frame
capture                    the 1,920 output samples of that subframe 9, taken
                           in input order, through the extractor model
search                     the captures in order through the search model,
                           each rotated by the RAMP_RATE that its search
                           took at launch (a COMMIT during the search of
                           capture m applies from capture m + 1), then the
                           sweep and the peak record
=========================  ===================================================

Every bank word takes at most one update per capture, so the bank contents
and the peak do not depend on LANES. The model runs the search at
LANES = 6.

5 Case generator
================

5.1 Stimulus
------------

``gen_cases.py`` builds each case from a geometry, a schedule and a signal.
The geometry is a satellite at 600 km in a circular orbit, seen from a UE at
48.1 N, 11.6 E at a given elevation and azimuth 2.5 s after the state
vector's epoch. The state vector is propagated back to the epoch with
constant acceleration and written with the register scaling. The carrier is
2,185 MHz, and the epoch tag is chosen so that the GNSS time wraps through
2^24 ms.

The schedule is the compressed timing of ``tests/cases/README.rst``. The
Doppler shift and its rate in each frame are those of the geometry at the
target time of that frame's prediction. They are found from the range by
finite differences, so they share no formula or sign with the predictor. In
subframe 9 of every frame the carrier phase at the first sample is set to
``0.125 - phi/2^32 - RAMP_RATE_r * m^2 * 2^-16`` turns, where ``phi`` is the
NCO phase at that sample and r the case's ramp. After the NCO the captures
therefore add coherently in ramp r, as the ramp law assumes. Within the
subframe the Doppler is applied as it is, so a wrong sign in the predictor or
in the rotator leaves twice the Doppler shift and destroys the peak.

5.2 Cases
---------

The cases are given in the table below. The signal-to-noise ratio is that of
the signal to the noise over the whole 1.92 MHz band.

==============  ======  ======  =====  ==========  =========  ==========================
Case            Cell    f       Ramp   Doppler     SNR        Metric of the peak
==============  ======  ======  =====  ==========  =========  ==========================
``workload``    317     3       1      +30.87 kHz  0 dB       721,213
``cell0``       0       6       0      -17.03 kHz  3 dB       949,450
``frames0246``  94      0       0      +36.52 kHz  3 dB       888,485
``nco_load``    \-      \-      \-     +3.51 kHz   20 dB      no window
==============  ======  ======  =====  ==========  =========  ==========================

In every window case the peak is at least 6.1 dB above any other metric and
12.7 dB above any other cell. The ``workload`` case adds a second GNSS epoch
in frame 4, 1,000 ms after the first, which moves the Doppler shift of
frames 4 to 7 by 284 Hz.

Two further cases cover a COMMIT during a search and the sample rate.
``ramp_commit`` (cell 503, f = 3, ramp 1, 3 dB) commits new ramp rates
during the search of capture 5, and its peak metric of 777,769 lies 4.2 dB
above the next hypothesis. ``real_rate`` (cell 131, f = 4, 10 dB) plays
subframe 9 at 64 cycles a sample over two captures and ends no window.

6 Model tests
=============

``model/tests/test_model.py`` holds the tests given in the table below. Each
comparison was seen to fail once on a deliberately wrong input (wrong
Hadamard rows, inverted Doppler sign, an edited case file).

=================================  ============================================
Test                               Check
=================================  ============================================
Hadamard table                     formula equals 88 retyped entries, and the
                                   rows 0, 32, 64, 127 are rejected
sequence and mapping               d(n) term by term, subcarrier-first order,
                                   theta_f for frames 0 to 14
OFDM                               symbol layout, modulator round trip
R2                                 quantized NSSS through the extractor model
                                   gives a normalized correlation of 1.000
                                   (limit 0.95), integer bins give 0.679
Doppler                            NCO words equal minus the geometric Doppler
                                   shift within 0.1 Hz and 0.5 Hz/s
cases a to c                       bit-exact peak and a floating-point search
                                   built on the standard's sequence both find
                                   the true cell, offset and ramp
R1                                 with the rotation (-j)^(kn) the
                                   floating-point search of ``frames0246``
                                   loses 5.8 dB and offsets 0 and 4 nearly tie
latency and load                   every output 6 cycles after its input, two
                                   different predictions loaded
ramp rates per capture             capture m keeps its rates when new ones
                                   are committed during its search, and every
                                   cut of capture 5's updates up to cell 503
                                   changes ``ramp_commit``'s peak record;
                                   unchanged rates and an early true cell are
                                   rejected
real rate                          ``real_rate``'s strobe ending subframe 9
                                   comes after ``extract_done``
committed cases                    the files in ``tests/cases`` equal a fresh
                                   run of the generator
=================================  ============================================

7 Commands
==========

The model tests run from the repository root with
``python3 -m unittest discover -s model/tests -v``, which also runs the unit
model tests. The cases are written with
``cd model && python3 -m ntnmodel.gen_cases --output ../tests/cases``.
