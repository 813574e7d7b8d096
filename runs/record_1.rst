========
record_1
========

Views and record of release 1.2, 2026-12-27, 20:05 to 20:47 UTC, on the
build of run ``rebuild_1`` (the clone's tree at ``eef1541``), whose
release 1.2 final databases are A ``2662c217`` and B ``34adec93``, the
ones listed in ``eco/released_layouts.txt``.

1 Views
=======

Revision A's views were written by ``make views`` in run ``rebuild_1``.
Revision B's had been stopped with the session that wrote them, so its
views folder was set aside and ``make -j 4 views REVISION=b`` wrote every
view again from the final database; its LEF and slow Liberty equal the
set-aside copies byte for byte. ``make views-commit`` copied both
revisions' LEF and Liberty to ``views/a`` and ``views/b``. Against
release 1.1's, four entries of each Liberty file move by more than 1%:
the setup of ``timer_frame_strobe``, whose path now ends at the ready
flag's new gate. The rest move in the fifth decimal, and the LEF files
differ only in the line that names the database.

On the same build, ``make check-views REVISION=b`` and ``make
compare-pins`` passed::

    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/eco/ready_reset/b/views)
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

``make release-check`` with the 1.2 lines passed::

    release-check: PASS (6 databases)

2 Record
========

``runs/signoff.csv`` was renewed by ``signoff run
signoff/ntn_sync_engine.ready_reset.toml --record --only ...`` on each
revision, one after the other, so that each run read the file that the
one before had written. The checks left out (lock, design, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, drc, lvs, rebuilt)
give no recorded figure. The verdicts were::

    A, --only bench,size,layout,timing,goals (12 minutes):
    SIGNOFF FAIL ntn_sync_engine-a (not signed off): 17 passed; failed: goals; not applicable: record
    B, --only bench,size,layout,timing,frozen,goals (13 minutes):
    SIGNOFF PARTIAL ntn_sync_engine-b (not signed off): 19 passed; not applicable: record

Revision A's goals failed because that run left out ``frozen``, which
measures the five frozen goals (``this run measured no figure
nets_rerouted``); its three other goals passed. A run of ``--only
frozen,goals`` on revision A then passed ``frozen`` (12 of 12) and the
five frozen goals (0 cells added, removed, resized and moved, 6 nets
rerouted), and failed only the three goals whose figures that run did not
measure. Revision B's run held both, and passed all eight goals.

The figures that changed against release 1.1's record are given in the
table below. Every other recorded figure is unchanged.

==========================  ==============  ==============
Figure                      Release 1.1     Release 1.2
==========================  ==============  ==============
synth_cells, A and B        61,972          62,055
power_mw, A                 41.8904         41.8905
power_mw, B                 43.8901         43.8905
setup_slack_ns, B           0.026755        0.027763
wire_length_um, A           3.85245e+06     3.85247e+06
wire_length_um, B           4.1399e+06      4.1401e+06
==========================  ==============  ==============

``synth_cells`` is the synthesized netlist of the patched copy of the
RTL, to which the final netlists are proved; the layouts keep release
1.1's cells and use two spare cells.

The other figures of these runs are given in the table below.

====================================  ================  ================
Figure                                A                 B
====================================  ================  ================
hold slack                            +0.0459 ns        +0.0496 ns
worst capacitance (limit 64 fF)       54.21 fF          60.73 fF
clk port registers, slow corner       0.277 ns          0.326 ns
clock slew, typical (limit 150 ps)    73.6 ps           95.8 ps
IR drop, VDD and VSS                  0.039%, 0.042%    0.054%, 0.085%
placed cells                          76,504            76,455
====================================  ================  ================
