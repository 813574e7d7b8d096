===================================
ntn_sync_engine: Sample Front End
===================================

1 Design
========

The sample front end rotates every input sample by a second-order NCO and
sends it to the sample output port and to the subcarrier extractor. During
a captured subframe 9 the extractor takes the 128-sample windows of symbols
3 to 13, forms twelve half-subcarrier DFT bins per symbol and writes the 132
resulting REs into one memory of the RE buffer. The search reads the other
memory. The units are given in the table below.

==========================  ==================================================
Unit                        Function
==========================  ==================================================
``sine_cosine_table``       registered 12-bit cosine and sine of a 10-bit
                            phase, shared with the ramp rotator
``precomp_rotator``         input register, NCO, table, complex multiply,
                            rounding, saturation and output register
``subcarrier_extractor``    symbol timing, twiddle issue, one time-shared
                            complex multiplier, accumulator ring, RE writes
``re_buffer``               two ``sram_256x32`` memories as a ping-pong pair
                            with their capture registers
``complex_multiplier``      12-bit sample times 12-bit table value, three
                            register stages, used by the rotator and the
                            extractor
==========================  ==================================================

All arithmetic is two's complement. "Round" means round half up, that is
``floor(x + 1/2)``, done by adding half an LSB before an arithmetic right
shift. The bit-exact reference is ``model/ntnmodel/rotator.py`` and
``model/ntnmodel/extractor.py``.

2 Sine and cosine table
=======================

The table returns ``round(2047 cos(2 pi p / 1024))`` and
``round(2047 sin(2 pi p / 1024))`` for phase ``p`` (10 bits), registered,
so the values appear one edge after the phase. It holds a quarter wave of
257 entries (11 bits, 0 to 2047) and folds the other quadrants by symmetry.
The cosine uses the phase plus 256. The RTL is written by
``scripts/gen_sine_cosine_table.py``, which also checks that the committed
file is current (``--check``). No entry is a tie, so the rounding rule does
not matter for the table. The largest ``|cos| + |sin|`` is 2,895.

3 Rotator
=========

3.1 Pipeline
------------

Each stage of the rotator is one register stage. A sample that is taken at
edge E0 leaves on ``sample_out_*`` with ``sample_out_valid`` high after edge
E6, in every state, and ``rotated_*`` carry the same register. The stages
are given in the table below.

=====  ==================================================================
Edge   Register contents
=====  ==================================================================
E0     input sample, valid and subframe strobe
E1     low halves of the NCO updated, sample delayed
E2     high halves of the NCO updated, table output for the sample
E3     eight 18-bit partial products (table value split at bit 6)
E4     four 23-bit products ``i cos``, ``q sin``, ``i sin``, ``q cos``
E5     sums ``i cos - q sin`` and ``i sin + q cos`` rounded to 13 bits
E6     outputs saturated to 12 bits, held until the next valid sample
=====  ==================================================================

The table address of a sample is formed in the cycle after E1, from the
high half of the phase. The outputs hold their last value while
``sample_out_valid`` is 0.

3.2 NCO
-------

The NCO holds the phase ``phi`` (32 bits) with a 16-bit fraction as one
48-bit value, the frequency word ``F`` (48 bits, 16 fractional bits) and
the rate word ``R`` (24 bits, 16 fractional bits). For every valid sample
the NCO does the following, after the sample's table address has been
taken:

#. ``phase = phase + F`` (48 bits, modulo 2^48),
#. ``F = F + R`` (``R`` sign-extended, modulo 2^48).

The table address is ``phi`` rounded to 10 bits,
``((phase + 2^37) >> 38) mod 1024`` in terms of the 48-bit value. The RTL
keeps the value at ``phase + 2^37``, so that its top 10 bits are the
address without an adder. Its reset value is therefore ``2^37``, which is
``phi = 0``. ``F`` and ``R`` reset to 0.

Both 48-bit accumulators are split into 24-bit halves to meet the clock
period. The low halves add at E1 and register their carries, and the high
halves add the carries at E2. A sample in every cycle still sees the full
48-bit recursion, because the high half of the phase is complete in the
cycle where the next sample forms its table address.

3.3 Load rule
-------------

``nco_load_request`` arms a load, and the words ``nco_frequency`` and
``nco_rate`` must be stable from the request until the load has taken place.
The load takes place at the first sample of a subframe that is taken at or
after the edge that samples the request. The first sample of a subframe is
the first valid sample taken in the cycle of a ``subframe_strobe`` or after
it. That sample is rotated by the current ``phi``. ``F`` and ``R`` are then
replaced by the new words before its NCO update, so the update uses the new
words (``phase = phase + F_new``, ``F = F_new + R_new``). A request during a
subframe therefore waits for the next strobe, and a request after the
strobe but before its first sample still loads at that sample.
``rotated_first`` is high with the first sample of every subframe.

3.4 Arithmetic
--------------

For input ``(i, q)`` and table values ``(c, s)`` the outputs are

``I = sat12(round((i c - q s) / 2^11))``,
``Q = sat12(round((i s + q c) / 2^11))``,

where ``sat12`` limits to -2,048 and 2,047. The gain is 2047/2048, so a
sample at phase 0 leaves unchanged for inputs from -1,023 to 1,023. The
largest sum is 2,048 x 2,895, which rounds to 2,895, so a full-scale corner
saturates and 24 bits hold every sum.

4 Subcarrier extractor
======================

4.1 Symbol timing
-----------------

A subframe starts at ``rotated_first``. The extractor samples
``capture_enable`` with that sample only, and captures the subframe when it
is 1. Sample 0 is the first prefix sample of symbol 0. Symbol ``l`` has a
cyclic prefix of 10 samples when ``l`` is 0 or 7, and 9 otherwise, followed
by its 128-sample window. Time ``t`` (0 to 127) counts from the first
sample after the prefix. The windows of the NSSS symbols are given in the
table below, as sample numbers within the subframe.

======  ===========  ============  ============
Symbol  Start        Window        Last sample
======  ===========  ============  ============
3       412          421           548
4       549          558           685
5       686          695           822
6       823          832           959
7       960          970           1,097
8       1,098        1,107         1,234
9       1,235        1,244         1,371
10      1,372        1,381         1,508
11      1,509        1,518         1,645
12      1,646        1,655         1,782
13      1,783        1,792         1,919
======  ===========  ============  ============

4.2 Bins
--------

Bin ``k`` (0 to 11) of symbol ``l`` sits at ``(k - 5.5) x 15 kHz`` and is

``X(k) = round(S(k) / 2^4)``, with
``S(k) = sum over t of round(x(t) w(k, t) / 2^11)``,

where ``w(k, t)`` is the table value at phase ``4 ((11 - 2k) t mod 256)``,
that is ``2047 e^(-j 2 pi (2k - 11) t / 256)``. Each product is rounded to
13 bits before it is added. Real and imaginary parts are rounded
separately.

The widths follow from the table bound. A rounded product is at most 2,895
in each part, a sum of 128 products at most 370,560, which needs 20 bits,
and the RE at most 23,160. The RE therefore always fits in 16 bits, and no
saturation is needed. RE ``n = 12 (l - 3) + k`` is written to address ``n``
as ``{Q[15:0], I[15:0]}``.

4.3 Schedule
------------

For every window sample of symbols 3 to 13 the extractor issues the twelve
bins in twelve consecutive cycles, one complex product per cycle, with bin
``k`` at phase ``11 t - 2 k t``. The sample is read from ``rotated_i`` and
``rotated_q``, which hold until the next sample at least 16 cycles later.
Twelve 20-bit complex sums circulate in a ring through one adder. Time 0
of a symbol overwrites the ring, so the ring is never cleared. After the
last sample of a symbol the ring is rotated once more and each bin is
rounded and written. The events for a window sample whose rotated value
appears at edge R are given in the table below.

===============  ==========================================================
Edge             Event
===============  ==========================================================
R + 1            twiddle phase of bin 0 registered
R + 2 + k        table value of bin k
R + 3 + k        partial products of bin k
R + 4 + k        products of bin k
R + 5 + k        product of bin k rounded to 13 bits
R + 6 + k        bin k added in the ring (R + 17 for bin 11)
R + 18 + k       RE k of the symbol on ``re_write_*``, only after time 127
R + 19 + k       RE k written to the memory
R + 30           ``extract_done`` high for one cycle, after symbol 13
===============  ==========================================================

The last RE is written 30 edges after the rotated sample, which is 36 edges
after the edge that took the last sample of symbol 13 at the input. A
sample spacing of 16 cycles leaves 4 cycles between the bins of two
samples, and the readout of a symbol ends long before the first window
sample of the next. Two assertions check that neither overlap happens.

4.4 Restart and discard
-----------------------

A ``rotated_first`` while a capture is still in progress ends that capture.
The extractor drops its bins in flight and any readout, resets the write
address to 0 and starts again with the new subframe if ``capture_enable``
is 1. REs already written for the ended capture stay in the memory and are
overwritten by the next complete capture. No ``extract_done`` is given for
a capture that ends early. A readout of a completed capture runs on when
the next subframe starts, because that subframe reaches its first window
sample of symbol 3 after 421 samples.

4.5 Completion
--------------

``extract_done`` is high for one cycle, in the cycle after the edge that
writes RE 131. ``extract_busy`` is high from the first sample of a captured
subframe until the end of that cycle, so a clock gate enabled by it lets
``extract_done`` fall. The sequencer must move ``write_select`` only after
``extract_done``.

5 RE buffer
===========

The buffer holds two ``sram_256x32`` memories, a and b. Writes go to b when
``write_select`` is 1 and to a otherwise, and reads go to the other memory.
The write port is driven straight from the extractor's output registers
through the select multiplexers. Each memory output goes into its own
capture register with no logic in between, and ``read_data`` is a
multiplexer of the two capture registers. A read that is sampled at edge t
(``read_enable`` high before t) appears on ``read_data`` after edge t + 1
and stays until the next read. The multiplexer select follows the memory
of the read by the same two edges, so reads may continue across a change
of ``write_select``.

6 Verification
==============

The unit testbenches drive the RTL from vectors that the model writes and
compare every output bit-exactly. ``tests/units/gen_frontend_vectors.py``
writes the cases into ``tests/cases/frontend`` and checks them with
``--check``. ``tests/units/run_frontend.sh`` builds the benches with
Verilator or Icarus, runs every case, and then runs one corrupted copy per
bench, which must fail. A further run with samples 8 cycles apart must trip
the extractor's assertion, which only the Verilator build checks. The cases
are given in the table below.

=======================  ====================================================
Case                     Content
=======================  ====================================================
``sine_cosine_table``    all 1,024 phases
``rotator_spacing16``    samples every 16 cycles, loads with the request
                         before the strobe, between strobe and sample, with
                         the sample and during a subframe, strobe with the
                         sample, reset during the stream
``rotator_spacing64``    subframe 8 and subframe 9 at 64 cycles, load at the
                         subframe 9 strobe
``rotator_burst``        a sample in every cycle, full-scale corners,
                         strobe and load inside the burst
``frontend_spacing64``   subframe 9 at 64 cycles through the extractor into
                         the buffer, read back through the other port
``frontend_spacing16``   two captured subframes back to back at 16 cycles,
                         readout overlapping the next subframe, read-back
                         during the second capture
``frontend_abort``       a capture ended at sample 800, a subframe without
                         capture, then a complete capture
=======================  ====================================================

Every case checks the latency of 6 for each sample against its input
cycle, the held outputs and ``rotated_first``. The extractor cases check
every write in order, the single ``extract_done`` after RE 131, the 40-cycle
bound from the last sample of symbol 13 and the read-back of all 132
words.

``model/tests/test_frontend.py`` passes a synthetic NSSS through an OFDM
modulator per 3GPP TS 36.211, section 10.2.7 (subcarriers at
``(k + 1/2) x 15 kHz``, cyclic prefix 10 and 9 samples at 1.92 Msps) and
through the extractor model. The normalized correlation against the
transmitted REs is at least 0.95 (0.99999 in the test), while an
integer-bin DFT gives 0.67 and fails the bound. A Doppler shift of 23.5 kHz
fails the bound without rotation and meets it with the rotator model set to
the opposite frequency.
