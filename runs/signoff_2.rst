====================================================
Run signoff_2: make signoff from a clean checkout
====================================================

1 Setup
=======

``make signoff THREADS=6`` in a fresh clone of commit ``bd46f16``, with an
empty build folder and the installed tools, from 07:17 to 11:05 UTC. The
target synthesized the frozen RTL once, then ran both revisions side by
side, each through every layout stage to GDS (``ECO=0`` at that commit, so
the routing stage's database is final), the hand-off views, ``signoff run``,
the feed-point check and the project's own scripts, and ended with the pin
comparison. Other work held 6 more threads during the run.

The flow at this commit is that of run ``route_4``, and revision A's layout
came out identical to it (same worst path, slack and endpoint count). This
is the run that gives revision A and revision B their GDS from one
``make signoff``.

2 Verdict
=========

Both sign-off runs end in ``SIGNOFF FAIL``. Apart from the open items, the
only failing check is ``record``, whose figures in ``runs/signoff.csv`` came
from run ``signoff_1`` and had no row for revision B::

    SIGNOFF FAIL ntn_sync_engine-a (not signed off): 25 passed; failed: record; open: slack, clocks, electrical
    SIGNOFF FAIL ntn_sync_engine-b (not signed off): 25 passed; failed: record; open: drc, slack, electrical
    compare_pins: PASS (222 terminals, east pins moved by -204.000 um)
    signoff: FAIL ( a b)

The figures of this run were then recorded with ``--only ... --record``
(revision A: slack and exceptions; revision B: every check that records a
figure), so that ``record`` follows the layout that ``make signoff``
builds at this commit.

The project's own scripts pass on both revisions::

    check_gds_layers: PASS (TopMetal2 shapes 0, TopMetal1 shapes 11309, top cell ntn_sync_engine)
    utilization: PASS (48.82 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (52.74 %, revision b limit at most 55.0 %)
    reset_xcheck: PASS (603 checks of 10 ports, 0 unknown, from 1.0 ns to 400 clk cycles after release, probes answered, final.v, 22 s)
    scan_shift_sim: PASS
    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)

3 Misses
========

The table below lists every item that failed, with sign-off's figure.

==========================  ====================================  ====================================
Item                        Revision A                            Revision B
==========================  ====================================  ====================================
setup, slow                 -1.478 ns, 16 endpoints, -2.96 total  -0.465 ns, 8 endpoints, -1.44 total
hold, slow / typical / fast -0.089 / -0.036 / -0.018 ns           met (+0.004 ns)
slew, slow                  12 pins, worst 5.19 ns (limit 2.51)   12 pins, worst 3.31 ns
capacitance, slow           9 pins, worst 348 fF (limit 300)      16 pins, worst 467 fF
slew and cap, typical       2 and 4 pins                          1 (an SRAM A_WEN, 0.576 ns) and 9
clk port-register skew      0.665 ns, 151 of 213 over 0.5 ns      passes
DRC                         clean                                 1 M1.e marker at (1519.07, 600.00)
record                      stale figures                         no row
==========================  ====================================  ====================================

Everything else passed in both revisions: design, size, structure,
placement, crossings, bench, equivalence, antennas, parasitics, corners,
coverage, grid, constrained, exceptions, SDC, macros, routing, power
(41.9 mW in A, 42.2 mW in B), LVS, IR drop, gate-level simulation, rtl and
mutants (26 of 30 and 16 of 20, with the survivors of run ``mutants_1``).
DRC of revision A took 95 minutes.

4 Causes and what followed
==========================

The worst setup path and the worst slew and capacitance pin of revision A
are the o21ai_1 (``_086284_``) in the channel between banks 0 and 1 whose
single load sits in the channel between banks 2 and 3. Detailed routing
took that wire east round the west column (0.35 pF). Run ``eco_1`` found
why the routing stage's repair did not see it, and ``flow/eco.tcl`` now
repairs such nets on a fresh global route and routes the design again
(runs ``eco_1``, ``eco_2``). Hold misses are on scan data pins and are met
by the ECO stage. The port-register skew is now balanced at the clock tree
stage (run ``route_5``). Of revision B's three M1.e markers in run
``signoff_b1``, one remains here. It is a router Metal1 wire 0.2 um above
the lower RE buffer's top edge, whose drawn Metal1 needs 0.22 um while the
abstract gives one obstruction that the router spaces at 0.18 um. The
floorplan now puts a 0.5 um Metal1 obstruction ring round every SRAM
(commit ``7d652be``). None of these fixes had run through ``make signoff``
when this record was written.
