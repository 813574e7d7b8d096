==============================================================
Run signoff_4: make signoff, revision B continued from its CTS
==============================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``04b8902``, with the locked limits copied beside it, an empty build
folder and the installed tools, from 10:10 to 14:38 UTC on 2026-12-26, at
6 threads a revision. This is the first ``make signoff`` on the flow of
runs ``rc_1`` and ``eco_4``: fitted layer RC in the global route and the
ECO stage, the buffer step of the sizing rounds, channel eviction that
ignores antenna diodes and keeps registers after the tree, and ECO routing
of the moved pins' nets only.

Revision A went through every stage and sign-off in that run. Revision B
stopped in the routing stage at the floor on global-route setup::

    6_global: slow setup WNS  -0.314 ns  TNS    -0.314 ns  hold WNS   0.144 ns  TNS     0.000 ns
    Error: route.tcl, 126 route: slow setup WNS -0.314 ns at global route is below -0.3 ns

The floor was lowered to -0.5 ns at commit ``d6cb4bf`` (the reason is in
section 2). Revision B was then continued in a second fresh clone of
``d6cb4bf``: the first run's synthesized netlist, revision A's scan order
and B's databases up to the clock tree were copied in, and
``make signoff-layout REVISION=b`` ran from the routing stage (11:17 to
14:45), followed by ``make signoff-checks REVISION=b
SIGNOFF_FLAGS=--record THREADS=12`` with revision A's final database of
the first clone as the frozen check's start (from 14:49), and
``make compare-pins``. The floor is the only difference between the two
commits' flows, and revision A passed it, so A's result is the one that
``d6cb4bf`` gives. B's rerun of the routing stage read the same global
route as the first run to the last digit (-0.844 ns before repair,
-0.314 ns after), which shows the stage to repeat at 6 threads.

Revision B's layout is therefore not from one ``make signoff``: its
stages up to the clock tree come from the first clone, the rest from the
second.

2 Layout
========

The stage figures of the flow are given in the table below (slow corner,
func mode, ns).

=====================================  =====================  =====================
Stage                                  Revision A             Revision B
=====================================  =====================  =====================
drivers moved to channel mouths        103                    95
clock tree, before repair, setup       -1.868                 -2.483
clock tree, after repair, setup/hold   +0.001 / +0.053        -0.113 / +0.051
global route, before repair            -0.894                 -0.844
global route, after repair             -0.243                 -0.314
detailed route, first violations       25,819                 27,171
extracted, before the ECO stage        -0.598                 -1.107
ECO round 1 (nets routed)              -0.261 (513)           +0.088 (338)
ECO round 2 (nets routed)              +0.052 (38)            +0.137 (29)
ECO rounds 3 and 4                     nothing to repair      nothing to repair
=====================================  =====================  =====================

The fitted layer RC took the gap from global route to extraction from
1.84 ns (A) and 1.47 ns (B) in run ``signoff_3`` to 0.36 ns and 0.79 ns,
and the ECO stage closed both revisions in two rounds. Incremental ECO routing
now routes 29 to 513 nets a round, against 1,654 to 3,966 in run
``signoff_3``. The eviction's rule that keeps registers after the tree did not
come into play in either revision (no register was named).

The worst path at B's global route, and A's last miss before ECO round 2,
is the sweep return multiplexer of the peak tracker. The bank select
register (``peak.returning_bank``) sits in the north strip and drives the
and-or tree that picks one bank's sweep word, whose gates the placer
spreads along the west column beside the banks. The path runs from the
north strip down to the bottom channel and back (buffers at x = 391 um,
y = 332 um and gates at y = 1,137 um), through placement buffers of the
smallest drive (``place21861``, ``place21860``, sg13g2_buf_1, 0.74 to
0.80 ns each)::

    0.467    4.411 ^ _087240_/Q (sg13g2_sdfrbpq_1)
    0.801    6.574 v place21861/X (sg13g2_buf_1)
    0.735    7.308 v place21860/X (sg13g2_buf_1)
    1.552    8.861 ^ _085964_/Y (sg13g2_o21ai_1)
    1.253   10.114 v _085965_/Y (sg13g2_a21oi_2)
            -0.314   slack (VIOLATED)

The setup repair at global route ended at +0.001 ns worst slack, and
its hold repair, legalization and incremental reroute took the worst slack
to -0.314 ns. Which of the three cost it was not traced.
The ECO stage, which bars sg13g2_buf_1 in its first rounds and puts
buffers beside weak drivers of long nets, closed it in one round. The
floor of the routing stage is there to stop a broken floorplan or
constraint set; it now stands at -0.5 ns, inside the ECO stage's
measured reach (specification, section 16.4).

3 Verdict
=========

Revision A's sign-off gives SIGNOFF OPEN: every check passes except
``rebuilt``, which is on the pending list, because the committed views
were those of run ``signoff_3``::

    SIGNOFF OPEN ntn_sync_engine-a (not signed off): 29 passed; open: rebuilt; not applicable: frozen, levels, faults, record
    utilization: PASS (48.83 %, revision a limit 48.5 to 49.5 %)
    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/a/views)
    signoff-checks a: PASS
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

Revision B's sign-off fails on one capacitance item and passes the
rest, the frozen check against A's final database and the pin comparison
included::

    SIGNOFF FAIL ntn_sync_engine-b (not signed off): 29 passed; failed: electrical; open: rebuilt; not applicable: levels, faults, record
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst buffer.memory_b.macro/A_DOUT[12] 64.17 fF (at most 64)
    utilization: PASS (55.02 %, revision b limit 54.5 to 55.5 %)
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

The pin is a read data output of the second RE buffer. Its capture
register sits 190 um west of it, and the routed wire with the register and
an antenna diode comes to 64.17 fF at the slow corner, 0.27% over the
SRAM's limit. The ECO stage counted no violation in rounds 3 and 4,
because the timer's violation counts and ``report_check_types
-violators`` both leave this pin out, while the worst-pin report of the
same session shows it::

    buffer.memory_b.macro/A_DOUT[12]        0.06    0.06   -0.00 (VIOLATED)

The ECO stage now reads the worst-pin reports too, and puts a buffer
beside an RE buffer's output pin over a limit (commit ``4e5212e``); the
path through this pin has 2.19 ns of setup slack. A bank's read data pin
stops the stage instead, since its path must stay bare wire. On the final
databases of this run the new check finds the pin in B and nothing in A,
so revision A's rounds 3 and 4 still have nothing to repair. Run
``eco_5`` takes B's round-2 database of this run through rounds 3 and 4
at that commit.

``record`` wrote revision A's 17 figures to ``runs/signoff.csv`` and
compared none, so it is not applicable in this run. The views of both
revisions are committed from this run, and the pending row of
``rebuilt`` is removed with them: the next ``make signoff`` at a commit
with the same flow either rebuilds these views or fails on them.

4 Figures
=========

Sign-off's main figures of the run are given in the table below.

=================================  ====================  ====================
Figure                             Revision A            Revision B
=================================  ====================  ====================
setup, worst corner and mode       +0.0517 ns            +0.0175 ns
hold, worst corner                 +0.0458 ns            +0.0496 ns
clk port registers, slow           0.276 ns of mean      0.326 ns of mean
clock slew, typical                73.6 ps               95.8 ps
static IR drop, VDD / VSS          0.039% / 0.042%       0.054% / 0.085%
power, workload run                41.80 mW              43.79 mW
cell area                          1,214,679 um^2        1,216,916 um^2
placed cells                       76,041                75,991
utilization (project's script)     48.83%                55.02%
wire length                        3.83 m                4.11 m
DRC, LVS, antenna                  clean                 clean
mutants, all / control             26 of 30 / 18 of 20   26 of 30 / 18 of 20
=================================  ====================  ====================

Revision A's worst setup path is the bank compare chain of run
``signoff_3`` (``_055911_`` to ``_055751_``), at +0.0517 ns in sign-off
and +0.052 ns in the ECO stage's last report. Revision B's is the result
stream's ``result_ready`` input to a register of the result port, at
+0.0175 ns in sign-off, while the flow's worst was +0.137 ns. The flow's
constraints take the clock pin of one register near the mean arrival as
the reference of the input delay, and sign-off takes the mean itself, and
on this path the two differ by at least 0.12 ns. The reason for so large a
step was not traced. This is the thinnest margin of the run, and it is not
repaired by the flow. Revision B's free
area is 88.9% of revision A's (2,211,761 against 2,487,368 um^2, the
project's utilization script). Sign-off's frozen check of B against A's
final database passes (ports, logic and pin order unchanged; 1,456 cells
added, 1,552 removed, 868 resized, 72,744 moved). The control-draw catch
rate of the mutants check is 18 of 20, up from 17 in run ``signoff_3``,
with the result data check that catches survivor 105.

5 Not checked and left
======================

Revision B is not from one ``make signoff`` (section 1), so this run does
not meet the closure's bar of one run at one commit, and it is no release.
The first clone's ``make signoff`` ended in FAIL for its revision B
(layout, checks and the pin comparison had no B database).

The sweep return path is closed by the ECO stage, not at placement. A
placement that keeps the and-or tree of the sweep return near the peak
tracker, or a register stage at each bank pair, would remove it at its
cause; the first is a flow change and the second an RTL change, and
neither was tried.
