=================================
Run mutants_1: first mutant draw
=================================

1 Setup
=======

``signoff run signoff/ntn_sync_engine.toml --only mutants,coverage`` on the
RTL and testbench of commit ``157b5cc`` (ten testbench runs). It took
11 min 40 s.

2 Result
========

Coverage passed (lines, branches and toggles over all runs). The mutant bar
failed: 19 of 30 mutants over all modules were caught, against 26, with 2
more proved equivalent. The control-logic draw met its bar. The survivors
are given in the table below with the test that each calls for.

===  ====================================================  ==============================================
No.  Mutant                                                Test needed
===  ====================================================  ==============================================
0    bank 1 first update of a window does not overwrite    two windows, the second checked exactly
3    result queue slot bit 27 stuck at 0                   exact record words while the port is stalled
7    frame strobe ignored in the subframe 9 decode         a short frame whose strobe falls on subframe 9
8    bank 2 ramp select inverted in the crossbar           a peak at frame offset 2
10   lane 2 product register without reset                 a reset in mid-search, then an exact window
12   bit 24 of the cycles since the GNSS epoch             over 2^24 cycles after an epoch
17   bank 4 clock gate enable stuck at 1                   none at the ports (power only)
20   bank 7 busy left out of the pipeline-busy OR          exact search cycle count
21   reset synchronizer first stage stuck at 1             no sample taken in the first two edges
22   bank 1 sweep address latch disabled                   a peak at frame offset 1
25   root wrap compare at 127 instead of 126               a true cell in 252 to 255
===  ====================================================  ==============================================

The interface document now states that samples at the first two edges after
``rst_n`` rises are ignored, which makes mutant 21 visible at the ports.

3 Second draw
=============

The testbench gained a two-window case (``test=continuous``: cell 253 at
offset 1, then cell 402 at offset 2, both resets in mid-search, a short
frame, and a stall that fills the result queue) and a check that no sample
is taken in the first two edges after ``rst_n`` rises. The same command on
commit ``801ed35`` caught 26 of 30 mutants over all
modules (bar 26) and 16 of 20 in control logic (bar 14). The table below
gives the survivors left.

=================================================  ==========================================================
Mutant                                             Why no test at the ports reaches it
=================================================  ==========================================================
lane 2 product register without reset              the stale value is overwritten before any pass uses it,
                                                   tried with resets in and after a search
root wrap compare at 127 instead of 126            at LANES = 4 no pass base reaches 126, so it looks
                                                   equivalent there; the bench cannot change LANES
bit 24 of the cycles since the GNSS epoch          needs over 2^24 cycles after an epoch
bank 4 clock gate enable stuck at 1                power only
extractor restart with a stuck valid (control)     not attempted
peak_taken window-state term (control)             needs STOP during the sweep, whose outcome the interface
                                                   does not yet state
peak compare offset without reset (control)        needs a reset in mid-sweep, likely unobservable
result queue slot clearing (control)               shows only on ``result_data`` while ``result_valid`` is 0
=================================================  ==========================================================

The main bar is met with no margin. A change of the RTL that adds mutants
can move the draw, so the bar is checked again at every landing.
