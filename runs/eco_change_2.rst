==================================================================
Run eco_change_2: release 1.1 layouts from the change stage
==================================================================

1 Setup
=======

This run built release 1.1's layouts of both revisions with ``make final
views`` at commit ``336d743`` (the change stage of the Makefile), in the
working build on 2026-12-27, at the stage's pinned six threads, and signed
them off with ``signoff run --record`` on every check but ``drc`` (commit
``21ef740`` holds the views and the record). The kit's DRC deck with its
extra rules ran on the same GDS files in runs of their own. The stage
starts from release 1.0's archived databases (``make release-1.0-unpack``)
and extracts their parasitics again, which gave the release build's SPEF
to the byte but for the date line.

Two tries came first. In the first, the spare cells' supply pins were on
no net, because ``global_connect`` skips ``dont_touch`` cells, and
sign-off's ``grid`` check failed on 680 pins (``ir`` then could not count
their current). The stage now releases them around ``global_connect`` and
stops if a supply pin is left open; that check, run alone on the first
try's database with ``global_connect`` made a no-op, stopped on the same
680 pins. The first try also showed the port
budget reference moving, as below. Both revisions were built again from
scratch for this run.

2 The reference register
========================

The constraints count the port budgets from the register nearest the mean
clock arrival. In revision B one of the 32 new registers,
``eco_fix_ramp_held_rate0_0``, became that register, with its clock 30 ps
later than release 1.0's ``_080163_``, so every input path lost 30 ps.
The ``result_ready`` input fell from +0.0291 ns to -0.0017 ns in the flow,
and to +0.0047 ns in sign-off (``--only timing`` on the first try). The
change stage picks the reference when it reads the constraints, before the
new registers exist, and OpenSTA can't replace a reference pin in a
session, so the stage now times the routed change in a session of its own
and sizes cells on the worst path in place while setup is below 0.02 ns
or the release's figure. In B two buffers of the ``result_ready`` path and
of a neighbouring one grew, each into the fill beside it:

========================  ================  ================  ==============
Cell                      Release 1.0       Release 1.1       Gain on path
========================  ================  ================  ==============
``place17894``            ``buf_1``         ``buf_2``         +0.1165 ns
``place17769``            ``buf_1``         ``buf_2``         +0.1592 ns
========================  ================  ================  ==============

Their four nets were routed again. Revision A's reference stays where it
was, and nothing was sized.

3 Result
========

The figures below are the change stage's and sign-off's. Cells added count
the change's 123 cells and the 340 spare cells.

=============================================  ===================  ===================
Figure                                         A                    B
=============================================  ===================  ===================
change's cells added (32 flops, 9 mux2,        123                  123
23 nand2, 23 o21ai, 14 inv, 22 buffers)
spare cells added (20 clusters)                340, 5,116.6 um2     340, 5,116.6 um2
cells removed / resized / moved (sign-off)     0 / 0 / 0            0 / 2 / 0
nets routed again (stage)                      258                  261
nets with other wires (sign-off)               500                  525
largest move of a held register                141.5 um             181.9 um
flow, setup / hold, extracted                  +0.0514 / +0.0460    +0.0204 / +0.0496
sign-off setup (worst corner and mode)         +0.0516 ns           +0.0268 ns
sign-off hold (fast corner)                    +0.0459 ns           +0.0496 ns
placed cells                                   76,504               76,455
utilization (``make utilization``)             49.16%               55.38%
power, workload run                            41.89 mW             43.89 mW
IR drop, VDD / VSS                             0.039% / 0.042%      0.054% / 0.085%
router violations, antennas                    0, 0                 0, 0
stage run time (change, sizing)                34.6, 1.8 min        35.1, 16.2 min
=============================================  ===================  ===================

Release 1.0's figures in run ``signoff_6`` were setup +0.0517 ns (A) and
+0.0175 ns (B), hold +0.0458 ns and +0.0496 ns, 76,041 and 75,992 placed
cells, 48.83% and 55.02%, and 41.80 mW and 43.79 mW. The stage ran two
revisions and the first sign-off side by side, which made it slower than
at six threads alone.

Sign-off passed 30 checks in each revision, ``drc`` left out: ``frozen``
(ports, placement, pins, pin order and outline against each revision's
release 1.0 database, no exception), ``equiv`` against the new synthesized
netlist, ``rtl`` against the fixed RTL, ``lvs``, ``routing``, ``antenna``,
``grid``, ``ir``, ``slack``, ``electrical``, ``clocks``, ``gatesim``,
``bench``, ``coverage`` and ``mutants`` among them. Lines from A's run::

    PASS  frozen       5 of 5 items passed, 617 s
    PASS  equiv        6 of 6 items passed, 1748 s
    PASS  rtl          6 of 6 items passed, 2178 s
    SIGNOFF PARTIAL ntn_sync_engine-a (not signed off): 30 passed; not applicable: levels, faults, record; not run: drc

The project's own checks passed on both (``make check-feed-points
own-checks check-views``): GDS layers, utilization, the four-state reset
simulation, the scan shift through all eight chains with chain 3 at 1,235
flip-flops, the bank proof, the spare-cluster check (every logic cell
within 301 um in A and 303 um in B of a cluster's centre, limit 320 um,
seen to fail at a limit of 100 um), the feed points and the views.
``make compare-pins`` passed (222 terminals, east pins moved by -297.6 um).

4 Open
======

* The kit's extra DRC rules ran in runs of their own (``--only drc``); the
  results are given in the release run's record.
* Legalization put the held registers up to 141.5 um (A) and 181.9 um (B)
  from the centre of what they connect to, since the rows near the ramp
  logic are full. Their paths have over 1.5 ns of slack.
* ``scripts/eco_patch.py --check`` (``make change-check``) was not run in
  this run; sign-off's ``equiv`` covers the same comparison.
