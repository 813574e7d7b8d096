==================================
ntn_sync_engine: Doppler Predictor
==================================

1 Function
==========

The predictor ``doppler_predictor`` propagates the committed satellite state
vector to the start of the coming subframe 9 and computes the NCO frequency
word ``F`` and rate word ``R`` that remove the line-of-sight Doppler shift
and its drift. The satellite is propagated with constant acceleration over
the step ``dt``:

.. code-block:: text

   r = r0 + v0*dt + a*dt^2/2         v = v0 + a*dt
   d = r - r_ue                      rr = d.v / |d|
   ra = (v.v + d.a - rr^2) / |d|
   fD = -fc*rr/c                     dfD/dt = -fc*ra/c       (c = 299,792,458 m/s)

The rotator multiplies each sample by ``exp(j*2*pi*phi/2^32)`` with ``phi``
advancing by ``F/2^16`` and ``F`` by ``R`` per sample (fs = 1.92 Msps). It
must turn the signal by -fD, so the words are

.. code-block:: text

   F = round(-fD / fs * 2^48)        = round(+fc*rr / (c*fs)   * 2^48)
   R = round(-(dfD/dt) / fs^2 * 2^48) = round(+fc*ra / (c*fs^2) * 2^48)

A satellite that approaches the UE (rr < 0) therefore gives fD > 0 and a
negative ``F``. The word LSBs are 6.82e-9 Hz for ``F`` and 0.01310 Hz/s for
``R``.

All products go through one pipelined 17 x 17 bit signed multiplier, which
forms every 32 x 32 bit product from four limb products summed into a 64-bit
accumulator. A microcode table of 100 instructions sequences the whole
computation, and ``1/|d|`` comes from a normalized Newton iteration.

2 Ports
=======

The ports are given in the table below. All ports are on ``clk``. The
configuration ports carry the committed register values of section 4.1 of
the port and register specification, unchanged.

======================  =====  =====  ===========================================================
Port                    Dir    Width  Function
======================  =====  =====  ===========================================================
``clk``                 in     1      gated predictor clock
``rst_n``               in     1      synchronized reset, active low
``start``               in     1      one-cycle pulse, ignored while ``busy`` is 1
``sat_position_x/y/z``  in     32     satellite position, m, signed
``sat_velocity_x/y/z``  in     32     satellite velocity, 2^-10 m/s, signed
``sat_acceleration_*``  in     32     satellite acceleration x, y, z, 2^-16 m/s^2, signed
``epoch_tag``           in     24     GNSS time of the state vector, ms
``ue_position_x/y/z``   in     32     UE position, m, signed
``carrier``             in     32     carrier frequency, Hz, unsigned
``gnss_tag``            in     24     tag of the last GNSS epoch, ms
``gnss_cycles``         in     32     ``clk`` cycles from that epoch to ``start``, saturating
``done``                out    1      one-cycle pulse, ``nco_frequency`` and ``nco_rate`` are new
``busy``                out    1      1 from the edge that takes ``start`` to the edge of ``done``
``nco_frequency``       out    48     ``F``, two's complement, 16 fractional bits
``nco_rate``            out    24     ``R``, two's complement, 16 fractional bits
======================  =====  =====  ===========================================================

``gnss_tag`` and ``gnss_cycles`` are captured at ``start``. The configuration
ports must hold from ``start`` to ``done``, which the COMMIT rule grants. The
words change only in the cycle of ``done`` and are 0 after reset.

3 Time Base
===========

The target time is ``gnss_tag + (gnss_cycles + 122,880)/122,880`` ms. The
whole milliseconds of the step are taken modulo 2^24 as a signed number, so

.. code-block:: text

   n  = signed24((gnss_tag + 1 - epoch_tag) mod 2^24)          ms
   dt = n + gnss_cycles / 122,880                              ms

The step is valid for ``|dt| <= 1,000 s`` (16.7 minutes) with any
``gnss_cycles``. The predictor forms ``n * 2^11 + gnss_cycles/60`` as a
32-bit word in units of 2^-11 ms, which holds up to 1,048 s, and converts it
to seconds with a 2^-20 s LSB. Outside the valid step the millisecond term
wraps and the words are wrong but repeatable (the model reproduces them).

4 Algorithm
===========

4.1 Formats
-----------

Every register of the datapath is 32 bits. The formats are given in the table
below, where Qm.n means n fractional bits.

====================  ===================  =============================================================
Value                 Unit or format       Written as
====================  ===================  =============================================================
step ``dt``           2^-20 s              ``floor(T * round(0.512*2^32) / 2^32)``
mid-step velocity     2^-13 m/s            ``floor((v0*2^27 + a*dt) / 2^24)``
offset ``d``          2^-4 m               ``floor((r0*2^33 - r_ue*2^33 + w*dt) / 2^29)``
velocity ``v``        2^-16 m/s            ``floor((v0*2^26 + a*dt) / 2^20)``
normalized ``s``      Q0.32, [1/4, 1)      ``d.d * 4^k``, bits [63:32]
inverse ``z``         Q1.31, 1/(2 sqrt s)  Newton, 3 iterations
unit vector ``u``     Q1.30                ``floor(d*2^(k-2) * z / 2^30)``
range rate ``rr``     2^-16 m/s            ``floor(u.v / 2^30)``
range acceleration    2^-20 m/s^2          ``floor((p*2^26 + u.a) / 2^26)``, ``p = (v.v - rr^2)/|d|``
====================  ===================  =============================================================

4.2 Sequence
------------

The microcode runs the steps below in order. A product is written into the
accumulator (clear) or added to it, optionally negated, and a write-back
takes 32 accumulator bits [k+31:k] into a register after the pipeline has
drained.

1. Time step, two products, then the conversion to seconds.
2. For x, y and z in turn: the mid-step velocity ``w = v0 + a*dt/2``, the
   offset ``d = r0 - r_ue + w*dt`` and the velocity ``v = v0 + a*dt``.
3. ``d.d`` into the accumulator, then a left shift by 2 bits per cycle until
   bit 63 or 62 is set, at most 31 times. The shift count k is kept, bits
   [63:32] give ``s``, and bits [63:60] address the seed table.
4. ``d`` is multiplied by 2^k and scaled by 1/4, so ``|d|`` lies in [2^29, 2^30).
5. Three Newton iterations ``z = z * (3/2 - 2*s*z^2)``, where the seed is the
   value of 1/(2 sqrt s) at the middle of each s interval of width 1/16
   (8 bits: 242, 219, 201, 187, 176, 166, 158, 151, 145, 139, 135, 130 for
   s from 4/16 to 15/16). The seed is within 5.6% and three iterations leave
   the truncation error of the Q1.31 format.
6. Unit vector ``u = d*z``, range rate ``rr = u.v``.
7. ``(v.v - rr^2) * z``, scaled back by 2^k, plus ``u.a`` gives the range
   acceleration.
8. ``fc*round(2^100/(c*fs^2)) / 2^32`` times the range acceleration, plus
   2^39 for rounding, gives ``R`` in accumulator bits [63:40].
9. ``fc*round(2^80/(c*fs)) / 2^32`` times the range rate, plus 2^15, gives
   ``F`` in accumulator bits [63:16]. ``done`` follows.

4.3 Datapath
------------

The multiplier takes 17-bit limbs. The low limb of a word is zero-extended,
the high limb is sign-extended or, for an unsigned operand (``carrier``,
``gnss_cycles``, ``s``, ``z`` and a few constants), zero-extended. The four
limb products of a 32 x 32 product are placed at 2^0, 2^16, 2^16 and 2^32,
or 2^32 higher for the products that load a word into the upper accumulator
half. The pipeline stages are listed in the table below.

=====  =================================================================  ===========
Stage  Logic                                                              Registers
=====  =================================================================  ===========
0      microcode table, read at the next address                          instruction
1      operand select (26 and 23 sources), limb select                    2 x 17
2      Baugh-Wooley partial products, 4 levels of 3:2 compressors, 17:4   4 x 34
3      2 levels of 3:2 compressors, 4:2                                   2 x 34
4      34-bit carry-propagate add, alignment, negation                    64
5      low accumulator half, 32-bit prefix add with the negation carry    32 + carry
6      high accumulator half, 32-bit prefix add with the low carry        32
=====  =================================================================  ===========

The high half adds the upper addend one cycle after the low half, together
with the low half's carry, so a product can enter every cycle. A product that
starts a new sum clears the accumulator when it is issued. The microcode
issues such a product only after the write-back of the previous sum, with the
pipeline empty, and an assertion checks this.

The register file holds 10 words. The step register later holds ``s`` and
then the range acceleration, and the inverse register finally holds ``R`` in
bits [31:8].

5 Timing
========

``done`` is asserted by the clock edge ``472 + k`` edges after the edge that
takes ``start``, where k is the normalization shift. The 64 products take 4
cycles each, and each of the 36 other instructions waits 6 cycles for the
pipeline to drain. A range of 600 km gives k = 7 (479 edges), a GEO range
k = 2, and a zero range the longest run of 503 edges. The limit is 2,000
cycles, and the subframe 8 to subframe 9 strobe spacing of 4,096 cycles
covers it.

6 Accuracy
==========

The words differ from the double-precision computation of section 1, before
its rounding, by at most the bound in the table below. The bound holds for
the valid step of section 3 and the geometries described below, with ranges
from 100 km to about 42,000 km. The formats themselves hold ranges up to
1.3e8 m, speeds up to 32,768 m/s, range accelerations up to 2,048 m/s^2 and
carriers up to 4.29 GHz, but the bound was not measured there.

====================  ==============  ====================================
Quantity              Bound           Worst measured
====================  ==============  ====================================
fD (from ``F``)       0.1 Hz          0.023 Hz (LEO), 0.0003 Hz (GEO)
dfD/dt (from ``R``)   0.02 Hz/s       0.0066 Hz/s (LEO and GEO)
====================  ==============  ====================================

The figures were measured with the fixed-point model against the reference
over 100,000 random geometries per orbit, and the LEO figure is the worst of
that run and smaller runs with other seeds. A LEO geometry has a satellite at
600 km altitude with the circular speed (about 7.56 km/s, within 1%) in a
random direction normal to its radius and a gravity acceleration, seen from a
random UE on a 6,371 km sphere at an elevation of at least 10 degrees. A
GEO-like geometry has a satellite at 35,786 km altitude with up to 20 m/s
and 2e-3 m/s^2 per axis. The carrier is drawn from 1.5 to 2.5 GHz, the step
from -1,000 to +1,000 s, and 10% of the cases have a ``gnss_cycles`` up to
2^32 - 1. The state is drawn at the target time and propagated back to the
epoch, so the geometry at the target is the drawn one.

The rate error is mostly the half-LSB rounding of ``R``. The frequency error
comes from the position truncation, about 0.1 m after a 1,000 s step.

7 Verification
==============

The model test checks the fixed-point model against the reference within
the bound over 7,000 geometries (LEO, GEO, LEO down to the horizon and LEO
at 100 km altitude), the sign convention on a radial geometry and
the 2^24 ms wrap of the step. The unit testbench applies 207 vectors (the
LEO and GEO geometries above and the edge cases of the time base, a zero
range and extreme register values) and compares ``F`` and ``R`` bit-exactly
with the model. It also checks that the time inputs are captured at
``start``, that a ``start`` while ``busy`` is ignored, that the words change
only with ``done``, and that every run ends within 2,000 cycles.
