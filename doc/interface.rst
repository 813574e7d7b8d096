====================================
ntn_sync_engine: Ports and Registers
====================================

1 Overview
==========

The engine has two clock domains. The sample path, the search and the result
stream run on ``clk`` (122.88 MHz). The register port and the interrupt run on
``hclk`` (48 MHz), which is asynchronous to ``clk``. This document gives every
port, register, record and reset rule that a testbench needs. All numbers are
decimal unless written with ``0x``. Bit 0 is the least significant bit.

2 Ports
=======

2.1 Port list
-------------

The table below lists every port of the top module ``ntn_sync_engine``. The
clock column names the clock that launches or captures the port.

================================  =====  ======  =====  ==============================================
Port                              Dir    Width   Clock  Function
================================  =====  ======  =====  ==============================================
``clk``                           in     1       \-     sample and search clock, 122.88 MHz
``rst_n``                         in     1       \-     reset of the ``clk`` domain, active low
``hclk``                          in     1       \-     register port clock, 48 MHz
``hresetn``                       in     1       hclk   reset of the ``hclk`` domain, active low
``sample_in_i``                   in     12      clk    input sample, in-phase, two's complement
``sample_in_q``                   in     12      clk    input sample, quadrature, two's complement
``sample_in_valid``               in     1       clk    input sample is valid in this cycle
``sample_out_i``                  out    12      clk    pre-compensated sample, in-phase
``sample_out_q``                  out    12      clk    pre-compensated sample, quadrature
``sample_out_valid``              out    1       clk    output sample is valid in this cycle
``hsel``                          in     1       hclk   AHB-Lite slave select
``haddr``                         in     12      hclk   AHB-Lite byte address
``htrans``                        in     2       hclk   AHB-Lite transfer type
``hwrite``                        in     1       hclk   AHB-Lite write
``hsize``                         in     3       hclk   AHB-Lite transfer size
``hwdata``                        in     32      hclk   AHB-Lite write data
``hready``                        in     1       hclk   AHB-Lite bus ready
``hrdata``                        out    32      hclk   AHB-Lite read data
``hreadyout``                     out    1       hclk   AHB-Lite slave ready
``hresp``                         out    1       hclk   AHB-Lite response, 1 is ERROR
``irq``                           out    1       hclk   interrupt, active high level
``result_valid``                  out    1       clk    result word is valid
``result_data``                   out    32      clk    result word
``result_ready``                  in     1       clk    result word is accepted
``timer_frame_strobe``            in     1       clk    radio frame start, one-cycle pulse
``timer_subframe_strobe``         in     1       clk    subframe start, one-cycle pulse
``gnss_epoch_strobe``             in     1       clk    GNSS epoch, one-cycle pulse
``gnss_time_tag``                 in     24      clk    GNSS time of the epoch in ms, modulo 2^24
``scan_en``                       in     1       both   scan shift enable, 0 in functional mode
``test_mode``                     in     1       both   test mode, 0 in functional mode
``scan_in``                       in     8       both   scan chain inputs, chain 7 on ``hclk``
``scan_out``                      out    8       both   scan chain outputs, chain 7 on ``hclk``
================================  =====  ======  =====  ==============================================

Until scan insertion the RTL drives ``scan_out`` low and leaves ``scan_in``
unread. In functional mode ``scan_en`` and ``test_mode`` must be 0.

2.2 Sample ports
----------------

A sample is taken at every rising edge of ``clk`` where ``sample_in_valid`` is
1. The DFE delivers one sample every 64 cycles (1.92 Msps). The engine accepts
at most one sample in any 16 consecutive cycles, which the extractor needs for
its time-shared multiplier.

Every accepted sample leaves on ``sample_out_i`` and ``sample_out_q`` with
``sample_out_valid`` high for one cycle, exactly 6 cycles after the edge that
took it. The latency never changes, in any state of the engine, and the
output sample order equals the input order. The outputs hold their last value
while ``sample_out_valid`` is 0.

The rotation is a second-order NCO with phase ``phi`` (32 bits), frequency
word ``F`` (48 bits, two's complement, 16 fractional bits) and rate word ``R``
(24 bits, two's complement, 16 fractional bits). For each accepted sample ``x``
the engine outputs ``y = x * exp(j*2*pi*phi/2^32)``, rounded and saturated to
12 bits as the reference model states, and then updates
``phi = phi + F[47:16]`` (modulo 2^32, with the fraction of ``F`` carried in a
16-bit phase fraction) and ``F = F + R``. After a reset of ``clk``, ``phi``,
``F`` and ``R`` are 0.

2.3 Timer and GNSS ports
------------------------

``timer_subframe_strobe`` marks the start of each 1 ms subframe: the next
accepted sample is sample 0 of the new subframe. ``timer_frame_strobe`` is
asserted in the same cycle as the subframe strobe of subframe 0. Subframe
strobes that come between two frame strobes are counted as subframes 1, 2 and
so on. Subframe 9 holds 1,920 samples, of which symbols 3 to 13 (the NSSS
symbols) are used. The strobes must be at least 2 cycles apart, and the
subframe 8 and subframe 9 strobes at least 4,096 cycles apart so that the
Doppler prediction finishes. A subframe 9 that is followed by its next frame
strobe before its 1,920th sample is discarded.

``gnss_epoch_strobe`` marks a GNSS epoch whose time is ``gnss_time_tag`` (ms,
modulo 2^24). The engine counts ``clk`` cycles from the strobe. The time is
valid from the first strobe after a reset of ``clk`` (STATUS.TIME_VALID).

2.4 AHB-Lite port
-----------------

The port is an AHB-Lite slave. Only word transfers (``hsize`` = 2) to
word-aligned addresses are accepted. A transfer is taken when ``hsel``,
``hready`` and ``htrans[1]`` are 1. A transfer of another size, to an
unaligned address or to an address without a register gets an ERROR response
(two cycles, ``hresp`` = 1, with ``hreadyout`` low in the first). Writes to
read-only registers are ignored and answered OKAY. Reads have no wait states.
Writes have no wait states except where section 4.2 says.

2.5 Result port
---------------

Each record is one or two 32-bit words. A word is transferred at a rising
edge of ``clk`` where ``result_valid`` and ``result_ready`` are both 1. While
``result_valid`` is 1 and ``result_ready`` is 0, ``result_data`` and
``result_valid`` stay unchanged. While ``result_valid`` is 0,
``result_data`` is 0. The words of a record leave in order, and
records leave in the order they were made.

The engine keeps a queue of 4 words for the port. The search never waits for
the port. When a new record does not fit in the free space of the queue, the
whole record is dropped, IRQ_STATUS.RESULT_OVERFLOW is set and
STATUS.RESULT_OVERFLOW stays set until IRQ_STATUS.RESULT_OVERFLOW is cleared.
No part of a record is ever sent alone.

The record types are given in the table below.

==========  =====  ==============================================================
Record      Words  Content
==========  =====  ==============================================================
Completion  1      ``[31:28]`` = 1, ``[27:25]`` capture index m, ``[24:16]`` 0,
                   ``[15:0]`` search cycles of this capture (saturated at 65,535)
Peak        2      word 0: ``[31:28]`` = 2, ``[27:13]`` 0, ``[12]`` ramp,
                   ``[11:9]`` frame offset, ``[8:0]`` cell ID;
                   word 1: metric, ``I^2 + Q^2`` of the peak, unsigned
==========  =====  ==============================================================

3 Operation
===========

3.1 Search windows
------------------

Software writes the state vector, the UE position, the carrier and the ramp
rates into staged registers and issues COMMIT (CMD bit 2). It then issues
START (CMD bit 0). The engine runs windows while both STATUS.CONFIG_VALID and
STATUS.TIME_VALID are 1. A window starts at the next frame strobe. Capture
m (0 to 7) is subframe 9 of the m-th frame of the window. After capture 7 the
engine sweeps the banks, issues a peak record, updates PEAK_CELL and
PEAK_METRIC, and sets IRQ_STATUS.WINDOW_DONE. The sweep reads one bank word
every 4 cycles and takes about 16,200 cycles, so the peak record follows the
completion record of capture 7 by at most 16,500 cycles. With CONTROL.CONTINUOUS = 1 the
next window starts at the frame strobe after the sweep, and otherwise the
engine stops. START while windows run has no effect. The first window starts
at the first frame strobe taken at or after the ``clk`` edge at which START
acts (section 4.2).

Under frame offset hypothesis f (0 to 7) the frame of capture m has frame
number ``(m + f) mod 8``, so it carries the NSSS when ``m + f`` is even, with
cyclic shift index ``((m + f) mod 8) / 2``. The reported offset is the f whose
sum is largest, and PEAK_CELL.OFFSET therefore gives the frame number modulo 8
of the window's first frame.

STOP (CMD bit 1) prevents any further capture from the ``clk`` edge at which
it acts, and a frame strobe taken at the edge before that starts no window.
A search in progress completes and issues its completion record. The window
in progress is abandoned, and no peak record is issued for it. The window-end
sweep belongs to its window: a STOP that arrives during the sweep lets the
sweep finish, but no peak record is issued, and PEAK_CELL, PEAK_METRIC and
IRQ_STATUS.WINDOW_DONE do not change.

3.2 Search of a capture
-----------------------

The search of capture m starts at the subframe strobe that ends subframe 9
and ends with the last bank write of that capture. SEARCH_CYCLES and the
completion record give the cycles from that strobe to the last bank write,
and the record is queued at most 4 cycles after that write. Counted at the
ports, from the strobe to ``result_valid`` of the completion record, the
search takes at most ``70,200 / LANES`` cycles. The search
must end before the next subframe 9 starts, which the 10 ms frame grants by a
wide margin. A testbench that shortens the subframes must leave at least
``70,200 / LANES`` cycles between the end of subframe 9 and the next subframe
9 strobe.

3.3 Doppler prediction
----------------------

At each subframe 8 strobe, when STATUS.CONFIG_VALID and STATUS.TIME_VALID are
1, the predictor propagates the committed state vector to the start of the
coming subframe 9, taken as 122,880 cycles after the subframe 8 strobe, and
computes the NCO frequency and rate words. The words are loaded into the NCO
with the first sample of subframe 9 and are readable in NCO_FREQ_HI,
NCO_FREQ_LO and NCO_RATE. While either valid bit is 0 no prediction runs and
the NCO keeps its words. A subframe 8 strobe that comes while a prediction
runs starts none, and the running prediction is loaded at the next subframe
9. NCO_FREQ_HI, NCO_FREQ_LO and NCO_RATE take the words of each prediction
when it ends, before the NCO loads them. The accuracy of the words against a
double-precision computation is stated in the specification.

4 Registers
===========

4.1 Register map
----------------

The table below gives the register map. Access RO is read-only, RW
read-write, W1C write 1 to clear, WO write-only (reads as 0) and RWS a staged
register, read-write, that reaches the ``clk`` domain only with COMMIT.

======  ===============  ======  ==========  =================================================================================
Offset  Name             Access  Reset       Fields
======  ===============  ======  ==========  =================================================================================
0x000   ID               RO      0x4E540100  identification
0x004   INFO             RO      LANES       ``[3:0]`` LANES, the number of correlator lanes
0x008   CMD              WO      0           ``[0]`` START, ``[1]`` STOP, ``[2]`` COMMIT
0x00C   CONTROL          RW      0           ``[0]`` CONTINUOUS
0x010   STATUS           RO      \-          see section 4.3
0x014   IRQ_STATUS       W1C     0           ``[0]`` WINDOW_DONE, ``[1]`` RESULT_OVERFLOW, ``[2]`` CAPTURE_DONE
0x018   IRQ_ENABLE       RW      0           same bits as IRQ_STATUS
0x01C   SEARCH_CYCLES    RO      0           ``[15:0]`` search cycles of the last capture
0x020   PEAK_CELL        RO      0           ``[8:0]`` cell ID, ``[11:9]`` offset, ``[12]`` ramp
0x024   PEAK_METRIC      RO      0           metric of the last peak
0x028   NCO_FREQ_HI      RO      0           ``F[47:16]`` of the last prediction
0x02C   NCO_FREQ_LO      RO      0           ``[15:0]`` ``F[15:0]`` of the last prediction
0x030   NCO_RATE         RO      0           ``[23:0]`` ``R`` of the last prediction
0x034   GNSS_TAG         RO      0           ``[23:0]`` last epoch tag
0x100   SAT_POS_X        RWS     0           satellite position x, m, signed
0x104   SAT_POS_Y        RWS     0           satellite position y, m, signed
0x108   SAT_POS_Z        RWS     0           satellite position z, m, signed
0x10C   SAT_VEL_X        RWS     0           satellite velocity x, 2^-10 m/s, signed
0x110   SAT_VEL_Y        RWS     0           satellite velocity y, 2^-10 m/s, signed
0x114   SAT_VEL_Z        RWS     0           satellite velocity z, 2^-10 m/s, signed
0x118   SAT_ACC_X        RWS     0           satellite acceleration x, 2^-16 m/s^2, signed
0x11C   SAT_ACC_Y        RWS     0           satellite acceleration y, 2^-16 m/s^2, signed
0x120   SAT_ACC_Z        RWS     0           satellite acceleration z, 2^-16 m/s^2, signed
0x124   EPOCH_TAG        RWS     0           ``[23:0]`` GNSS time of the state vector, ms
0x128   UE_POS_X         RWS     0           UE position x, m, signed
0x12C   UE_POS_Y         RWS     0           UE position y, m, signed
0x130   UE_POS_Z         RWS     0           UE position z, m, signed
0x134   CARRIER          RWS     0           carrier frequency, Hz, unsigned
0x138   RAMP_RATE        RWS     0           ``[15:0]`` ramp 0 rate, ``[31:16]`` ramp 1 rate, 2^-16 turn per capture^2, signed
======  ===============  ======  ==========  =================================================================================

Register bits that the table does not name read as 0. IRQ_STATUS.CAPTURE_DONE
is set when the completion record of a capture is made. A write to a staged
register while STATUS.CLK_RESET is 1 completes OKAY and is kept. All
positions and velocities are ECEF. The ramp r phase of capture m is
``RAMP_RATE_r * m^2`` turns times 2^-16, modulo one turn.

4.2 Commands, COMMIT and wait states
------------------------------------

A write to CMD issues each command whose bit is 1. When START and STOP are
both 1, STOP wins. A write to CMD while STATUS.CLK_RESET is 1 gets an ERROR
response and issues nothing.

Where two figures are given below, the later one applies when the first
stage of the receiving synchronizer resolves late. A command is sent at the
``hclk`` edge after the one that ends the data phase of its CMD write, and
it acts at the 4th or 5th ``clk`` edge after that. A command written while
the one before it is not yet acknowledged waits. The acknowledge reaches the
``hclk`` domain 4 or 5 ``hclk`` edges after the earlier command acted, and
the waiting command is sent at the next ``hclk`` edge.

COMMIT requests a copy of all staged registers into the ``clk`` domain. The
copy takes one ``clk`` cycle and happens only while the predictor is idle.
From the COMMIT write until the copy is acknowledged in the ``hclk`` domain,
STATUS.COMMIT_PENDING is 1. During that time a write to a staged register or
a further COMMIT is held with ``hreadyout`` low until the acknowledge arrives,
and then completes. A held write is therefore never lost and never changes a
set that is being copied. Reads and writes to other registers complete without
wait states. After the copy STATUS.CONFIG_VALID is 1.

When the predictor is idle, the copy is made at the 5th or 6th ``clk`` edge
after the ``hclk`` edge that ends the data phase of the COMMIT write.
Otherwise it is made at the edge after the one that ends the predictor run.
STATUS.COMMIT_PENDING clears at the 4th or 5th ``hclk`` edge after the copy,
and a held transfer completes at the next ``hclk`` edge. A subframe 8
strobe taken at ``clk`` edge s starts a prediction only if a set copied at
edge s or earlier is valid, and that prediction uses the last set copied at
edge s + 1 or earlier.

CONTROL.CONTINUOUS reaches the ``clk`` domain at the 2nd or 3rd ``clk`` edge
after the ``hclk`` edge that ends the data phase of the CONTROL write. It is
read when a window's sweep ends.

The copied set is read by two units, as the table below gives. A unit that
reads the set takes the words it needs when its run starts and holds them to
the end of that run, so every run works from one set. A COMMIT during a
search therefore takes effect at the next capture's search, and a COMMIT
during a predictor run at the next prediction.

=========================  ===============  ===================================  ============================================
Words                      Offsets          Read by                              When
=========================  ===============  ===================================  ============================================
SAT_POS_X to SAT_ACC_Z     0x100 to 0x120   Doppler predictor                    during each predictor run, which the copy
                                                                                 never overlaps
EPOCH_TAG                  0x124            Doppler predictor                    same
UE_POS_X to UE_POS_Z       0x128 to 0x130   Doppler predictor                    same
CARRIER                    0x134            Doppler predictor                    same
RAMP_RATE                  0x138            ramp rotator (search)                taken once at each search's launch, held to
                                                                                 its last bank write
=========================  ===============  ===================================  ============================================

The table below gives the outcome where requests meet on one resource.

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
staged write while a COMMIT is pending             held until the copy is acknowledged, then written
COMMIT while a COMMIT is pending                   held until the copy is acknowledged, then a new request
COMMIT during a predictor run                      copy after the run ends; the run used the old set
COMMIT during a search                             copied at once; the running capture keeps the old
                                                   RAMP_RATE, the next capture uses the new one
``hresetn`` after a prediction, then a COMMIT      the prediction of the old set is not loaded at the
                                                   subframe 9 strobe when ``hresetn`` falls at least 4
                                                   ``clk`` cycles before it, even if the new set is
                                                   valid by then; the NCO keeps its words for one
                                                   frame (section 5.3)
START and STOP in one write                        STOP
START while windows run                            no effect
STOP during a search                               search completes, window abandoned, no peak record
command while STATUS.CLK_RESET is 1                ERROR response, nothing issued
``result_ready`` low when a record is made         record queued if it fits, else dropped whole
update of a bank word while its last update is     the update adds to the forwarded sum, so every update
still in the pipeline                              of the word counts exactly once
W1C write in the cycle an IRQ_STATUS bit sets      the bit stays set
=================================================  =========================================================

4.3 STATUS
----------

STATUS is read-only. Its fields are given in the table below.

=====  =================  ==============================================================
Bit    Name               Meaning
=====  =================  ==============================================================
0      CLK_RESET          the ``clk`` domain is in reset, as seen in the ``hclk`` domain
1      CONFIG_VALID       the ``clk`` domain holds a committed configuration
2      TIME_VALID         a GNSS epoch has been seen since the last reset of ``clk``
3      RUNNING            windows are enabled, that is START has acted and no STOP, no
                          reset and no window that ended with CONTROL.CONTINUOUS at 0
                          has come since
4      SEARCHING          a search is in progress
5      COMMIT_PENDING     a COMMIT has not been acknowledged yet
6      RESULT_OVERFLOW    a record was dropped, cleared with IRQ_STATUS.RESULT_OVERFLOW
10:8   CAPTURE            index m of the last completed capture
=====  =================  ==============================================================

Bits 1 to 4 are copied from the ``clk`` domain through synchronizers and may
lag it by up to 4 ``hclk`` cycles. Bits 10 to 8 arrive with the capture
report by handshake and may lag by up to 6 ``hclk`` cycles.

4.4 Interrupt
-------------

``irq`` is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. It is driven by
a register in the ``hclk`` domain.

5 Resets
========

5.1 Reset inputs
----------------

``hresetn`` follows the AMBA convention. It is asserted asynchronously and
released synchronously to ``hclk``. ``rst_n`` is asserted asynchronously and
may be released at any time. It is released inside the engine through a
two-stage synchronizer on ``clk``. In test mode the synchronizer is bypassed.
The minimum lengths are given in the table below.

===========  ==============  ============================================================
Reset        Minimum length  What it must clear
===========  ==============  ============================================================
``rst_n``    100 ns          the ``clk`` domain, and the ``hclk`` side of every crossing,
                             which sees the reset through a two-stage synchronizer
                             (4 ``hclk`` cycles and 2 ``clk`` cycles, rounded up)
``hresetn``  2 ``hclk``      the ``hclk`` domain, and the ``clk`` side of every crossing,
             cycles          which sees the reset through a two-stage synchronizer
===========  ==============  ============================================================

Both clocks must run during a reset for its far-side effects to occur.

5.2 Reset of the clk domain alone
---------------------------------

While ``rst_n`` is low, every ``clk`` register but the report registers is
cleared, the sample outputs and ``result_valid`` are 0, samples are not
accepted and the result queue is empty. The ``hclk`` side sees the reset within 3 ``hclk`` cycles and then
clears its side of every crossing synchronously: a pending COMMIT is
cancelled, and a transfer held for it completes: a held staged write
completes OKAY and is kept, and a held COMMIT gets ERROR. From then until the
``clk`` domain leaves reset, STATUS.CLK_RESET is 1 and writes to CMD get ERROR.
After the reset the configuration is invalid until the next COMMIT and the
GNSS time is invalid until the next epoch strobe. Registers of the ``hclk``
domain, the staged registers among them, keep their values.

A report on its way to the ``hclk`` domain when ``rst_n`` asserts (a
completion, a peak, NCO words, a GNSS epoch or an overflow) reaches
SEARCH_CYCLES, STATUS.CAPTURE, PEAK_CELL, PEAK_METRIC, the NCO registers,
GNSS_TAG and IRQ_STATUS whole, or is lost. The report registers of the
``clk`` side have no reset and change only when a report is sent, so a reset
never changes a report that the ``hclk`` side can still take. The ``hclk``
side takes a report at the fourth ``hclk`` edge after the ``clk`` edge that
sends it. The report is lost if ``rst_n`` falls before the second of these
four edges, and is taken whole if it falls after it. For a fall close to that
edge, and when the report's synchronizer resolves late, the synchronizers
decide. A GNSS epoch strobe taken at ``clk`` edge e sends its report at edge
e + 3 when no earlier report waits for its acknowledge.

Samples at the first and second rising edges of ``clk`` after ``rst_n``
rises are ignored, and samples from the fourth edge on are accepted. Whether
a sample at the third edge is taken depends on the synchronizer. Commands are accepted once STATUS.CLK_RESET reads 0, at most 4
``hclk`` cycles after the ``clk`` domain leaves reset.

5.3 Reset of the hclk domain alone
----------------------------------

While ``hresetn`` is low, every ``hclk`` register is cleared, ``irq`` is 0 and
``hreadyout`` is 1. The ``clk`` side sees the reset within 3 ``clk`` cycles
and then clears its side of every crossing synchronously, marks the
configuration invalid and stops windows as STOP does. The sample path keeps
running with its NCO words, and a search in progress completes with its
completion record on the result port. The next COMMIT makes the configuration
valid again.

The NCO load is decided at the subframe 9 strobe. A prediction of the set
that the reset invalidated is not loaded when ``hresetn`` falls at least 4
``clk`` cycles before the edge that takes that strobe, whether the predictor
was still running or had finished, and even when a set committed after the
reset is valid at the strobe. The NCO then keeps its words for one more
frame, and the next subframe 8 strobe predicts the new set. When ``hresetn``
falls less than 3 cycles before that edge, or after it, the prediction is
loaded with sample 0 of subframe 9, and between 3 and 4 cycles the
synchronizer decides. Such words come from a set that was copied whole before
the reset, while NCO_FREQ_HI, NCO_FREQ_LO and NCO_RATE read 0 from the reset
until the next prediction ends. A prediction that finishes after the reset
has ended still writes its words into NCO_FREQ_HI, NCO_FREQ_LO and NCO_RATE,
so these can show words that the NCO did not load.

A transfer in the first ``hclk`` cycle after ``hresetn`` rises is accepted.

5.4 Both resets
---------------

When both resets are asserted together, both domains clear, and after both
are released the engine is in the same state as after power-up.
