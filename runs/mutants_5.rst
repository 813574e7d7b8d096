=====================================================
Run mutants_5: frames without subframe 9 in a window
=====================================================

1 Fault
=======

A one-line fault in the capture sequencer passed every test of continuous
integration at commit ``a2264fc``. It inverts the condition that marks the
frame's capture as complete::

    old: if (capture_complete) begin
    new: if (!(capture_complete)) begin

``frame_captured`` is then set at every edge without a complete capture,
so a frame strobe always finds the frame captured. A frame strobe that
ends a frame without subframe 9 no longer drops the window
("ntn_sync_engine: Control, Crossings and Result Port", section 5.2). The
window counts the empty frame as one of its eight, and the next complete
capture carries the wrong index in its completion record.

The testbench had no frame without subframe 9 while a window was active.
The cut captures of ``short_capture`` are dropped by the other condition
(a capture that is not complete), and the frame 8 without subframe 9 of
``continuous`` falls while its window is in FINISH.

2 Test
======

``short_capture`` goes on after its two cut captures with three frames
that end without subframe 9, each followed by a complete capture:

- a frame without subframe 9 as frame 0 of a window,
- one as frame 1, after a complete capture 0,
- one as frame 0 of a window that START opens after a capture 0 ended by
  an eleventh subframe strobe and STOP.

The second placement reaches the clear of ``frame_captured`` at a frame
advance, and the third the clear at a window start, since the eleventh
strobe sets ``frame_captured`` and STOP leaves it set. The run now expects
five completion records, each with capture 0. The change is in the tree's
testbench, which every change's copy takes before its patch, and the three
patches' context lines around the run's row in the testbench description
were brought up to date. The patched copies differ from the earlier ones
only in these lines.

3 Results
=========

The fault and three further one-line probes of the same register were
built into a copy of the tree, and sign-off's bench check (``signoff run
signoff/ntn_sync_engine.toml --only bench``) was run with the testbench of
``a2264fc`` and with the new one. The results are given in the table
below.

=====================================  ==========  ==================================================
Fault in ``capture_sequencer``         Old bench   New bench
=====================================  ==========  ==================================================
line 335, the fault above              passes      fails: complete capture 2 has index 1
line 367, no clear at a frame advance  passes      fails: complete capture 3 has index 2
line 348, no clear at a window start   passes      fails: complete capture 4 has index 1
line 363, no clear at a restart        passes      passes
=====================================  ==========  ==================================================

The fault of line 335 also fails the new bench on the latest change's copy
of the sources (``signoff run signoff/ntn_sync_engine.report_hold.toml
--only bench``), with the same line. The clear at a restart cannot be shown
by any output. A window is dropped and restarted only at a capture that is
not complete or at a frame strobe with ``frame_done`` at 0. In both cases
``frame_captured`` is already 0, because it is set only by a complete
capture in the current frame of the window, and a frame has one subframe 9.

On the correct RTL all twelve runs pass, on the tree and on the copy.
``short_capture`` now plays 377,971 ``clk`` cycles instead of 179,175. The
twelve runs took 27.3 s together on the tree, of which ``short_capture``
took 1.7 s, with layout runs on the same machine.

4 Front-end checks
==================

Sign-off's front-end checks on the latest change's copy (``signoff run
signoff/ntn_sync_engine.report_hold.toml --only
lock,design,bench,mutants,coverage -j 4``) all passed with the new bench.
Their figures are given in the table below with those of run
``report_hold_1``.

==================  ==========  =============  ======
Figure              This run    report_hold_1  Bar
==================  ==========  =============  ======
lines               100%        100%           90%
branches            99.90%      99.90%         90%
mutants, all        26 of 30    26 of 30       26
mutants, control    18 of 20    18 of 20       14
bench, twelve runs  45.6 s      49 s           40 s
==================  ==========  =============  ======

The survivors are those of run ``mutants_2`` (11, 13, 18, 26 and 91, 97).
Sign-off's draw holds no mutant of ``frame_captured``, so its catch rate
says nothing about the new checks. The bench time was taken beside two
layout runs and is over the command's guide of 40 s, as in run
``report_hold_1`` (a note).

5 Sign-off at the commit
========================

At commit ``5e2641d`` the tree was built from an empty build folder with
the steps of ``make signoff`` run as separate targets: ``make
signoff-start``, each revision's ``make final`` with release 1.1's and
1.2's layouts, then ``make -j 4`` of release 1.3's layout and views, then
``make frozen-checks`` beside ``make signoff-checks
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, and last ``make compare-pins``
and ``make release-check``. The results are given in the table below.

=========================  =======================  =======================
Step                       Revision A               Revision B
=========================  =======================  =======================
layouts, both revisions    00:48 to 02:54 UTC       00:48 to 03:46 UTC
``signoff run --release``  PASS, 32 checks          PASS, 32 checks
gatesim, 24 runs           pass                     pass
bench, twelve runs         49 s                     33 s
setup, hold                +0.0516 ns, +0.0459 ns   +0.0277 ns, +0.0496 ns
own scripts, views, feeds  pass                     pass
frozen checks and goals    pass                     pass
=========================  =======================  =======================

``make compare-pins`` passed (222 terminals, east pins moved by
-297.600 um) and ``make release-check`` found all eight final databases
to be the released ones. Continuous integration's command passed on the
commit in a fresh clone in 21 minutes (12 passed, 0 failed). The kit's
extra DRC rules run only in a record run and were not run here, and the
layouts are byte for byte those on which run ``report_hold_1`` ran them.
