=============================================
Run eco_1: ECO stage with a full detailed route
=============================================

1 Setup
=======

The ECO stage of the working tree after commit ``7d652be`` (the full
detailed route of section 2, with the repair on the extracted SPEF; commit
``192f63e`` added the parasitics change of section 4 without a run, and it
stopped, see run ``eco_2``) on the routed database and SPEF of run
``route_4`` (revision A),
``THREADS=3``, in a build folder of its own, while run ``signoff_2`` held
12 threads. The flow's figures below are on the scaled SPEF copies, as
sign-off scales them. The result was not signed off.

2 Cause of the earlier stop
===========================

The ECO stage of runs ``route_3`` and ``route_4`` kept the routed wires,
removed those of the 306 nets that the repair touched, and ran an
incremental detailed route. That route started at 16,993 violations, mostly
Metal1 shorts and spacing spread over the whole die, and stopped with
DRT-0206. A detailed route of the same database read from disk, with no
edit and no new global route, reported no violation over the first 40% of
its first iteration, so the database itself reads back clean. The cause
lies in the new global route or the edits, and was not found. The stage
now removes every signal wire after the repair and routes the whole design
again from the new guides, as the routing stage does.

3 Results
=========

The full route converged like the routing stage's (24,910 violations in
the first iteration, 0 after the seventh) and needed one antenna round::

    eco: 151 cells added or resized
    eco: wires of 75078 nets removed
    7_eco: 1 antenna rounds after detailed routing
    7_eco: slow setup WNS  -0.761 ns  TNS   -12.230 ns  hold WNS   0.081 ns
    7_eco: fast setup WNS   1.322 ns  TNS     0.000 ns  hold WNS   0.044 ns

The table below compares the extracted figures before and after.

=====================================  ==============  ==============
Item                                   before (route_4) after
=====================================  ==============  ==============
slow setup WNS / TNS                   -1.478 / -2.960 -0.761 / -12.230
slow hold WNS                          -0.089          +0.081
fast hold WNS                          -0.018          +0.044
detailed route violations              0               0
=====================================  ==============  ==============

4 Diagnosis
===========

Hold is met at both corners. Setup is not. The worst path still runs through
the o21ai_1 that drives 0.35 pF of wire round the west SRAM column (3.92 ns),
and a new group of misses (-0.38 ns) is on the reset recovery paths, where
the repair added a ``sg13g2_buf_1`` (fanout26381) into the reset tree. The
repair logged ``EST-0027 no estimated parasitics. Using wire load models``.
Every net that it changed lost its extracted parasitics and was timed as bare
pins, so weak buffers looked free and the long net looked repaired
(WNS +0.004 ns at the end of the repair, -0.761 ns once extracted). The
stage now routes the whole database globally and estimates from that route
before it reads the SPEF, so that a changed net falls back on its global
route and every other net keeps its extracted values (run ``eco_2``).
