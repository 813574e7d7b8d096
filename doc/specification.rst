==============================
ntn_sync_engine: Specification
==============================

1 Design
========

``ntn_sync_engine`` removes the predicted satellite Doppler from the
1.92 Msps downlink sample stream of an NB-IoT NTN modem, and searches the
NSSS of subframe 9 for the cell ID, the frame offset within an 80 ms window
and a residual Doppler rate. It is one flat block in IHP SG13G2 and closes at
122.88 MHz at the slow corner (1.08 V, 125 C). One netlist is built into two
outlines. Revision A is an L-shaped block, and revision B is the same L with
a strip taken off the east side of its upper arm.

Samples enter at the notch of the L. A second-order NCO rotates them by the
predicted Doppler, and the rotated samples leave on the west edge 6 cycles
after they entered. The same rotated stream feeds a 12-bin DFT, which writes
the 132 NSSS resource elements (REs) of each subframe 9 into one of two
ping-pong buffers. When a capture is complete the correlator lanes read the
buffer, one RE per cycle, and each lane correlates the REs against one cell ID
per pass. Each correlation is rotated by two trial rate ramps and added into
one of eight accumulator banks by read-modify-write. After the eighth capture
a sweep reads the banks and the peak tracker reports the best cell ID, frame
offset and ramp.

The Doppler predictor runs once per frame, ahead of subframe 9. It propagates
the satellite state vector written over the register port to the start of
subframe 9 and computes the NCO's frequency and rate words. Everything except
the register port runs on ``clk``. The register port runs on ``hclk``, which
is asynchronous.

2 Units
=======

The RTL has one module per file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers ``sram_512x64``, ``sram_256x32``,
``clock_gate``, ``sync_bit``, ``toggle_sync`` and ``reset_sync``. The units
are listed in the table below. The cell figures are estimates made before
synthesis and leave out the clock tree, repair and hold cells.

.. list-table::
   :header-rows: 1
   :widths: 22 7 55 16

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave, registers, interrupt, hclk side of each crossing
     - 2,000
   * - ``capture_sequencer``
     - clk
     - frame and subframe count, windows and captures, clock-gate enables,
       search cycle counter, clk side of each crossing
     - 800
   * - ``gnss_timebase``
     - clk
     - epoch tag latch, cycle count since the epoch, time valid flag
     - 300
   * - ``doppler_predictor``
     - clk
     - state propagation, range rate and range acceleration, NCO words,
       one pipelined multiplier for all products, Newton reciprocal
       square root
     - 5,000
   * - ``precomp_rotator``
     - clk
     - second-order NCO, sine and cosine table, complex multiply, output
       register
     - 2,500
   * - ``subcarrier_extractor``
     - clk
     - cyclic prefix removal, 12-bin DFT on half-subcarrier bins, one
       time-multiplexed complex multiplier
     - 2,500
   * - ``re_buffer``
     - clk
     - two 256x32 SRAMs used as ping-pong buffers
     - 300
   * - ``search_controller``
     - clk
     - pass sequence, RE read, pipelined broadcast to the lanes
     - 800
   * - ``correlator_lane`` (LANES)
     - clk
     - Zadoff-Chu phase recursion, Hadamard sign, complex multiply, four
       cyclic-shift accumulators, drain chain stage
     - 3,000 each
   * - ``ramp_rotator``
     - clk
     - one complex multiplier used for both ramps, scaling to 16 bits
     - 2,000
   * - ``bank_crossbar``
     - clk
     - routes each update to its bank, paced and pipelined
     - 700
   * - ``accumulator_bank`` (8)
     - clk
     - one 512x64 SRAM, read-modify-write pipeline with forwarding, sweep
       read
     - 700 each
   * - ``peak_tracker``, ``result_port``
     - clk
     - metric and maximum during the sweep, 4-word result queue
     - 900

The estimates add up to 23,400 + 3,000 x LANES cells, which is 35,400 at
four lanes, 41,400 at six and 47,400 at eight. The requirement is about
32,000 placed cells, and the lane count moves the size most. LANES (4 to 8)
is therefore set after the trial synthesis to the value whose placed count
comes nearest to 32,000. The lane is the unit to make small, by its
Zadoff-Chu phase precision and by a three-multiplier complex product. Each
such choice is judged by the detection margin in the reference model and
removes no function. If four lanes still miss the size, the planned size is
corrected. The trial synthesis (run record ``runs/synth_1.rst``) gave
61,862 cells at four lanes and 71,453 placed cells, so LANES = 4 and the
planned size is corrected to about 62,000 synthesized cells.

3 Search schedule
=================

3.1 Passes
----------

A capture is the 132 REs of one subframe 9, stored as ``{Q[15:0], I[15:0]}``
at address n = 12 (l - 3) + k for symbol l (3 to 13) and bin k (0 to 11). The
search makes P = ceil(504 / LANES) passes over the capture. In pass p, lane l
takes the cell c = p x LANES + l, with root u = (c mod 126) + 3 and Hadamard
row q = floor(c / 126), following 3GPP TS 36.211, section 10.2.7.2.1. A lane
whose c is 504 or more is idle in the last pass and issues no update. This
happens only at LANES = 5, where lane 4 of pass 100 would take c = 504.

Each pass reads n = 0 to 131 once, one RE per cycle, and all lanes see the
same RE. Passes follow each other without a gap. A lane multiplies RE(n) by
b_q(n mod 128) and by the conjugate Zadoff-Chu value e^(+j 2 pi p(n) / 131),
where p(n) = u n (n + 1) / 2 mod 131 comes from a recursion of two mod-131
additions per RE. The product is added into four accumulators, accumulator k
after a rotation by (+j)^(k n mod 4). This rotation removes the transmitted
cyclic shift e^(-j 2 pi k n / 4), and accumulator k then holds the
correlation for shift k.

At the end of a pass the four sums of each lane move to holding registers
and drain through a chain across the lanes during the next pass. The ramp
rotator issues two updates for each correlation, and the chain moves one
correlation in two cycles. A pass holds 4 x LANES correlations, and its
drain takes 8 x LANES cycles, at most 64 of the 132.

3.2 Cycle budget
----------------

The search of a capture runs from the subframe strobe that ends subframe 9
to the last bank write of that capture, and must take at most
70,200 / LANES cycles. The passes take 132 x P cycles. The rest of the
budget covers the extractor's last bins, the RE read and broadcast latency,
the lane pipeline, and the drain of the last pass through the ramp rotator,
crossbar and banks. The budget for each lane count is derived in the table
below.

=====  ================  =====  ===============  ===============  ==========
LANES  Budget (cycles)   P      Passes (cycles)  Fill and drain   Idle lanes
                                                 allowance        last pass
=====  ================  =====  ===============  ===============  ==========
4      17,550            126    16,632           918              0
5      14,040            101    13,332           708              1
6      11,700            84     11,088           612              0
7      10,028            72     9,504            524              0
8      8,775             63     8,316            459              0
=====  ================  =====  ===============  ===============  ==========

The last drain alone takes 8 x LANES cycles (32 to 64), and the allowance
leaves at least 395 cycles for the extractor tail and the pipeline latencies.
The figure at LANES = 7 is rounded down from 10,028.6.

4 Ramp rotation, crossbar and banks
===================================

4.1 Bank mapping
----------------

Capture m (0 to 7) is subframe 9 of the m-th frame of a window. Under frame
offset hypothesis f, that frame carries the NSSS when m + f is even, with
cyclic shift k = ((m + f) mod 8) / 2. The correlation for shift k is therefore
added into bank f = (2k - m) mod 8, at the word addressed by the cell ID. Each
capture updates four banks, the even ones for even m and the odd ones for odd
m. The first update of a bank in a window comes from capture 0 or capture 1.
Updates from m < 2 therefore overwrite and later ones add with 16-bit
saturation.

The ramp rotator multiplies each correlation by the phase of ramp r for
capture m, theta_r(m) = RAMP_RATE_r x m^2 x 2^-16 turns. It does ramp 0 and
then ramp 1 in consecutive cycles, and issues two half-word updates to the
same word. The bank word is laid out as shown in the table below.

=======  ===========
Bits     Content
=======  ===========
15:0     ramp 0, I
31:16    ramp 0, Q
47:32    ramp 1, I
63:48    ramp 1, Q
=======  ===========

Words 504 to 511 are not written or read, and their power-up contents cannot
reach the sweep.

4.2 Bank schedule
-----------------

Each bank is a single-port 512x64 SRAM with alternate read and write slots.
Reads are issued on even slots and writes on odd slots, and the crossbar
paces each bank to one update every two cycles. The table below follows the
two updates of one word from edge t, where the ramp 0 update is read.

======  =================================  =================================
Edge    Ramp 0 update                      Ramp 1 update
======  =================================  =================================
t       read issued
t+1     SRAM data captured
t+2     sum and forwarding compare         read issued
        registered
t+3     sum written                        SRAM data captured, stale for
                                           this word
t+4                                        forwarded ramp 0 half taken, sum
                                           registered
t+5                                        sum written
======  =================================  =================================

The ramp 1 update reads the word before the ramp 0 sum is written, and it
takes that sum from the forwarding register. The add, saturation and
forwarding compare fit in one cycle. An update is written within 5 cycles
of its read, which an assertion in the bank pipeline checks. Nothing but wire
lies between an SRAM output and its capture register (section 8.2).

Each capture sends 4 x LANES correlations per pass to four banks, one
correlation for each shift. A bank therefore receives LANES correlations, or
2 x LANES updates, per pass. At two cycles per update that is at most 32 of
the 132 cycles.

4.3 Sweep
---------

After capture 7 the peak tracker reads banks 0 to 7 in turn, words 0 to 503,
over a return bus, which is 4,032 reads. For each ramp it forms the metric
I^2 + Q^2 as an unsigned 32-bit value, which cannot overflow because the
largest value is 2 x 2^30. It keeps the maximum by a strict greater-than in
the order bank, cell, ramp 0 then ramp 1, and the first maximum wins. The peak
record goes to the result port and to PEAK_CELL and PEAK_METRIC, and
IRQ_STATUS.WINDOW_DONE is set.

5 Doppler prediction
====================

The satellite state vector (ECEF position, velocity and acceleration at an
epoch, with the epoch's GNSS time), the UE position and the carrier are
written into staged registers and copied into the ``clk`` domain by COMMIT.
At the subframe 8 strobe the predictor propagates the state to the start of
subframe 9, taken as 122,880 cycles (1 ms) later. The target time is the last
epoch tag in milliseconds plus (cycles since that epoch + 122,880) / 122,880
ms, and the state is propagated over the difference between the target time
and the state vector's epoch. The predictor runs only when both the
configuration and the GNSS time are valid.

With d = r_sat - r_ue, v the satellite velocity and a its acceleration, the
range rate is d.v / abs(d) and the range acceleration is
(v.v + d.a - (d.v)^2 / abs(d)^2) / abs(d). Both are scaled by the carrier to
the NCO words. All products go through one pipelined multiplier, and the
reciprocal square root is a normalized Newton iteration from a small seed
table. The prediction must end before the subframe 9 strobe, for which the
port rules grant at least 4,096 cycles.

The NCO words have the resolution and range given in the table below, for the
sample rate fs = 1.92 MHz.

===========  ==========================  ====================  ===================
Word         Unit                        Resolution            Range
===========  ==========================  ====================  ===================
``F`` (48)   2^-48 turn per sample       6.8 nHz               +/- 960 kHz
``R`` (24)   2^-48 turn per sample^2     0.0131 Hz/s           +/- 109.9 kHz/s
===========  ==========================  ====================  ===================

The sign convention and the accuracy against a double-precision computation
are stated in section 13.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The two clocks are given in the table below. They are asynchronous to each
other in both modes.

=====  =============  ===========  ====================================
Clock  Functional     Scan shift   Domain
=====  =============  ===========  ====================================
clk    122.88 MHz,    20 MHz,      sample path, search, predictor,
       8.14 ns        50 ns        result port, chains 0 to 6
hclk   48 MHz,        20 MHz,      register port, interrupt, chain 7
       20.833 ns      50 ns
=====  =============  ===========  ====================================

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1. Every register is a scan flip-flop. There are eight chains, and chain
7 holds only ``hclk`` registers. No chain crosses a clock. Each lane, each
bank pipeline, the ramp rotator with the crossbar, the predictor and the
extractor have their own clock gate (``sg13g2_slgcp_1`` behind
``clock_gate``), with the test enable driven by ``scan_en``. The engine is
therefore gated off between subframes 9. The SRAMs' BIST ports are tied
inactive and their ``A_DLY`` is tied to 1.

6.2 Resets
----------

``hresetn`` follows the AMBA convention. It is asserted asynchronously,
released synchronously to ``hclk`` by the fabric, and reaches the ``hclk``
registers without a synchronizer. Its release is timed by recovery and
removal checks. ``rst_n`` is asserted asynchronously and is released into the
``clk`` domain through ``reset_sync``, which the tester bypasses in test mode.

Each reset also reaches the other domain through a two-flop synchronizer, and
there it clears that domain's side of the crossings synchronously. A clear
that is synchronous to the receiving clock cannot release a held AHB transfer
inside the fabric's setup window. Commands and acknowledges cross as toggles
through ``toggle_sync``, which has one stage more than the reset synchronizer
and is masked while the far reset is seen. A toggle that falls because the
far side was reset is therefore never taken as a new event. The minimum reset
lengths, and the outcome of each reset alone, are given in "ntn_sync_engine:
Ports and Registers", section 5.

A reset of ``clk`` alone makes the configuration and the GNSS time invalid. A
reset of ``hclk`` alone makes the configuration invalid and stops windows,
because a copy in flight may have taken part of a cleared staged set. Windows
and predictions run only while STATUS.CONFIG_VALID and STATUS.TIME_VALID are
both 1.

6.3 Configuration and status crossings
--------------------------------------

The configuration is written into staged registers in the ``hclk`` domain and
reaches the ``clk`` domain only through COMMIT. The ``clk`` side copies the
whole staged set in one cycle, and only while the predictor is idle. A staged
write or a further COMMIT is held with wait states until the copy is
acknowledged. The set therefore cannot change while it is copied. Status bits
cross back through ``sync_bit``, and results cross by request and acknowledge
with the data held stable. The detailed design is in section 14.

7 Ports
=======

The ports are grouped by interface in the table below. Each port, register,
record and reset rule is given in "ntn_sync_engine: Ports and Registers", and
the pin sides and layers in "ntn_sync_engine: Integration Notes".

======================  ====  =====  =========================================
Interface               Pins  Clock  Ports
======================  ====  =====  =========================================
samples from DFE        25    clk    ``sample_in_i``, ``sample_in_q``,
                                     ``sample_in_valid``
samples to demodulator  25    clk    ``sample_out_i``, ``sample_out_q``,
                                     ``sample_out_valid``
AHB-Lite slave          86    hclk   ``hsel`` to ``hresp``
interrupt               1     hclk   ``irq``
result stream           34    clk    ``result_valid``, ``result_data``,
                                     ``result_ready``
modem timer             2     clk    ``timer_frame_strobe``,
                                     ``timer_subframe_strobe``
GNSS baseband           25    clk    ``gnss_epoch_strobe``, ``gnss_time_tag``
clocks and resets       4     \-     ``clk``, ``rst_n``, ``hclk``, ``hresetn``
test                    18    both   ``scan_en``, ``test_mode``, ``scan_in``,
                                     ``scan_out``
======================  ====  =====  =========================================

The block has 220 signal pins.

8 Timing budgets
================

8.1 Port budgets
----------------

The external delays are maxima counted from the mean clock arrival at the
registers, and the minima are 0 ns. The time left inside the block is the
period less the external delay and the 0.24 ns setup uncertainty, as derived
in the table below. For an input it holds the wire to the first register and
that register's setup. For an output it holds the clock-to-output of the last
register and the wire to the pin.

====================  =====  =========  ========  =================
Interface             Clock  Period     External  Left in the block
                             (ns)       (ns)      (ns)
====================  =====  =========  ========  =================
samples in            clk    8.14       2.9       5.00
samples out           clk    8.14       4.4       3.50
result stream         clk    8.14       3.7       4.20
timer, GNSS           clk    8.14       3.3       4.60
AHB-Lite, in and out  hclk   20.833     9.4       11.19
interrupt             hclk   20.833     9.4       11.19
every port in shift   both   50         20        29.76
====================  =====  =========  ========  =================

A scan flip-flop (``sg13g2_sdfrbpq_1``) at the slow corner has a
clock-to-output of 0.27 to 0.39 ns for clock slews up to 0.1 ns and loads up
to 23 fF, and a setup of 0.32 ns. The tightest case is the sample output,
where 3.50 - 0.39 = 3.1 ns remains for the wire to the west pins. The sample
output registers are therefore placed at the mouth of the lowest west channel,
next to the pins (section 9.3).

8.2 SRAM read path
------------------

The 512x64 macro has a clock-to-output of 6.42 to 6.58 ns at the slow corner
for clock slews up to 0.35 ns and loads up to 34 fF. The read budget from the
SRAM clock to its capture register is derived below with the 6.6 ns figure.

==================================================  ==========
Item                                                ns
==================================================  ==========
clock period                                        8.14
SRAM clock-to-output                                -6.60
capture register setup                              -0.32
setup uncertainty                                   -0.24
left for the wire, before OCV                       0.98
5% OCV on the SRAM delay                            -0.33
left for the wire, with OCV                         0.65
SRAM clock lead (section 8.3)                       +0.5 to +0.7
left for the wire, with OCV and lead                1.15 to 1.35
==================================================  ==========

Less than 1 ns is left without the clock lead. The capture register sits
at the SRAM's pins in the channel and no logic lies between them.

8.3 SRAM inputs and clock lead
------------------------------

At the slow corner the SRAM inputs need a hold time of 0.85 ns (address) to
1.05 ns (write data) for clock and data slews up to 0.1 ns, and more for
slower clock edges. A register's clock-to-output is 0.27 to 0.39 ns. The
shortfall of 0.46 to 0.78 ns would cost each of the 8 x 76 + 2 x 43 = 694 SRAM
input nets one or two delay cells. Instead the SRAM clock pins are built to
lead their pipeline registers by 0.5 to 0.7 ns, which also adds the same time
to the read path. At the fast corner the hold is 0.34 to 0.41 ns against a
clock-to-output of 0.12 to 0.17 ns. The lead shrinks there with the tree
delays, to an estimated 0.2 to 0.3 ns. Hold is therefore checked at both
corners after clock tree synthesis and the remaining nets get delay cells.

The lead costs setup time on the SRAM inputs. The address, data and mask
inputs have negative setup times (-1.27 to -0.07 ns). The enables do not.
``A_MEN`` and ``A_WEN`` need up to 0.97 ns at the slowest slews and 0.31 to
0.53 ns at 0.1 to 0.2 ns slews. For ``A_MEN`` the input path keeps
8.14 - 0.7 - 0.39 - 0.24 - 0.53 = 6.3 ns, and the other inputs keep more.

8.4 Port register arrival
-------------------------

Because the port budgets count from the mean clock arrival, the registers
on port paths must be clocked close to that mean. They are held within
0.5 ns of it at every corner (3% of the period, or 0.5 ns in a block with
macros). Most registers sit behind a clock gate and arrive later than the
ungated port registers, which the tree builder does not balance, so the port
registers came out up to 0.65 ns early at the slow corner. After the tree
is built, each leaf with early port registers therefore gets a delay cell or
buffer ahead of those registers, chosen from the remaining offset, until
every port register lies within 0.25 ns of the mean at the slow corner
estimate. A delay cell drives one ``sg13g2_buf_4``, which drives the
registers, so that the clock slew at the registers stays below 0.15 ns at
the slow corner.

9 Floorplan
===========

9.1 Outline
-----------

The outline is an L. It is a rectangle of width W and height H with
W = 1.6 H, less a south-east notch of 0.4 W by 0.45 H that is left for the
DFE. The core is the L inset by 11 sites (5.28 um) on the west and east
edges and by two rows (7.56 um) on the south and north edges, the edges of
the notch included. Utilization is the area of the standard cells after
routing, without fill and decap cells, divided by the core area less the
macro area. No other definition is used in this repository.

Scan, the clock tree and timing repair add cells after synthesis. The
outline is sized for 49% utilization in revision A of an expected final cell
area of 1.30 times the synthesized area, because the first routed runs ended
at 1.29 times. The floorplan run derives it from the current
netlist as given in the table below. Setting ``CELL_AREA_UM2`` freezes the
outline at the cell area it was sized for.

=========================================================  ================
Item                                                       Value
=========================================================  ================
512x64 macro, 784.48 x 191.34 um, 8 off                    1,200,819 um^2
256x32 macro, 416.64 x 118.78 um, 2 off                    98,977 um^2
macros, M                                                  1,299,796 um^2
synthesized cell area                                      935,717 um^2
expected final cell area, 1.30 x 935,717                   1,216,432 um^2
free area at 49%, 1,216,432 / 0.49                         2,482,514 um^2
core area needed, free area + M                            3,782,311 um^2
H for that core, (1.6 H - 10.56)(H - 15.12) - 0.288 H^2    1,711.16 um
H, rounded up to a whole 3.78 um row                       1,712.34 um
W, 1.6 H rounded up to a whole 0.48 um site                2,739.84 um
notch west edge, 0.6 W on the site grid                    1,644.00 um
notch top edge, 0.45 H on the row grid                     771.12 um
notch                                                      1,095.84 x 771.12 um
L area                                                     3,846,513 um^2
core area, revision A                                      3,787,164 um^2
free area, revision A, core area less M                    2,487,368 um^2
expected utilization, revision A, 1,216,432 / 2,487,368    48.9%
=========================================================  ================

The expected utilization is below 49% mainly because H and W are rounded up
to whole rows and sites. The measured figure and its limit are given in
section 9.4.

9.2 Revision B
--------------

Revision B takes a strip off the east side of the upper arm, for the full
height of the arm, and keeps W, H, the lower arm and the notch. The same
netlist must take 55% of revision B's free area, so that free area is 49/55
of revision A's, 10.9% less. The two figures of the requirements are one
requirement, whatever the ratio of cell to macro area. The strip's width
follows from the expected final cell area of section 9.1, as derived in the
table below.

==================================================  ===================
Item                                                Value
==================================================  ===================
free area at 55%, 1,216,432 / 0.55                  2,211,695 um^2
free area given up, 2,487,368 - 2,211,695           275,673 um^2
core height of the upper arm, 1,704.78 - 778.68     926.10 um
strip width, 275,673 / 926.10 on the site grid      297.60 um
upper arm width, W - 297.60                         2,442.24 um
L area                                              3,566,406 um^2
core lost, 297.60 x 926.10 um                       275,607 um^2
core area, revision B                               3,511,557 um^2
free area, core area less M                         2,211,761 um^2
loss of free area, 275,607 / 2,487,368              11.1%
expected utilization, 1,216,432 / 2,211,761         55.0%
==================================================  ===================

The strip is 7.3% of revision A's L. The east bank pair moves west with the
edge to x = 1,652.16 um, just east of the lower arm's edge at x = 1,644.00
um, and the centre of the upper arm keeps 822.40 um between the halos.
Revision B is held at 54.5% to 55.5% utilization, as revision A is held at
48.5% to 49.5%, and both figures are measured on the final database by the
project's utilization script.

9.3 Regions
-----------

The regions follow the data flow, as listed in the table below. No region
may exceed 65% local density at placement.

=====================  ===================================================
Region                 Contents
=====================  ===================================================
west column            six banks in three facing pairs, with their capture
                       registers and update logic in the pair channels and
                       the sample output registers in the lowest channel
east pair              two banks facing each other at the foot of the upper
                       arm, flush with the east edge of each revision
inner corner           rotator, extractor, both RE buffers, broadcast
                       root, search controller
centre of upper arm    most lanes, ramp rotator and crossbar root between
                       the lanes and the bank columns
north-east             the other lanes, and the GNSS time base at the east
                       pins above the east pair
north strip            AHB registers, crossings, sequencer, predictor,
                       peak tracker, result port
=====================  ===================================================

The 512x64 macros have all signal pins on the lower edge on Metal2, and
they block Metal1 to Metal4. Metal5, which runs east to west, is the only
signal layer over them. The crossbar therefore reaches the west column along
the channels, and the broadcast to the lanes turns around the notch corner.
Both buses are pipelined. Macros use the R0 and MX orientations only and sit
on the manufacturing grid. Pins and macros are placed by scripts that find
objects by query.

Every macro has a 20 um halo on each face. Each halo is also a hard placement
blockage, because the global placer ignores halos. The mouth of every macro
channel has a soft blockage that reaches 40 um into the channel and covers
the halo in front of it. The RE buffers are a facing pair with a 60 um
channel, placed just below the inner corner and set back 100 um from the
notch edge of the core, which leaves the rotator and extractor between the
sample pins and the buffers. The floorplan run reports the region sizes
given in the table below.

==============================================  ==========  ==========
Item (um)                                       Revision A  Revision B
==============================================  ==========  ==========
west column width with its halo                 809.76      809.76
lower arm width east of the column halo         828.96      828.96
RE buffer halo to the notch edge of the core    80.32       80.32
upper arm height, core                          926.10      926.10
upper arm centre, between the macro halos       1,120.00    916.00
north-east height above the east pair halo      349.54      349.54
==============================================  ==========  ==========

9.4 Bank column
---------------

In each pair the MX bank lies below the R0 bank, with both pin edges facing
the channel between them. The back faces of neighbouring pairs have no pins
and are placed three rows (11.34 um) apart. The three channels share the core
height left by the banks and gaps, rounded down to whole rows, as derived in
the table below.

=================================================  ==========
Item                                               um
=================================================  ==========
core height, 1,712.34 - 2 x 7.56                   1,697.22
six banks, 6 x 191.34                              1,148.04
two back-to-back gaps, 2 x 11.34                   22.68
three channels, 3 x 173.88 (46 rows)               521.64
stack                                              1,692.36
left at the north edge of the column               4.86
=================================================  ==========

H is set by the utilization target of section 9.1, not by the column. The
floorplan run stops if a channel would be narrower than 120 um, which with
the banks and gaps needs 1,530.72 um of core height, or H of about 1,546 um.
At H = 1,712.34 um the stack fits with about 166 um to spare, and the spare
height goes to the channels. Each 173.88 um channel with 20 um halos keeps
(173.88 - 40) / 3.78 = 35 rows for capture registers and update logic.
H and the column are the same in both outlines, because revision B changes
only the east edge of the upper arm. The column is 5.28 + 784.48 + 20 = 809.76 um
wide with its halo, about 0.30 W.

Revision A must reach 49% utilization of its final cell area, by the
definition of section 9.1. It is measured on the final database by
``scripts/utilization.tcl``, which accepts 48.5% to 49.5% for revision A and
54.5% to 55.5% for revision B (section 9.2).

The east pair has the same channel width as the column, because a 121 um
channel overflowed global routing at its west mouth once scan wiring and
hold buffers were added. The pair takes 2 x 191.34 + 173.88 = 556.56 um of
the 926.10 um of core height in the upper arm, from its foot at
y = 778.68 um. It spans x = 1,949.76 to 2,734.24 um in revision A and
x = 1,652.16 to 2,436.64 um in revision B. In both it lies east of the lower
arm's edge at 1,644.00 um. The floorplan run places the macros for both
outlines and stops if a macro leaves the core of either outline or the
centre of the upper arm is narrower than 200 um.

9.5 Spare cells
---------------

Both revisions carry 20 clusters of spare cells from release 1.1 on, so
that a later fix can be made in the metal layers alone. Each cluster holds
the cells listed in the table below. The mix follows the fixes that this
design's control logic is likely to need. Holding a value over a search, as
the fix of the ramp rate did, takes a register and a load multiplexer. A
changed start, stop or strobe condition takes two or three inputs of NAND,
NOR, AND-OR-invert and OR-AND-invert logic with inverters, a compare or a
polarity takes an XOR, and a net that a fix loads more heavily takes a
buffer. The spare registers are the block's own scan flip-flop with
asynchronous reset, so a fix can join them to the reset and to a scan chain
by metal.

================  =====  ===================  ===========
Cell              Count  Inputs tied          Area (um2)
================  =====  ===================  ===========
sg13g2_sdfrbpq_1  2      D, SCD, SCE, CLK,    2 x 63.50
                         RESET_B
sg13g2_mux2_1     1      A0, A1, S            18.14
sg13g2_nand2_1    2      A, B                 2 x 7.26
sg13g2_nor2_1     2      A, B                 2 x 7.26
sg13g2_inv_1      2      A                    2 x 5.44
sg13g2_xor2_1     1      A, B                 14.52
sg13g2_a21oi_1    1      A1, A2, B1           9.07
sg13g2_o21ai_1    1      A1, A2, B1           9.07
sg13g2_buf_2      1      A                    9.07
sg13g2_tielo      4      none                 4 x 7.26
cluster           17                          255.83
================  =====  ===================  ===========

Every input is tied low by the cluster's four tie cells, each of which
drives at most eight pins, the library's fan-out limit. The spare cells are
``dont_touch`` and their outputs are left open. The clusters take
5,116.6 um2 in each revision.

The sites are a k-centre cover of release 1.0's logic cells, written by
``make held-rates-sites`` into ``eco/held_rates/spare_sites_a.txt`` and
``eco/held_rates/spare_sites_b.txt``. The change stage places each cluster's cells in
free sites next to its site with every release 1.0 cell locked. The sites
are given in the table below. Every logic cell lies within 303 um
(revision A) and 301 um (revision B) of a site, and the site files give the
largest distance for the registers of each unit. On the final layouts
``make spare-check`` requires every logic cell to lie within 320 um of a
cluster's centre.

=======  ====================  ====================
Cluster  Revision A x, y (um)  Revision B x, y (um)
=======  ====================  ====================
0         1372.80,  1041.39     1420.80,  1079.19
1          248.64,   285.39      177.60,   285.39
2         2537.52,  1532.79     2245.68,  1532.79
3          248.16,  1419.39      199.44,  1419.39
4         1022.40,   224.91     1474.56,   228.69
5         1813.44,  1460.97     1590.24,  1460.97
6          699.36,   791.91      833.28,   243.81
7         2108.16,   992.25     2209.44,  1056.51
8         1031.28,  1479.87      924.24,  1472.31
9         1430.88,   232.47      701.52,   844.83
10         251.28,   856.17     1427.52,   636.93
11         687.84,   349.65      236.64,   856.17
12        2508.72,  1056.51     1866.96,  1532.79
13         692.40,  1358.91     1016.40,  1079.19
14        1051.44,   640.71     1780.56,   992.25
15        1740.00,  1022.49     1150.80,   232.47
16        2140.32,  1529.01     1017.60,   625.59
17        1001.52,  1056.51     1254.00,  1460.97
18        1428.96,  1468.53      514.56,   285.39
19        1471.20,   636.93      582.96,  1419.39
=======  ====================  ====================

Release 1.2 uses two spare cells in each revision for the gate of the
prediction's ready flag, from the cluster nearest the flag's register.
Release 1.3 uses the outputs of 9 spare cells in revision A and 12 in
revision B, whose inputs are tied low, as drivers of the report registers'
RESET_B pins, so each serves as a tie-high cell. The cells used are given
in the table below. Every cluster keeps at least one free NAND2, NOR2 and
inverter and its full mix of the other cells, and the clusters not named
are unused.

========  =======  =======  ====================================
Revision  Cluster  Release  Cells used
========  =======  =======  ====================================
A         18       1.2      ``spare_18_nand2_1_1``,
                            ``spare_18_inv_1_1``
A         18       1.3      ``spare_18_nor2_1_1``
A         16       1.3      ``spare_16_nand2_1_0``,
                            ``spare_16_nor2_1_1``,
                            ``spare_16_inv_1_1``
A         8        1.3      ``spare_8_inv_1_1``
A         5        1.3      ``spare_5_nand2_1_0``,
                            ``spare_5_nor2_1_0``,
                            ``spare_5_inv_1_0``
A         2        1.3      ``spare_2_inv_1_0``
B         17       1.2      ``spare_17_nand2_1_0``,
                            ``spare_17_inv_1_0``
B         17       1.3      ``spare_17_nor2_1_1``
B         12       1.3      ``spare_12_nand2_1_1``,
                            ``spare_12_inv_1_1``
B         8        1.3      ``spare_8_nand2_1_1``,
                            ``spare_8_nor2_1_0``,
                            ``spare_8_inv_1_1``
B         5        1.3      ``spare_5_nand2_1_0``,
                            ``spare_5_nor2_1_1``,
                            ``spare_5_inv_1_0``
B         2        1.3      ``spare_2_nand2_1_0``,
                            ``spare_2_nor2_1_0``,
                            ``spare_2_inv_1_1``
========  =======  =======  ====================================

10 Power grid
=============

The block's grid uses Metal1, Metal5 and TopMetal1. TopMetal1 straps run
north to south over the whole L and are the block's supply pins. They are
4 um wide and placed in pairs, VSS to the west and VDD to the east with 5 um
between them, and each net repeats every 60.48 um. The first VSS strap is
centred at x = 25.28 um and the first VDD strap at x = 34.28 um. The pairs
keep the 5 um spacing that the kit's TM2.bR rule sets for wide TopMetal2
lines, although they are TopMetal1 and narrower than 5 um. Metal1 carries
the cell rails (0.44 um wide), which connect to the TopMetal1 straps of
their net through via stacks. Over each SRAM a VDD and VSS pair of Metal5
straps, 2 um wide and 4 um apart, repeats every 40 um and crosses the
macro's Metal4 supply pins. These straps cover a tenth of the Metal5 over
the macros, and the rest is free for signals. The block has no TopMetal2
shape, because that layer belongs to the chip.

Static IR drop is at most 2.5% per rail, which is 27 mV at 1.08 V. Sign-off
feeds the grid only where the assumed chip TopMetal2 grid crosses a
TopMetal1 strap of the same net, and that grid is given in
"ntn_sync_engine: Integration Notes", section 5. The margins are derived in
the table below from the sheet and via resistances of the kit's technology
LEF.

=================================================================  ==========
Item                                                               Value
=================================================================  ==========
TopVia2 array in a 4 x 10 um crossing, 10 cuts of 2.2 ohm          0.22 ohm
TopMetal1 strap, 4 um, 50 um to the nearest feed, 0.021 ohm/sq     0.26 ohm
Metal1 rail, 0.44 um, 60.48 um between straps, 0.135 ohm/sq        18.6 ohm
current in 60.48 um of rail that drops 27 mV                       11.6 mA
=================================================================  ==========

The TopVia2 rules of the same LEF (0.9 um cuts, 1.06 um apart, 0.5 um
enclosure) fit two cuts across the 4 um strap and five along the 10 um chip
strap. A rail fed from both ends with its current drawn evenly drops
I R / 8, which is where the 11.6 mA comes from. That is far more than the
cells on 60.48 um of row can draw. The drop is set by the via stacks, the
straps and the macro grid. The longest strap end beyond a feed is at the
foot of the upper arm, where the VSS straps run about 96 um south of their
first feed. Sign-off computes the drop from the activity of the workload
run.

11 Sample front end
===================

The rotator, the sine and cosine table, the subcarrier extractor and the RE
buffers are specified, with their widths, rounding and latencies, in the
document "ntn_sync_engine: Sample Front End".

12 Search datapath
==================

The search controller, the correlator lanes, the ramp rotator, the
crossbar, the accumulator banks and the peak tracker are specified in the
document "ntn_sync_engine: Search Datapath", with the bank schedule, the
measured detection margin and the search cycle count at each lane count.

13 Doppler predictor
====================

The predictor's formats, algorithm, cycle count, sign convention and
accuracy bound are specified in the document "ntn_sync_engine: Doppler
Predictor".

14 Control and crossings
========================

The register port, the capture sequencer, the GNSS time base, the result
port and every clock-domain crossing are specified in the document
"ntn_sync_engine: Control, Crossings and Result Port".

15 Reference model
==================

The bit-exact Python model, its NSSS and OFDM generator and the test cases
that it writes are described in the document "ntn_sync_engine: Reference
Model".

16 Verification and sign-off
============================

16.1 Reference model and testbench
----------------------------------

The specification and a bit-exact Python model (``model/ntnmodel``) come
before the RTL. The model's NSSS generator follows the sequence and OFDM
definitions of 3GPP TS 36.211, sections 10.2.7.2 and 10.2.8. A sign or
bin error common to the model and the RTL therefore still fails. The
self-checking top-level testbench in ``tb/`` is written from the
specification and the interface document, not from the RTL. Its runs are
listed in the table below.

======================  ========================================================
Run                     What it shows
======================  ========================================================
``test=workload``       a whole window from the model's case: rotated samples,
                        predictions, completion and peak records, search cycles
                        counted at the ports against SEARCH_CYCLES, LANES from
                        INFO, sample latency, activity for power
``test=cases``          NSSS in frames 0, 2, 4 and 6 at the true offset, and
                        cell 0 as the true cell, with short result stalls
``test=nco_load``       samples 64 cycles apart, NCO loads, no prediction or
                        window before the first epoch strobe
``test=ahb``            register map, access errors, W1C, held writes and held
                        COMMIT, commands while the ``clk`` domain is in reset
``test=commit_sweep``   COMMIT at every cycle near the start and end of a
                        predictor run and at points between
``test=result_port``    ``result_ready`` low for longer than a window, whole
                        records dropped, overflow bit sticky, STOP in a search
                        and STOP during a window's sweep
``test=reset_clk``      ``rst_n`` alone at 100 ns and at random moments in mid-
                        traffic, first sample on the fourth edge after it
``test=reset_ahb``      ``hresetn`` alone for 2 to 6 cycles at random moments,
                        transfer in the first cycle after release
``test=reset_both``     both resets together and overlapping from a random state
``test=reset_sweep``    each reset started in every cycle of a COMMIT handshake
``test=continuous``     windows back to back with CONTROL.CONTINUOUS set
``test=short_capture``  captures cut by a frame strobe and by an eleventh
                        subframe strobe, each dropped without a search, and
                        frames without subframe 9 as frame 0 and frame 1 of a
                        window, also after STOP and START
======================  ========================================================

The workload run prints ``FIGURE search_cycles N``, ``FIGURE lanes N`` and
``FIGURE sample_latency_cycles N``. The limits hold their product
(search cycles times lanes, at most 70,200) and the latency (at most 7).

16.2 Unit tests and proofs
--------------------------

Each unit has its own testbench in ``tests/units`` against the model. The
search schedule is also tested in the model at LANES = 4 to 8, for the pass
count, the idle lanes and the cycle bound. The bank's read-to-write bound
and forwarding are proved by ``formal/accumulator_bank.sby`` on smtbmc with
z3, because the sums are 64-bit words.

16.3 Sign-off
-------------

Sign-off is ``signoff run signoff/ntn_sync_engine.toml``, and revision B is
signed off with ``-D revision=b``. The limits are the specification's, in
``signoff/ntn_sync_engine.limits.toml``. The project's own scripts measure
what the command does not: the utilization of both revisions, the revision B
pin comparison, the scan shift through every chain, a four-state reset
simulation in Icarus, the absence of TopMetal2, flat timing, and the placed
design's floorplan and scan targets. The records in ``runs/`` cover each run
that decided something.

16.4 Timing closure margins
---------------------------

The flow times the design at the slow corner with the same derates and
capacitance scaling as sign-off. Its figures differ from sign-off's only
where a stage estimates wires, so each margin is taken from a measured gap
between the stage's estimate and the extraction that follows. The margins
are given in the table below.

===================================  ==========  =============================================
Stage and estimate                   Margin      Measured gap
===================================  ==========  =============================================
clock tree and global route          hold 0.05   0.08 ns to extraction, run ``channels_1`` A
global route, fitted layer RC        setup 0     -0.79 ns to extraction, run ``rc_1``
ECO rounds 1 and 2, new nets         setup 0.15  0.115 ns, run ``channels_1`` round 2 of A
ECO rounds 1 and 2, new nets         hold 0.05   0.02 ns, run ``eco_3``
ECO rounds 3 and 4, sizing           setup 0.03  none on resized cells, run ``eco_4``
change stage, sizing in place        setup 0.02  0.0116 ns above sign-off, run ``trace_1``
===================================  ==========  =============================================

The global route times wires with layer values fitted to the extraction of
a routed database of this design (``flow/layer_rc.tcl``, written by
``make layer-rc``). The platform's own values give Metal5 0.086 fF/um
against 0.194 fF/um extracted, and Metal5 carries the long nets over the
SRAM columns. Vias keep the kit's cut resistances. The fit must be made
again after a change of the floorplan, the grid or the routing layers.

The gaps of the clock tree and the global route are left to the ECO
stage, which repairs on extracted parasitics. The routing stage starts
detailed routing only from a global route at -0.5 ns or better. That floor
stops a broken floorplan or constraint set, not a path that the ECO stage
can close: it has closed -1.9 ns after extraction (run ``signoff_3``), and
revision B's global route read -0.31 ns on one endpoint in run
``signoff_4``, under the earlier floor of -0.3 ns. The rounds of the ECO stage
add no net longer than a few microns once the first two have run. Gates that drive a long routed net and have no larger
drive in the library get a buffer beside them, because the repair cannot
split a routed net (run ``eco_4``).
