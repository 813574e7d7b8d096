==================================================
Run signoff_6: make signoff and release 1.0.1
==================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--release`` ran in one piece in a fresh clone
of commit ``62cdf54``, with the locked limits copied beside it
(``signoff lock``: LOCK PASS), an empty build folder, an empty pending
list and the installed tools, at 6 threads a revision, from 02:09 to
07:06 UTC on 2026-12-27. The commit holds release 1.0's flow and RTL, the
timing models written in the order of run ``views_2``, and the own checks'
bank proof in each revision's folder.

Release 1.0's clean rebuild had failed sign-off's ``rebuilt`` check on
revision B, because the timing model writer put the timing groups of
``hresetn`` in an order that changes from session to session (run
``views_2``). Release 1.0.1 changes only that: its layouts are release
1.0's.

2 Layout
========

Both revisions' flows repeated run ``signoff_5`` stage for stage, with the
same figures at the start of every ECO round::

    eco: round 1 starts at setup -0.5983 ns, hold -0.0491 ns, 14 slew, cap and fanout violations   (A)
    eco: round 2 starts at setup -0.2606 ns, hold 0.0412 ns, 1 slew, cap and fanout violations      (A)
    eco: round 1 starts at setup -1.1066 ns, hold -0.0094 ns, 16 slew, cap and fanout violations   (B)
    eco: round 4 starts at setup 0.1372 ns, hold 0.0496 ns, 3 slew, cap and fanout violations      (B)

The final databases, the synthesized netlist and both final netlists are
byte for byte those of run ``signoff_5``, and so are the views: the
timing models equal the committed ones of ``62cdf54``, which were written
from run ``signoff_5``'s databases with the ordered writer. The GDS files
differ from run ``signoff_5``'s only in their header's time stamp. The
databases of this run are archived in ``release/1.0`` (``make
release-1.0-archive``), so this build is the record that one rebuild of
release 1.0 matched the archive.

3 Verdict
=========

Both revisions sign off, from ``make signoff`` itself::

    SIGNOFF PASS ntn_sync_engine-a: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ntn_sync_engine-b: 32 passed; not applicable: levels, faults
    signoff: PASS

Sign-off's ``rebuilt`` check found the committed LEF and timing models of
both revisions equal to the rebuilt ones, and its ``record`` check held
every main figure within 2% of ``runs/signoff.csv``. The project's own
scripts, with each revision's bank proof in its own folder, the view checks
and the pin comparison passed::

    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/a/views)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/b/views)
    utilization: PASS (48.83 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (55.02 %, revision b limit 54.5 to 55.5 %)
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

4 Figures
=========

Every figure of sign-off equals that of run ``signoff_5`` to the printed
digit. The main ones are given in the table below.

=================================  ====================  ====================
Figure                             Revision A            Revision B
=================================  ====================  ====================
setup, worst corner and mode       +0.0517 ns            +0.0175 ns
hold, worst corner                 +0.0458 ns (fast)     +0.0496 ns (fast)
clock slew, typical                73.6 ps               95.8 ps
static IR drop, worst rail         0.042%                0.085%
power, workload run                41.80 mW              43.79 mW
cell area                          1,214,679 um^2        1,216,936 um^2
placed cells                       76,041                75,992
utilization (project's script)     48.83%                55.02%
wire length                        3.83 m                4.11 m
DRC, LVS, antenna                  clean                 clean
mutants, all / control             26 of 30 / 18 of 20   26 of 30 / 18 of 20
coverage, lines / branches         100% / 99.90%         100% / 99.90%
=================================  ====================  ====================

Revision B's frozen check against A's final database of the same run
passes with 1,457 cells added, 1,552 removed, 868 resized and 72,744
moved.

5 Not checked and left
======================

The release runs left out the kit's extra DRC rules, as the command does at
a release of over 10,000 cells; they passed on the same layouts in runs
``signoff_4`` (A) and ``eco_5`` (B). ``runs/signoff.csv`` was not renewed,
because the layouts are those of run ``signoff_5``, from which it was
recorded.
