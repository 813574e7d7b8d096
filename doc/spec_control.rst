=====================================================
ntn_sync_engine: Control, Crossings and Result Port
=====================================================

1 Design
========

The control part of the engine consists of the register slave ``ahb_regs``
on ``hclk`` and the sequencer ``capture_sequencer``, the GNSS time base
``gnss_timebase`` and the result queue ``result_port`` on ``clk``. The two
clocks are asynchronous. Every signal that passes between them goes through
one of three synchronizer modules, and nothing else in the RTL samples a
signal of the other domain. The clock gates, SRAMs and synchronizers are
reached only through the wrappers listed below.

=================  ==========================================================
Wrapper            Content
=================  ==========================================================
``sync_bit``       two flip-flops, reset value set by a parameter
``toggle_sync``    two synchronizer stages, one delay stage, one edge stage
``reset_sync``     asynchronous assertion, release through two flip-flops,
                   bypassed while ``test_mode`` is 1
``clock_gate``     kit cell ``sg13g2_slgcp_1``, enable latched while the
                   clock is low, ``scan_en`` forces the clock on
``sram_512x64``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``, bit mask all ones,
``sram_256x32``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``A_DLY`` = 1 and
                   every BIST input inactive
=================  ==========================================================

2 Clock domain crossings
========================

2.1 Schemes
-----------

Single status levels cross through ``sync_bit``. Events cross as a toggle
through ``toggle_sync`` on the receiving side, which turns each change of
the toggle into a one-cycle pulse. Multi-bit values cross by a request and
acknowledge handshake: the sender loads its data registers and flips the
request toggle on the same edge, and keeps both unchanged until the
acknowledge toggle returns. The receiver samples the data only on the
request pulse, at least three of its own edges after the data settled.

There are three handshakes. The command channel carries START and STOP
from ``hclk`` to ``clk``. The COMMIT channel makes the ``clk`` domain copy
the staged registers, which are the held data of that channel. The report
channel carries every result from ``clk`` to ``hclk`` with a flag per field.

2.2 Crossing list
-----------------

The table below lists every signal that crosses between the domains.

=========================  =========  ====================================  ==============================
Signal                     Direction  Purpose                               Scheme
=========================  =========  ====================================  ==============================
``clk`` domain reset       to hclk    STATUS.CLK_RESET, clears hclk side    ``sync_bit`` without reset
``hresetn``                to clk     clears clk side, stops windows        ``sync_bit`` without reset
``config_valid``           to hclk    STATUS.CONFIG_VALID                   ``sync_bit``
``time_valid``             to hclk    STATUS.TIME_VALID                     ``sync_bit``
``running``                to hclk    STATUS.RUNNING                        ``sync_bit``
``searching``              to hclk    STATUS.SEARCHING                      ``sync_bit``
CONTROL.CONTINUOUS         to clk     next window after the sweep           ``sync_bit``
``command_toggle``         to clk     command request                       ``toggle_sync``
``command_start/stop``     to clk     command bits                          held under the command handshake
``command_ack_toggle``     to hclk    command acknowledge                   ``toggle_sync``
``commit_toggle``          to clk     COMMIT request                        ``toggle_sync``
staged registers (15)      to clk     configuration set                     held under the COMMIT handshake
``commit_ack_toggle``      to hclk    copy done                             ``toggle_sync``
``report_toggle``          to hclk    report request                        ``toggle_sync``
``report_flags``           to hclk    which fields are new                  held under the report handshake
completion fields          to hclk    SEARCH_CYCLES, STATUS.CAPTURE         held under the report handshake
peak fields                to hclk    PEAK_CELL, PEAK_METRIC                held under the report handshake
NCO words                  to hclk    NCO_FREQ_HI, NCO_FREQ_LO, NCO_RATE    held under the report handshake
epoch tag                  to hclk    GNSS_TAG                              held under the report handshake
``report_ack_toggle``      to clk     report acknowledge                    ``toggle_sync``
=========================  =========  ====================================  ==============================

Bits 1 to 4 of STATUS lag the ``clk`` domain by at most 3 ``hclk`` edges.
STATUS.CAPTURE and the result registers arrive with a report, which takes at
most 2 ``clk`` cycles and 4 ``hclk`` edges (100 ns) from the completion.

The report flags are COMPLETION (bit 0), PEAK (bit 1), NCO (bit 2), GNSS
(bit 3) and OVERFLOW (bit 4). A completion flag sets IRQ_STATUS.CAPTURE_DONE,
a peak flag WINDOW_DONE and an overflow flag RESULT_OVERFLOW. Events that
come while a report is in flight are collected and sent together in the
next report, and each field is read from its source when that report
starts. The sources hold their values for much longer than one handshake.

2.3 Command channel
-------------------

A CMD write marks START or STOP as pending and never waits. STOP clears a
pending START, and a START after a pending STOP leaves both bits set. The
``clk`` side applies STOP before START, so the order of two writes is kept
while a single write with both bits set gives STOP. Commands are counted
once each, however closely they follow each other.

3 Resets
========

3.1 Reset paths
---------------

``hresetn`` clears the ``hclk`` registers directly, without a synchronizer,
so a transfer in the first ``hclk`` cycle after its release is taken.
``rst_n`` passes ``reset_sync`` and then clears the ``clk`` registers, all
but the report flags and fields (section 3.3). Each domain also watches the
reset of the other through a ``sync_bit`` that has no reset of its own, so
it keeps tracking through a reset of its own domain. While the far reset is seen, the near side of every crossing is
cleared synchronously to the near clock and every ``toggle_sync`` is
cleared and its pulse masked. No asynchronous clear from the other domain
reaches a register, so ``hreadyout`` only changes on ``hclk`` edges.

3.2 Why a toggle at reset is never taken as an event
----------------------------------------------------

A reset drops the toggles of its domain to 0 at once. On the far side that
edge needs three edges to reach the edge detector (two synchronizer stages
and the delay stage), while the reset needs at most three edges to be seen
through its two stages, one of which may be lost to metastability. The
mask therefore covers the edge in the worst case, and the receiver is
cleared to 0, which is the reset value of the sender.

The far side must also clear its own senders before the reset domain
starts to listen again. The table below derives the margins from the
minimum reset lengths of the interface document.

===================  ==============================  ===============================  ========
Reset                Far side cleared after          Reset domain listens after       Margin
===================  ==============================  ===============================  ========
``rst_n``, 100 ns    4 ``hclk`` edges, 83.3 ns       release + 2 ``clk`` edges,       24.9 ns
                                                     108.2 ns
``hresetn``, 2       4 ``clk`` edges, 32.6 ns        release + 1 ``hclk`` edge,       29.9 ns
``hclk`` cycles                                      62.5 ns
===================  ==============================  ===============================  ========

3.3 Reset of the clk domain alone
---------------------------------

The ``hclk`` side sees the reset within 3 ``hclk`` edges. It then clears the
command and COMMIT channels and the report acknowledge. A pending COMMIT is
cancelled, so a staged write held for it completes and is written, and a
held CMD write completes with an ERROR response and issues nothing. A CMD
write whose data phase sees STATUS.CLK_RESET at 1 gets ERROR. A command
taken in the 3 ``hclk`` cycles before the reset is seen is lost with the
rest of the ``clk`` state. The configuration, TIME_VALID and the result
queue are cleared by the reset itself.

The report flags and fields have no reset and change only when a report is
sent. The ``hclk`` side can take a report up to the edge before the one at
which its mask acts, so a reset then leaves the report whole, and a report
is either taken whole or lost. Its toggle is cleared like the others, and
the receiver's mask covers that edge (section 3.2).

3.4 Reset of the hclk domain alone
----------------------------------

The ``clk`` side sees the reset within 3 ``clk`` edges. It then stops windows
as STOP does, marks the configuration invalid, drops a COMMIT waiting for
the predictor, and clears the report channel. Results made while the
``hclk`` domain is in reset are not reported to it, but the result port
still carries them. A predictor run in progress completes. The prediction's
ready flag is cleared in every cycle in which CONFIG_VALID is 0, and a new set
is copied only after a run ends. A prediction whose set was invalidated,
finished or not, is therefore dropped when CONFIG_VALID has fallen before the
cycle in which the subframe 9 strobe is at the port, even when software
commits a new set before that strobe. The limit on ``hresetn`` that follows
from the synchronizer is given in "ntn_sync_engine: Ports and Registers",
section 5.3. A load armed at the strobe goes ahead whatever the ``hclk``
domain does after it.

4 Register port
===============

The slave decodes the address phase into a register index and an error
flag, and answers in the data phase. Read data comes from the register
selected by the registered index, so a read that follows a write to the
same register returns the new value without a wait state. A transfer with
``hsize`` other than 2, an unaligned address or an address without a
register gets the two-cycle ERROR response.

A write to a staged register, or a CMD write with bit 2 set, is held with
``hreadyout`` low while STATUS.COMMIT_PENDING is 1. The COMMIT bit is only
known in the data phase, so ``hwdata[2]`` reaches ``hreadyout`` through two
gates. That path is timed against the port budgets, which leave it 2.0 ns
(20.83 ns less 9.4 ns in and 9.4 ns out). A CMD write without COMMIT never
waits, and a CMD write with COMMIT is held as a whole, its START or STOP
included.

``irq`` is a register loaded with the OR of the next values of IRQ_STATUS
AND IRQ_ENABLE, so it follows a set or a clear in the same edge as the
status bit. EPOCH_TAG keeps 24 bits and reads 0 above them.

5 Sequencer
===========

5.1 Frame tracking
------------------

The timer strobes, the GNSS strobe and ``sample_in_valid`` are registered on
entry. A frame strobe sets the subframe number to 0, and every other
subframe strobe adds 1. Nothing is captured or predicted before the first
frame strobe after a reset. A sample taken in the same cycle as a subframe
strobe is sample 0 of the new subframe, as in the rotator. The strobe that
ends subframe 9 is the next subframe strobe, with or without a frame strobe.

5.2 Windows
-----------

The window states are given in the table below.

==========  ====================================================================
State       Behaviour
==========  ====================================================================
IDLE        a frame strobe starts a window if RUNNING, CONFIG_VALID and
            TIME_VALID are 1 and no sweep is in progress
ACTIVE      frame m of the window, subframe 9 of frame m is capture m, and a
            completed capture 7 moves to FINISH
FINISH      after the search of capture 7 the sweep starts, and the peak
            record ends the window
==========  ====================================================================

A capture is complete when its subframe held 1,920 samples by the strobe
that ends it. A capture that is not complete, or a frame strobe that ends a
frame without a complete capture, breaks the frame numbering of the window.
The window is then dropped without a peak record, and a new window may
start at that same frame strobe. STOP, and a reset of ``hclk``, return to
IDLE at once. A capture still being received is dropped, a search already
started completes with its completion record, and the result of a sweep
in progress is discarded.

5.3 Search launch and cycle count
---------------------------------

The search of capture m is launched by the strobe that ends subframe 9 or
by the extractor's ``extract_done``, whichever comes later, and
``search_start`` is the registered launch. When ``extract_done`` comes
later, ``search_start`` is high in the cycle after it. When the strobe comes
later, the capture is marked complete at the edge after the one that took
the strobe, the launch follows in the next cycle, and ``search_start`` is
sampled at the third edge after the one that took the strobe. With the
search schedule of N edges from that sample to the last bank write, the
count is N + max(3, 38 - d) for a strobe d cycles after the last sample of
subframe 9: N + 22 for the bench's compressed frames (d = 16) and N + 3 at
the sample rate (d = 48). The RE buffer swaps halves at the launch, and the
ramp rotator takes RAMP_RATE at ``search_start`` for the whole search. The cycle count is the number of ``clk`` edges from the
edge that took the strobe to the edge of the last bank write, which is the
edge that ends the last cycle with ``pipeline_busy`` at 1. It saturates at
65,535. The completion record and SEARCH_CYCLES carry this count, and the
record is queued when the search controller reports ``search_done``,
2 cycles after the last bank write at the earliest.

5.4 Prediction and NCO load
---------------------------

The predictor starts one cycle after the registered subframe 8 strobe when
CONFIG_VALID and TIME_VALID are 1 and no run is in progress. ``gnss_cycles``
then equals the distance between the edges that took the epoch strobe and
the subframe 8 strobe. A subframe 8 strobe during a run starts none. The
configuration copy waits while the predictor is busy or being started,
because the predictor reads the set during its whole run. The NCO load
request is formed from the subframe 9 strobe at the port, in the cycle
before the rotator registers it, when a prediction has finished since the
last predictor start and CONFIG_VALID has been 1 from that start to the
strobe. A run that a second subframe 8 strobe found in progress is
therefore loaded at the next subframe 9 strobe, and a prediction that
finishes after the subframe 9 strobe is not loaded.

``capture_enable`` is the capture flag delayed by 5 cycles, so that it rises
before the extractor sees sample 0 of subframe 9 through the rotator and
falls after its last sample.

6 Clock gating
==============

The table below gives the enable of each clock gate. Each enable is a
register output or an OR of register outputs, and each gated pipeline gets
one more edge after its work ends so that its valid flags return to 0
before the clock stops.

======================  ==============  ====================================================
Gate                    Count           Enable
======================  ==============  ====================================================
lane                    LANES           search start, search active, one cycle after done
ramp rotator, crossbar  1               as the lanes
bank pipeline           8               as the lanes for banks of the parity of capture m,
                                        and sweep start, sweep busy, one cycle after it
predictor               1               start, busy, done
extractor               1               capture flag, ``capture_enable``, busy, done
======================  ==============  ====================================================

Capture m updates banks ``(2k - m) mod 8`` only, which share the parity of m,
so the other four bank pipelines stay off during its search. The engine is
therefore gated off between subframes 9 apart from the sample path, the
search controller, the sequencer and the register port.

7 Result port
=============

The queue holds 4 words in a shift register whose first word drives
``result_data`` directly from a flip-flop. The free space for a new record is
taken before a word that leaves in the same cycle. When a completion and a
peak record are made in the same cycle, the completion record is queued
first, and each record is kept or dropped on its own. ``overflow_event``
pulses one cycle after a dropped record.

8 Verification
==============

The unit testbenches in ``tests/units`` run on Verilator with
``--binary --timing``. ``result_port_tb`` checks the queue against a
reference queue during a stall of 8 frames, whole-record drops, a
simultaneous push and 20,000 cycles of random traffic. ``crossing_tb``
connects ``ahb_regs``, ``capture_sequencer``, ``gnss_timebase`` and
``result_port`` with simple stand-ins for the datapath. It checks the reset
values, every ERROR case, zero-wait reads and writes, held writes and held
COMMITs, a COMMIT during a predictor run, one window with its reports and
interrupt, an IRQ_STATUS bit that sets in the cycle of its W1C write, a
clk reset with a staged write held, CMD during a clk reset,
an access in the first ``hclk`` cycle after ``hresetn`` and after
STATUS.CLK_RESET clears, and each reset alone and both together at their
minimum lengths at 40 offsets across a CMD or COMMIT handshake.
``top_smoke_tb`` runs one window through the linked top.

Zero-delay simulation has no metastability, so the benches cannot show the
need for the delay stage and the mask of ``toggle_sync``. Removing either
still passes the benches, and section 3.2 carries that argument.
