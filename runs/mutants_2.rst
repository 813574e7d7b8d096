===============================================
Run mutants_2: survivors of the sign-off draw
===============================================

1 Setup
=======

``signoff run signoff/ntn_sync_engine.toml --only mutants,bench --out
build/mutants_2 -j 2`` on the frozen RTL, in the working tree on top of
``bd32dd6`` with the testbench changes described below. The later commits
up to ``7c7e00c`` change no RTL, testbench or case file. The draw is the
one of run ``signoff_2``, which the frozen RTL keeps. The machine carried
layout runs at the same time, with a load of 6 to 10 on 15 cores, and the
check took 39 minutes.

2 Survivors
===========

Run ``signoff_2`` left 4 survivors of 30 over all modules and 4 of 20 in
control logic. Each was read against the RTL and the documents. One is now
caught by a new test. The other seven change nothing that a port shows under
the documents, for the reasons given in the table below.

===  ===========================================  ==========================================================
No.  Mutant                                       Outcome
===  ===========================================  ==========================================================
11   lane 2 ``product_m3`` without reset          Equivalent at the ports. The register feeds only the
                                                  lane's residue ring, and the first four terms of every
                                                  pass overwrite all four ring entries before the holding
                                                  registers load.
13   bit 24 of the cycles since the GNSS epoch    Needs 2^24 cycles (136.5 ms) after an epoch, because the
                                                  count restarts at every epoch and reset. At the bench's
                                                  100,000 to 170,000 cycles a second that is 100 to 170 s.
18   bank 4 clock gate enable stuck at 1          Power only. The bank's inputs carry no update and no
                                                  sweep read while its gate would be off.
26   root wrap at 127 instead of 126              Equivalent at every lane count. A base root of exactly
                                                  126 stays 126 in the same row instead of 0 in the next,
                                                  and every lane wraps its own root at 126 to the same root
                                                  and row (pass 63 at LANES = 4).
91   extractor restart without ``rotated_valid``  Equivalent. ``rotated_first`` is formed from the input
     (control)                                    valid and runs beside it through the same rotator
                                                  stages, so it is never 1 without ``rotated_valid``.
92   ``peak_taken`` without the FINISH state      Caught. Run ``result_port`` now stops the second window
     (control)                                    in its sweep and expects no peak record, no WINDOW_DONE
                                                  and unchanged PEAK_CELL and PEAK_METRIC.
97   peak ``compare_offset`` without reset        Equivalent. It is loaded with 0 at every sweep start and
     (control)                                    read only with a metric, which only a sweep makes.
105  result queue slot kept on a pop              Shows only on ``result_data`` while ``result_valid`` is
     (control)                                    0, which the interface leaves open.
===  ===========================================  ==========================================================

The reason given in run ``mutants_1`` for mutant 26, that no pass base
reaches 126 at four lanes, was not right. Pass 63 has a base root of 126
under the change, and the lanes map it back.

3 Tests added
=============

Run ``result_port`` now lets the second window of CONTINUOUS run through
capture 7 and writes STOP 4,000 cycles after its completion record, inside
the sweep ("ntn_sync_engine: Ports and Registers", section 3.1). Up to
16,700 cycles after that record it expects no peak record, and then
IRQ_STATUS.WINDOW_DONE at 0 and PEAK_CELL and PEAK_METRIC at the values of
the first window. START then begins a new window, and the STOP in its first
search is the one that the run made before. Mutant 92 fails the run with the
lines below.

.. code-block:: text

   ERROR at 6983159.5 ns, clk 857882: peak record made by a sweep that STOP interrupted
   ERROR at 6983184.1 ns, clk 857885: AHB read 0x014: expected 0x00000000 (mask 0x00000001), seen 0x00000005
   ERROR at 6983225.8 ns, clk 857890: AHB read 0x020: expected 0x00001470 (mask 0x00001fff), seen 0x00000325

The count of every completion record is now compared with the figure of the
search schedule, and not only with the other captures of a case. The search
takes N = 132 P + 4 (E - 1) + 35 edges from the edge that samples
``search_start`` ("ntn_sync_engine: Search Datapath", section 2), and
``search_start`` follows ``extract_done`` by one cycle ("ntn_sync_engine:
Control, Crossings and Result Port", section 5.3). ``extract_done`` is high
in the cycle after the last RE is written, 36 edges after the edge that took
the last sample ("ntn_sync_engine: Sample Front End", sections 4.3 and 4.5).
Every frame of the bench and of the cases ends subframe 9 with a strobe 16
cycles after its last sample, so the count is N + 22, which is 16,749 at
LANES = 4. Every record of every run equals it on the RTL.

4 Result
========

Both bars are met. The check lines of the run follow, with the text of the
two mutant items from the run's report.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 184 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2332 s
           note: survivor 11 (all): rtl/correlator_lane.sv:253: lanes[2].correlator.product_m3 is never reset
           note: survivor 13 (all): rtl/gnss_timebase.sv:40: bit 24 of the value after 'cycles_since_epoch <= ...
           note: survivor 18 (all): rtl/clock_gate.sv:11: banks[4].bank_gate.enable stuck at 1 at pin GATE ...
           note: survivor 26 (all): rtl/search_controller.sv:75: bit 0 of a constant inverted in 'next_root >= 8'd126' ...
           note: survivor 91 (control): rtl/subcarrier_extractor.sv:39: extractor.rotated_valid stuck at 1 in ...
           note: survivor 97 (control): rtl/peak_tracker.sv:188: peak.compare_offset is never reset
           note: survivor 105 (control): rtl/result_port.sv:58: results.pop stuck at 0 as the condition of ...

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The catch rates before and after are given in the table below.

=======  ==============  ===================  ===================
Draw     Bar             Run ``signoff_2``    This run
=======  ==============  ===================  ===================
all      26 of 30, 85%   26 of 30, 86.7%      26 of 30, 86.7%
control  14 of 20, 70%   16 of 20, 80%        17 of 20, 85%
=======  ==============  ===================  ===================

Every run passes on the RTL, and no test was removed or relaxed.

5 Open items
============

The second window makes run ``result_port`` 7.0 s long instead of 5.1 s.
All runs together took 45 s, against 42 s in the same check before the
change and the 40 s that the bench check asks for. With less load on the
machine the same runs took 32 s of processor time.

The exact figure covers only a subframe 9 whose strobe comes before
``extract_done``, which holds for every capture of the bench. For a later
strobe, "ntn_sync_engine: Control, Crossings and Result Port", section 5.3,
does not fix the edge at which the search starts, and the bench fails a
record of such a capture rather than assume one.

Mutant 105 can be seen only on ``result_data`` while ``result_valid`` is 0.
The RTL drives 0 there once the queue is empty, but "ntn_sync_engine: Ports
and Registers", section 2.5, does not state it. If that value is intended,
the document must say so before a test can check it. Mutant 13 needs a run
of more than 2^24 cycles. Mutants 11, 26, 91 and 97 are equivalent for the
reasons of section 2, which the check's own proof did not settle within its
time.
