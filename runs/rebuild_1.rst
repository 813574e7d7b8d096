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
revision A, routed database        equal                       run signoff_6's ``6_route.odb``
revision B, routed database        equal                       run signoff_6's ``6_route.odb``
revision A, 1.0 ``final.v``        equal                       release 1.0's
held_rates synthesized netlist     equal                       release 1.1's
held_rates ``eco_patch.txt``       equal but its header line   release 1.1's (the header names the
                                                               input paths)
revision A, held_rates final       ``ce84ca64...``             release 1.1 (``ce84ca64...``)
revision A, ready_reset final      ``2662c217...``             the same as the stage run on a copy
                                                               of release 1.1's database
=================================  ==========================  ==================================

The held_rates stage's frozen check against the rebuilt release 1.0
database passed in the run (``frozen-checks a: PASS``, 5 of 5 items).

3 Stage times
=============

The stage times of revision A are given in the table below. The machine
carried other runs throughout (load 11 to 32 on 15 cores), so routing took
1 h 42 min against 1 h 21 min in run signoff_6.

=================================  ==========  ==========
Stage                              End         Time
=================================  ==========  ==========
synthesis                          13:59       2 min
floorplan to placement             14:06       7 min
clock tree                         14:14       8 min
routing and extraction             15:59       1 h 45 min
ECO rounds 1 to 4                  17:06       1 h 07 min
held_rates stage                   17:38       29 min
ready_reset stage                  17:58       20 min
views                              18:04       6 min
=================================  ==========  ==========
