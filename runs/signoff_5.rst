==================================================
Run signoff_5: make signoff and release 1.0
==================================================

1 Setup
=======

``make signoff`` ran in a fresh clone of commit ``751d3d7``, with the
locked limits copied beside it (``signoff lock``: LOCK PASS), an empty build
folder and the installed tools, from 17:55 to 22:05 UTC on 2026-12-26, at 6
threads a revision. The pending list was empty. The commit holds the flow
of run ``signoff_4`` with the routing floor of ``d6cb4bf`` and the ECO
stage's worst-pin count of ``4e5212e``, and the views of runs
``signoff_4`` (A) and ``eco_5`` (B).

The run was started with ``SIGNOFF_FLAGS="--record --release"``. Both
layouts, the project's own scripts, the view checks and the pin comparison
ran to the end, but the sign-off command refused the two flags together
in both revisions, before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``make signoff`` ended in FAIL (``signoff: FAIL ( a b)``) with every
step but ``signoff run`` passing. Sign-off was then run on the same build
folder of the same clone by the make signoff's own check target, once for
each revision, side by side (22:07 to 22:54)::

    make signoff-checks REVISION=a SIGNOFF_FLAGS=--release
    make signoff-checks REVISION=b SIGNOFF_FLAGS=--release

The figures were recorded afterwards in a run of their own on the same
databases (section 5). The Makefile's note on ``SIGNOFF_FLAGS`` now says
that the two flags can't be combined.

2 Layout
========

Both revisions' flows repeated run ``signoff_4`` at 6 threads, stage by
stage, to the last printed digit: revision A from its global route
(-0.894 ns before repair, -0.243 ns after) to its final ECO report
(+0.052 ns), and revision B from its global route (-0.844 ns,
-0.314 ns after repair) through ECO rounds 1 and 2 (+0.088 ns, +0.137 ns).
Revision B now passed the routing stage's floor of -0.5 ns in the same run
as A. Its ECO round 3 buffered the read data pin of the second RE buffer
that run ``signoff_4`` missed, and round 4 upsized the shared write data
driver, exactly as in run ``eco_5``::

    eco: buffer.memory_b.macro/A_DOUT[12] over its max_capacitance limit at slow, now drives sg13g2_buf_4
    eco: 1 SRAM output pins over a limit now drive a buffer
    eco: round 4 starts at setup 0.1372 ns, hold 0.0496 ns, 3 slew, cap and fanout violations
    eco: pass 1 upsized 1 drivers of nets over a slew or capacitance limit

The ECO stage's round-start counts now include the worst-pin reports
(16 and 2 in B's rounds 1 and 2, against 13 and 1 in run ``signoff_4``),
while the cells that it changed in those rounds are the same.

3 Verdict
=========

Both revisions sign off. Sign-off's ``rebuilt`` check shows that the
views committed at ``751d3d7`` are those that this build wrote, and the
``record`` check holds every main figure within 2% of
``runs/signoff.csv`` as committed::

    SIGNOFF PASS ntn_sync_engine-a: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ntn_sync_engine-b: 32 passed; not applicable: levels, faults

The project's own scripts in ``make signoff`` passed in both revisions,
and so did the pin comparison::

    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/a/views)
    check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/b/views)
    utilization: PASS (48.83 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (55.02 %, revision b limit 54.5 to 55.5 %)
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

In the release runs' repeat of the own scripts, revision B's bank proof
failed::

    FAIL broken copy was not caught, see .../build/formal_bank/broken.log
    own-checks: FAIL (failed: proof)

Both revisions' check targets ran the proof in the same folder within the
same second, and revision A's run emptied the folder under revision B's
(``engine_0: Engine terminated without status``). The proof reads the RTL
only, so it is the same check in both revisions. ``make own-checks
REVISION=b`` then ran alone in the same clone and passed
(``PASS accumulator_bank proof``, ``PASS broken copy fails``). The fault is
the Makefile's: from the commit after the release, the own checks run the
proof in the revision's build folder, and two proofs started together in
two folders both pass.

4 Figures
=========

Sign-off's main figures of the release runs are given in the table below.

=================================  ====================  ====================
Figure                             Revision A            Revision B
=================================  ====================  ====================
setup, worst corner and mode       +0.0517 ns            +0.0175 ns
hold, worst corner                 +0.0458 ns (fast)     +0.0496 ns (fast)
clk port registers, slow           0.276 ns of mean      0.326 ns of mean
hclk port registers, slow          0.143 ns of mean      0.032 ns of mean
clock slew, typical                73.6 ps               95.8 ps
static IR drop, VDD / VSS          0.039% / 0.042%       0.054% / 0.085%
worst capacitance, slow            54.21 fF (64)         60.68 fF (64)
worst slew, slow                   0.525 ns (0.595)      0.576 ns (0.595)
power, workload run                41.80 mW              43.79 mW
cell area                          1,214,679 um^2        1,216,936 um^2
placed cells                       76,041                75,992
utilization (project's script)     48.83%                55.02%
free area                          2,487,368 um^2        2,211,761 um^2 (88.9%)
wire length                        3.83 m                4.11 m
DRC, LVS, antenna                  clean                 clean
mutants, all / control             26 of 30 / 18 of 20   26 of 30 / 18 of 20
coverage, lines / branches         100% / 99.90%         100% / 99.90%
=================================  ====================  ====================

Sign-off's frozen check of revision B against A's final database of the
same run passes (ports, logic and pin order unchanged; 1,457 cells added,
1,552 removed, 868 resized, 72,744 moved). The release runs left out the
kit's extra DRC rules, as the command does at a release of over 10,000
cells. Revision A's extra rules were run and passed in run ``signoff_4`` on
the same layout, and B's in run ``eco_5`` on its layout of that run.

5 Record
========

``runs/signoff.csv`` was renewed from this build by
``signoff run ... --record --only placement,routing`` on each revision
after the release runs. Only revision B's cell area and wire length moved
(the two cells of ECO rounds 3 and 4), by under 0.01%.

6 Not checked and left
======================

The sign-off of this release did not run inside ``make signoff`` itself,
but by its check target on the same build, since the flags given to the
run were refused. A ``make signoff SIGNOFF_FLAGS=--release`` in one
piece has not run, nor has ``make signoff`` with the proof's folder per
revision.

Revision B's thinnest margin is the ``result_ready`` input at +0.0175 ns.
Sign-off's report shows the input delay launched from the clock pin of the
reference register at its late arrival, with the 5% derate on the tree,
0.19 ns after the mean arrival of 3.836 ns::

    0.0009    4.0218 ^ _106015_/CLK (sg13g2_sdfrbpq_1)
    3.7000    7.7218 ^ input external delay
              10.8971   data arrival time

The flow's own report of the same path gave +0.137 ns; the reason for the
difference was not traced. The sweep return multiplexer is closed by the
ECO stage, as in run ``signoff_4``, not at placement.
