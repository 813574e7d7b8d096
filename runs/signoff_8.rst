==================================================
Run signoff_8: make signoff and release 1.2
==================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--release`` ran in one piece in a fresh clone
of commit ``166d6dd``, with the locked limits copied beside it
(``signoff lock``: LOCK PASS), an empty build folder, an empty pending
list and the installed tools, from 20:43 UTC on 2026-12-27 to 01:57:43 UTC on
2026-12-28 (5 h 14 min 38 s). Other work on the machine in that time: a revision B own-scripts run
(four threads) in the first quarter of an hour, and sign-off runs of a
few minutes on another build (two jobs) in the first hour. The commit holds release
1.0's RTL, testbench, model and flow, the changes ``held_rates`` (release
1.1) and ``ready_reset`` (release 1.2) in ``eco/``, the views of release
1.2 and the record of run ``record_1``.

2 Layouts
=========

``make signoff`` synthesized the tree's RTL, built both revisions'
release 1.0 layouts side by side at six threads each, ran the
``held_rates`` stage on them and then the ``ready_reset`` stage (four
threads), and wrote each revision's views. ``make release-check``
found every final database equal to the released one::

    release-check: 1.0 a: build/a/final.odb is the released layout
    release-check: 1.0 b: build/b/final.odb is the released layout
    release-check: 1.1 a: build/eco/held_rates/a/final.odb is the released layout
    release-check: 1.1 b: build/eco/held_rates/b/final.odb is the released layout
    release-check: 1.2 a: build/eco/ready_reset/a/final.odb is the released layout
    release-check: 1.2 b: build/eco/ready_reset/b/final.odb is the released layout
    release-check: PASS (6 databases)

Each release 1.2 database is 0.6 to 0.7 MB smaller than the release 1.1
database that it changes, with the same cells and nets. The metal-only
stage limits global routing to Metal4, so the database's stored GCell grid
keeps no capacity or usage for Metal5: release 1.1's revision A database
holds Metal5 capacity 1,548,880 and usage 997,219 over 90,060 GCells,
and release 1.2's none, while Metal1 to Metal4 agree within 0.1%. The
DEFs differ by under 2 kB. This data plays no part in the masks.

The times of the stages, read from the build folder's files, are given
in the table below.

=================================  ================  ================
Stage                              Revision A        Revision B
=================================  ================  ================
synthesis (shared)                 1 min, to 20:44   \-
floorplan to placement             7 min, to 20:51   8 min, to 20:52
clock tree                         7 min, to 20:58   8 min, to 21:00
routing (global and detailed)      71 min, to 22:09  74 min, to 22:14
ECO rounds 1 to 4                  53 min, to 23:02  135 min, to 00:29
held_rates stage                   30 min, to 23:32  39 min, to 01:08
ready_reset stage                  20 min, to 23:52  21 min, to 01:29
views                              2 min             2 min
sign-off run (6 / 12 jobs)         45 min            24 min
own scripts, checks of views       2 min             2 min 
=================================  ================  ================

Revision A was done at 00:40:49, 3 h 58 min from the start, and revision
B at 01:57:36, 5 h 14 min 31 s from the start. Revision B's layout stages are the critical path: its frozen
ECO rounds alone took 2 h 15 min at the six threads at which the layouts
repeat. ``make signoff`` in one piece took 5 h 15 min, against the six to
six and a half hours estimated from run ``rebuild_1``, whose machine
carried other runs; it is over the five hours that the issue of this
release aims at by a quarter of an hour.

3 Verdict
=========

Both revisions sign off, from ``make signoff`` itself::

    SIGNOFF PASS ntn_sync_engine-a: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ntn_sync_engine-b: 32 passed; not applicable: levels, faults
    signoff: PASS

Each revision's final layout was signed off with the configuration of the
last change (``ready_reset``). Sign-off's ``rebuilt`` check found the
committed LEF and timing models of both revisions equal to the rebuilt
ones, and its ``record`` check held every main figure within 2% of
``runs/signoff.csv``. Its ``frozen`` check found ports, base layers, clock
tree, pins, pin order, outline and the layers from Via4 to TopMetal2 of
each revision unchanged against that revision's release 1.1 database,
with no exception, and measured 0 cells added, removed, resized or moved
and 6 nets rerouted in each revision (goals 8 of 8). ``equiv`` proved each
final netlist against the synthesized netlist of the patched copy of the
RTL and ``rtl`` against that RTL, so revision B is shown to be revision
A's netlist by both being proved against the same RTL and the same
synthesized netlist. Mutants: 26 of 30 and 18 of 20 caught in each
revision (bars 85% and 70%). The release's DRC ran the kit's 590 main
rules. The frozen check of release 1.1's change passed in both revisions
and revision B's frozen check against revision A passed
(``frozen-checks a: PASS``, ``frozen-checks b: PASS``). The project's own
scripts, the view checks and the pin comparison passed::

    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof, spare-check)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/eco/ready_reset/a/views)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/eco/ready_reset/b/views)
    utilization: PASS (49.16 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (55.38 %, revision b limit 54.5 to 55.5 %)
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

(the own-scripts line is given once; it is the same in both revisions'
logs.) Release 1.2 is commit ``166d6dd`` (local tag ``v1.2``).

4 Extra DRC rules
=================

A release of over 10,000 cells leaves out the kit's extra DRC rules; this
run's DRC ran the kit's main rules. The extra rules passed with the main
rules, with no marker, on the same final databases (A ``2662c217``, B
``34adec93``) in runs of their own: revision A's within the sign-off run
of run ``rebuild_1`` (not a release run), and revision B's in a
``signoff run --only drc`` of run ``ready_reset_1``::

    PASS  drc          3 of 3 items passed, 4587 s        (A: 862 KLayout rules)
    PASS  drc          3 of 3 items passed, 4130 s        (B: 862 KLayout rules)

5 Figures
=========

The figures of release 1.2 against release 1.1 (run ``signoff_7``) are
given in the table below.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 1.1
==========================================  ===================  ===================
setup, worst corner and mode, A / B         +0.0516 / +0.0278    +0.0516 / +0.0268
hold, fast corner, A / B                    +0.0459 / +0.0496    +0.0459 / +0.0496
worst capacitance, A / B (limit 64 fF)      54.21 / 60.73 fF     54.21 / 60.73 fF
port registers from the mean, slow, A / B   0.277 / 0.326 ns     0.277 / 0.327 ns
clock slew, typical, A / B                  73.6 / 95.8 ps       73.6 / 95.8 ps
IR drop VDD, VSS, A                         0.039%, 0.042%       0.039%, 0.042%
IR drop VDD, VSS, B                         0.054%, 0.085%       0.054%, 0.085%
power, workload run, A / B                  41.89 / 43.89 mW     41.89 / 43.89 mW
placed cells, A / B                         76,504 / 76,455      76,504 / 76,455
utilization, A / B                          49.16% / 55.38%      49.16% / 55.38%
frozen: added / removed / resized / moved   0 / 0 / 0 / 0        463 / 0 / 0 or 2 / 0
nets rerouted (frozen), A / B               6 / 6                500 / 525
mutants caught                              26/30, 18/20         26/30, 18/20
DRC and LVS, A and B                        clean                clean
==========================================  ===================  ===================

Release 1.1's frozen figures are against release 1.0 (2 cells resized in
B only), release 1.2's against release 1.1.

6 Not run or open
=================

* Density rules were not checked, as in every run of this project.
* The frozen check of release 1.1's change ran without its goals in this
  run, as the commit's ``make frozen-checks`` did; they are judged in a
  later commit (run record ``frozen_goals_1``).
* The twelve testbench runs take longer than the sign-off command's guide
  of 40 s (a note in each revision's bench check).
