=================================================
Run signoff_3: make signoff from a clean checkout
=================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``9030ea6``, with the locked limits copied beside it as the sign-off
command's help on projects says, an empty build folder and the installed
tools, from 03:03 to 09:33 UTC on 2026-12-26, at 6 threads a revision.
The target synthesized the frozen RTL, placed revision A and then
revision B (which takes A's scan order), ran both through every layout
stage, the four rounds of the ECO stage, GDS and the hand-off views, then
``signoff run`` on each with ``--record``, the feed-point check, the
project's own scripts and the view check, and ended with the pin
comparison. Other work held 3 to 12 more threads during the run.

This is the first ``make signoff`` on the flow of run ``channels_1``
(channel eviction at placement, incremental ECO stage). At this commit
the global route still times wires with the platform's layer values
(run ``rc_1`` came later), and the sizing rounds of the ECO stage have no
buffer step (run ``eco_4`` came later).

2 Layout
========

The stage figures of the flow are given in the table below (slow corner,
func mode, ns; hold is the worst of the slow and fast corners).

=====================================  =====================  =====================
Stage                                  Revision A             Revision B
=====================================  =====================  =====================
drivers moved to channel mouths        103                    95
clock tree, before repair, setup       -1.868                 -2.483
clock tree, after repair, setup/hold   +0.001 / +0.050        -0.113 / +0.049
global route, before repair            -0.722                 -0.690
global route, after repair             -0.042                 -0.019
detailed route, violations             25,985 to 0            27,408 to 0
extracted, before the ECO stage        -1.882                 -1.492
ECO round 1 (nets routed)              -0.391 (3,966)         -0.233 (3,480)
ECO round 2 (nets routed)              -0.127 (1,654)         +0.071 (2,164)
ECO round 3, sizing                    -0.098                 nothing to repair
ECO round 4, sizing                    -0.072                 nothing to repair
=====================================  =====================  =====================

The ECO figures are those that the next round reads from the SPEF. The
gap between the global route and extraction is the one that run
``rc_1`` traces to the platform's Metal5 capacitance. Each ECO round
routed far more nets than it changed cells, because a delay cell at one
SRAM input sent all of the macro's nets to the router (corrected at commit
``488f474``).

3 Verdict
=========

Neither revision signs off. The lock check passes in both (the locked
limits were beside the clone), and so do the pin comparison and the
project's own scripts::

    SIGNOFF FAIL ntn_sync_engine-a (not signed off): 28 passed; failed: rebuilt, record; open: slack; not applicable: frozen, levels, faults
    SIGNOFF FAIL ntn_sync_engine-b (not signed off): 29 passed; failed: clocks, rebuilt, record; not applicable: levels, faults
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)
    utilization: PASS (48.95 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (55.13 %, revision b limit 54.5 to 55.5 %)
    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/a/views)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/b/views)

The misses are listed in the table below.

==========  =========================================  =========================================
Check       Revision A                                 Revision B
==========  =========================================  =========================================
slack       setup -0.0721 ns, 1 endpoint (open)        met, setup +0.1524 ns, hold +0.0491 ns
clocks      met, port registers within 0.276 ns        clock slew 178.57 ps at typical (at most
                                                       150) on ``_057084_/CLK``, 1 of 9,110 pins
rebuilt     views/a differ from the built views        views/b differ from the built views
record      pending row left with nothing failing      pending row left with nothing failing
==========  =========================================  =========================================

``record`` wrote the figures of this run to ``runs/signoff.csv`` (17 for
each revision) and failed only because ``signoff/pending`` still held a
row for it. ``rebuilt`` compared the views committed from run
``channels_1`` with this run's. Both are cleared by this run's own files,
now committed.

Revision A's miss is the pattern of run ``channels_1``: a bank's compare
chain, in which a nand3_1 and a nor3_2 drive long routed nets and cannot
be sized up. The sizing rounds took it from -0.127 to -0.072 ns. The
buffer step of run ``eco_4`` (commit ``b22b78d``) took this database to
+0.122 ns at sign-off's slack check.

Revision B's clock miss is a register that the ECO stage moved. The read
data capture register ``_057084_`` of bank 3 sat beside its SRAM output
pin at the routing stage. Its Q net also reaches the scan input of a
register in the next channel, which the channel eviction ignores, but the
antenna repair had put a diode beside that scan input, and the eviction
counted the diode. The diode came after the routing stage's last
legalization, so the first ECO round's legalization was the first to see
it, and moved the register 919 um to the mouth of its channel (the round
also resized it). Its clock
leaf net grew from 117 to 962 um and the SRAM output drives 940 um of wire
to it. Setup still met in B. The channel eviction ignores antenna diodes
from commit ``3e7c4d9`` on, and never moves a register once the clock tree
is built.

4 Figures
=========

Sign-off's main figures of the run are given in the table below.

=================================  ====================  ====================
Figure                             Revision A            Revision B
=================================  ====================  ====================
setup, slow, func                  -0.0721 ns            +0.1524 ns
hold, worst corner                 +0.0178 ns            +0.0491 ns
clk port registers, slow           0.276 ns of mean      0.308 ns of mean
static IR drop, VDD / VSS          0.039% / 0.038%       0.052% / 0.083%
power, workload run                41.82 mW              43.80 mW
cell area                          1,217,450 um^2        1,219,320 um^2
utilization (project's script)     48.95%                55.13%
wire length                        3.84 m                4.13 m
DRC, LVS, antenna                  clean                 clean
mutants, all / control             26 of 30 / 17 of 20   26 of 30 / 17 of 20
=================================  ====================  ====================

Revision B's free area is 89% of revision A's, as in run ``channels_1``.
Sign-off's frozen check of B against A's final database passes (ports,
logic and pin order unchanged; 1,565 cells added, 1,666 removed, 979
resized, 72,780 moved). Mutant survivor 105 is caught by the testbench
from commit ``5419371`` on (run ``mutants_3``), after this run's commit.

5 Not checked and left
======================

A second ``make`` in the clone, to draw the layout pictures, started
revision B's third ECO round again, because the round that had nothing to
repair copied its SPEF with the source's time. It was stopped before it
wrote anything, and the pictures were drawn with the target's commands
run by hand. The ECO stage stamps such copies from the next commit on.

The fixes of runs ``rc_1`` and ``eco_4`` and of commits ``488f474`` and
``3e7c4d9`` came after this run's commit and are not in it.
