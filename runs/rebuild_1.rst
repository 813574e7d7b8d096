==================================================================
Run rebuild_1: the tree rebuilds release 1.0's and 1.1's layouts
==================================================================

1 Setup
=======

Commit ``5bcc8b7`` put the tree into the form of a design changed after
hand-off: the RTL, testbench, model and cases are release 1.0's again,
release 1.1's change is ``eco/held_rates``, and no database is committed.
This run shows that ``make`` then builds the released layouts byte for
byte.

The run started at 13:57 UTC on 2026-12-27 in a fresh clone of
``c436385`` with ``rtl/``, ``tb/`` and ``model/`` taken from release 1.0,
which is the content of ``5bcc8b7``'s tree. Its frozen-design stages
(``make synth``, placement of both revisions side by side, then ``make
final`` for each, six threads a revision) ran under that commit's
Makefile, whose rules and scripts for these stages have the same content
as ``5bcc8b7``'s. The clone moved to ``5bcc8b7`` and later to ``5ea2e0d``
while the stages ran, and no input of a frozen stage changed (``make -q``
found the final databases up to date). The changes and the checks then ran
as ``make signoff-revision REVISION=a`` and ``REVISION=b``, the target that
``make signoff`` runs for each revision. This is therefore not one ``make
signoff`` in one piece, which is left to the release run.

2 Result
========

Each file built is compared in the table below with the released one.

=================================  ==========================  ==================================
File                               Built                       Released
=================================  ==========================  ==================================
frozen synthesized netlist         ``14ddb849...``             release 1.0 (``14ddb849...``)
revision A, frozen ``final.odb``   ``a3aef7ef...``             release 1.0 (``a3aef7ef...``)
revision B, frozen ``final.odb``   ``a4ccfb34...``             release 1.0 (``a4ccfb34...``)
revision A, routed database        equal                       run signoff_6's ``6_route.odb``
revision B, routed database        equal                       run signoff_6's ``6_route.odb``
revision A, 1.0 ``final.v``        equal                       release 1.0's
held_rates synthesized netlist     equal                       release 1.1's
held_rates ``eco_patch.txt``       equal but its header line   release 1.1's (the header names the
                                                               input paths)
revision A, held_rates final       ``ce84ca64...``             release 1.1 (``ce84ca64...``)
revision B, held_rates final       ``f6c0578f...``             release 1.1 (``f6c0578f...``)
revision A, ready_reset final      ``2662c217...``             the same as the stage run on a copy
                                                               of release 1.1's database
revision B, ready_reset final      ``34adec93...``             the same as run ready_reset_1's last
                                                               stage run of revision B
=================================  ==========================  ==================================

So the tree rebuilds every final database of releases 1.0 and 1.1 byte
for byte, as ``make release-check`` then said::

    release-check: 1.0 a: build/a/final.odb is the released layout
    release-check: 1.0 b: build/b/final.odb is the released layout
    release-check: 1.1 a: build/eco/held_rates/a/final.odb is the released layout
    release-check: 1.1 b: build/eco/held_rates/b/final.odb is the released layout
    release-check: PASS (4 databases)

The same check fails on a build whose release 1.1 database of revision B
is replaced by release 1.0's, on a list with one changed sum, and on a
line that it cannot read::

    release-check: 1.1 b: /tmp/rc/eco/held_rates/b/final.odb DIFFERS (sha256 a4ccfb34...)
    release-check: cannot read the line of release 1.2 a
    release-check: FAIL

Revision B's frozen checks passed beside its last stage: the held_rates
change against the rebuilt release 1.0 database (5 of 5 items) and the
frozen design's revision B against revision A (ports, logic and pin
order, 3 of 3 items). The held_rates stage's frozen check against the rebuilt release
1.0 database passed in the run (``frozen-checks a: PASS``, 5 of 5 items).

Revision A's sign-off with the ready_reset configuration then ran on the
release 1.2 layout that ``make`` built, as ``make signoff`` runs it
without ``--release``::

    PASS  frozen       12 of 12 items passed, 1208 s
    PASS  equiv        6 of 6 items passed, 2372 s
    PASS  rtl          6 of 6 items passed, 4003 s
    PASS  mutants      2 of 2 items passed, 4200 s
    PASS  drc          3 of 3 items passed, 4587 s        (862 KLayout rules)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    FAIL  rebuilt      0 of 4 items passed, 1 s
    SIGNOFF FAIL ntn_sync_engine-a (not signed off): 31 passed; failed: rebuilt; not applicable: levels, faults

The rebuilt check fails because ``views/a`` still holds release 1.1's
views. The timing models differ in four entries of ``timer_frame_strobe``,
whose setup now ends at the ready flag's new gate, so the views must be
committed again from this layout before the release. The figures are
release 1.1's but for that path: setup +0.0516 ns, hold +0.0459 ns, power
41.89 mW, 0 cells added, removed, resized or moved, 6 nets rerouted, and
every main figure within 2% of the record. The own scripts passed
(``own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim,
proof, spare-check)``). The view check failed at first because make had
deleted the abstract netlist as a file that only a pattern rule's chain
named; with every view named in ``make views`` it passed (``check_views:
PASS``).

3 Stage times
=============

The stage times are given in the table below. The machine carried other
runs throughout (load 10 to 32 on 15 cores), so routing took 1 h 42 min
in revision A against 1 h 21 min in run signoff_6.

=================================  ================  ================
Stage                              Revision A        Revision B
=================================  ================  ================
synthesis (shared)                 2 min, to 13:59   \-
floorplan to placement             7 min             8 min
clock tree                         8 min             9 min
routing and extraction             1 h 45 min        1 h 47 min
ECO rounds 1 to 4                  1 h 07 min        2 h 31 min
held_rates stage                   29 min            42 min
ready_reset stage                  20 min            about 25 min
views                              6 min             \-
sign-off run and own scripts       1 h 19 min        \-
=================================  ================  ================

Revision A's layouts and checks took 5 h 26 min from the start. Revision
B's release 1.1 layout was done after 5 h 20 min and its release 1.2
layout after 5 h 41 min. Revision B's views, sign-off run and own scripts
on that layout did not run in this session; the trial sign-off and the
extra DRC rules of run ready_reset_1 ran on the same database. With revision B's sign-off run
at 12 jobs once A's has ended, ``make signoff`` in one piece is estimated
at six to six and a half hours on a machine without other runs, over the
five hours that would leave room in a session. Revision B's frozen ECO
rounds, at the six threads at which the layouts repeat, are the largest
part of the critical path.
