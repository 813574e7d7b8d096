==================================================
Run signoff_7: make signoff and release 1.1
==================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--release`` ran in one piece in a fresh clone
of commit ``21ef740``, with the locked limits copied beside it
(``signoff lock``: LOCK PASS), an empty build folder, an empty pending
list and the installed tools, at six threads a revision, from 11:15 to
13:12 UTC on 2026-12-27. The commit holds release 1.1's RTL (F1 fixed), the
change stage, release 1.0's archived layouts, the views and the record of
run ``eco_change_2``.

2 Layout
========

``make signoff`` synthesized the current RTL (61,972 cells, the same
netlist as run ``eco_change_2``), unpacked release 1.0's databases,
netlists and scan order from ``release/1.0`` against their sums, extracted
the release's parasitics, and ran the change stage of both revisions side
by side. The stage repeated run ``eco_change_2`` to the byte: the DEF of
each change step, the final databases and netlists of both revisions and
the LEF and the three timing models of each are equal to those of the
working build, whose views are the committed ones. In B the sizing step
again grew the same two buffers::

    eco_change: place17894                   sg13g2_buf_1       -> sg13g2_buf_2       +0.1165 ns on _104634_/D
    eco_change: place17769                   sg13g2_buf_1       -> sg13g2_buf_2       +0.1592 ns on _104620_/D
    eco_change: 2 cells sized in place, setup -0.0017 -> 0.0208 ns

The change step took 29.4 minutes (A) and 30.3 minutes (B), and the whole
layout of B, sizing and views included, one hour.

3 Verdict
=========

Both revisions sign off, from ``make signoff`` itself::

    SIGNOFF PASS ntn_sync_engine-a: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ntn_sync_engine-b: 32 passed; not applicable: levels, faults
    signoff: PASS

Sign-off's ``rebuilt`` check found the committed LEF and timing models of
both revisions equal to the rebuilt ones, and its ``record`` check held
every main figure within 2% of ``runs/signoff.csv``. Its ``frozen`` check
found ports, placement, pins, pin order and outline of each revision
unchanged against that revision's release 1.0 database, with no exception
listed. ``equiv`` proved each final netlist against the current RTL's
synthesized netlist and ``rtl`` against the fixed RTL, so revision B is
shown to be revision A's netlist by both being proved against the same
RTL and the same synthesized netlist. The release's DRC ran the kit's 590
main rules. The project's own scripts, the view checks and the pin
comparison passed::

    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof, spare-check)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/a/views)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/b/views)
    utilization: PASS (49.16 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (55.38 %, revision b limit 54.5 to 55.5 %)
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

Release 1.1 is commit ``21ef740`` (local tag ``v1.1``).

4 Extra DRC rules
=================

A release of over 10,000 cells leaves out the kit's extra DRC rules. They
ran with the main rules on the working build's GDS files of run
``eco_change_2`` in runs of their own (``signoff run --only drc``), whose
final databases are byte for byte this run's. Both passed with no marker::

    PASS  drc          3 of 3 items passed, 4375 s        (A: 862 KLayout rules)
    PASS  drc          3 of 3 items passed, 4339 s        (B: 862 KLayout rules)

5 Figures
=========

The figures of release 1.1 against release 1.0 (run ``signoff_6``) are
given in the table below.

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 1.0
==========================================  ===================  ===================
setup, worst corner and mode, A / B         +0.0516 / +0.0268    +0.0517 / +0.0175
hold, fast corner, A / B                    +0.0459 / +0.0496    +0.0458 / +0.0496
worst capacitance, A / B (limit 64 fF)      54.21 / 60.73 fF     54.21 / 60.68 fF
port registers from the mean, slow, A / B   0.277 / 0.327 ns     0.276 / 0.326 ns
clock slew, typical, A / B                  73.6 / 95.8 ps       73.6 / 95.8 ps
IR drop VDD, VSS, A                         0.039%, 0.042%       0.039%, 0.042%
IR drop VDD, VSS, B                         0.054%, 0.085%       0.054%, 0.085%
power, workload run, A / B                  41.89 / 43.89 mW     41.80 / 43.79 mW
placed cells, A / B                         76,504 / 76,455      76,041 / 75,992
utilization, A / B                          49.16% / 55.38%      48.83% / 55.02%
cells added / removed / moved, A            463 / 0 / 0          \-
cells added / removed / resized / moved, B  463 / 0 / 2 / 0      \-
nets with changed wires (frozen), A / B     500 / 525            \-
DRC and LVS, A and B                        clean                clean
==========================================  ===================  ===================

6 Not run or open
=================

* Density rules were not checked, as in every run of this project.
* The held registers lie up to 182 um from what they connect to, and the
  change stage's retry after DRT-1231 would stop instead of retrying
  (README, open list). Neither affected this run.
