=======================================================================
Run report_hold_1: torn reports at rst_n, the bench check and the stage
=======================================================================

1 Fault and bench check
=======================

In release 1.2 ``rst_n`` cleared the report flags and fields of the ``clk``
side asynchronously. The ``hclk`` side takes a report at the fourth ``hclk``
edge after the send and masks its receiver only from the third edge after
``rst_n`` falls, so a fall between the second and the fourth edge cleared
the fields under the taking edge. In a zero-delay simulation every field is
cleared at once, the flags read 0 and the report is simply lost. In silicon
a fall inside the setup and hold window of the taking edge lets each
register take its bit of the report or 0, or go metastable.

The bench reads only the block's ports, because the same runs play on the
netlists, so the check is made on the outcome that ports show: a report
must be taken whole when ``rst_n`` falls after the second edge. The run
``reset_sweep`` goes on, after a power-up, to 54 falls of ``rst_n`` an
eighth of an ``hclk`` cycle apart across a GNSS epoch report, each followed
by a read of GNSS_TAG. On release 1.2's RTL it fails at the 16 falls
between the second and the fourth edge::

    ERROR at 16054.8 ns, clk 1972: rst_n fall 25, 1.31 ns from g2 (between g2 and g3): GNSS_TAG kept the old tag 0x5a0f0f, the report must be taken
    ERROR at 25034.2 ns, clk 3075: rst_n fall 40, 40.31 ns from g2 (between g3 and g4): GNSS_TAG kept the old tag 0x5a0f0f, the report must be taken
    260846.3 ns, clk 32045: reset_report: 54 falls, -8.1 to 129.9 ns from the strobe, 41 lost, 13 taken, 0 near g2
    BENCH FAIL

With the patch it passes with 25 reports lost and 29 taken. In standalone
runs at ``clk`` periods of 7.0, 8.0, 8.138, 9.3, 10.0 and 12.5 ns, where
some falls land within 1 ns of the second edge, it passed with the patch
and failed without it at every period. A fall close to the edge that
takes the report, which is where the tear shows in silicon, is not
distinguished by a zero-delay simulation, and the bench does not check it.

Sign-off's front-end checks on the patched sources (``--only
lock,design,bench,mutants,coverage``) are given in the table below with
release 1.2's (run ready_reset_1).

==================  =======================  ===========  ======
Figure              Release 1.3 change       Release 1.2  Bar
==================  =======================  ===========  ======
lines               100%                     100%         90%
branches            99.90%                   99.90%       90%
mutants, all        26 of 30                 26 of 30     26
mutants, control    18 of 20                 18 of 20     14
bench, twelve runs  49 s                     59 to 61 s   40 s
==================  =======================  ===========  ======

The survivors are those of run mutants_2 (11, 13, 18, 26 and 91, 97). No
mutant of the draw falls in the changed lines. The twelve runs stay over
the command's guide of 40 s (a note).

2 Change files
==============

``make report-hold-change`` wrote each revision's change file from its
release 1.2 database, byte for byte the released one (``make
release-check``). The figures are given in the table below.

========  =======  =============  ========  =======  ========
Revision  RESET_B  Buffer inputs  Tie-high  Spare    Farthest
          pins     (registers)    nets      outputs  pin
========  =======  =============  ========  =======  ========
A         121      6 (44)         14        9        416 um
B         134      4 (31)         9         12       366 um
========  =======  =============  ========  =======  ========

A first version of the script gave every pin to its nearest driver with
only a cost on spare outputs. On release 1.1's database of revision A it
emptied cluster 18, the sequencer's, of its inverters, NAND2 and NOR2
cells. The committed script keeps at least one free cell of each kind in
every cluster. A trial on revision A's routed database before its ECO
rounds, with tie-high nets only and pins up to 1,217 um from their driver,
routed all 65 changed nets with no router or antenna violation in 16.1
minutes at three threads. The tie nets showed slews of 0.01 to 0.03 ns
and no capacitance or fanout violation on them.

3 Stage
=======

The metal-only stage ran at four threads on each revision's release 1.2
database. Its summaries are given in the table below.

========  ======  =========  ====  ==========  ==========  ========
Revision  Nets    Pin edits  New   Router      Antenna     Time
          routed             nets  violations  violations
========  ======  =========  ====  ==========  ==========  ========
A         69      136        9     0           0           11.7 min
B         70      150        12    0           0           10.5 min
========  ======  =========  ====  ==========  ==========  ========

No cell was added, removed, moved or resized in either revision, and no
changed net was left without wires.

4 Frozen check
==============

The first sign-off run of revision A failed the frozen check on one net::

    FAIL  frozen       10 of 12 items passed, 264 s
            fail layer/Via4: 1 changes: net21230 (Via4_YX gone from 1217.76 1582.98)
            fail layer/Metal5: 1 changes: net21230 (Via4_YX gone from 1217.76 1582.98)

``net21230`` is a reset buffer's net with eight loads, one of them a report
register. In release 1.2 its route climbed to Metal5 once. The stage
removes the wires of every net whose pins change and routes it again from
Metal1 to Metal4, so that Via4 cut and its Metal5 were not drawn again. A
read of every changed net's wires in both release 1.2 databases found no
other net with wires above Metal4, and none in revision B. A trial copy of
the stage outside the tree that kept this net's wires and left the router
to cut the branch to the moved pin stopped in the incremental global
route::

    stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
    Signal 6 received

The change's configuration therefore lists ``net21230`` under
``frozen.except``, with its reason, and a rerun of the frozen check on
revision A passed (13 of 13, with the note ``layer/Via4: frozen.except
allows 1 changes``). The first sign-off run of revision B, with that list,
failed the frozen check too::

    FAIL  frozen       10 of 13 items passed, 290 s
            fail layer/Via4: 2 changes: net18094 (Via4_YX new at 1951.68 1539.72), report_hold_high_7 (Via4_YX new at 1480.32 1467.48)
            fail layer/Metal5: 2 changes: net18094 (Via4_YX new at 1951.68 1539.72), report_hold_high_7 (Via4_YX new at 1480.32 1467.48)
            fail listed: 1 frozen.except names that match no change: net21230

The stage holds the global route of the changed nets to Metal4 but gives
the detailed route the full stack, since the other nets' guides reach
Metal5 (run record ``ready_reset_1``). Here the detailed route put one
Via4 cut on the new net ``report_hold_high_7`` and one on ``net18094``, the
net of a buffer that feeds eight gates, which it routed again in a window
that it opened. An exception that matches no change fails, so each
revision now lists its own in ``signoff/ntn_sync_engine.report_hold_a.toml``
and ``_b.toml``, which the change's configuration includes. With them the
frozen check passed in both revisions (13 of 13). The masks Via4 and
Metal5 therefore change at one place in A and two in B, by one cut and the
Metal5 above it each, and both revisions' LEF obstructions change with the
new wires. Every other shape from Via4 up is release 1.2's.

5 Neighbours and the nets goal
==============================

Sign-off's ``nets_rerouted`` counts every net whose wires differ from
release 1.2's: 73 in A and 85 in B, against the stage's 69 and 70. A
comparison of every net's wires in both databases named the others, the
neighbours that the detailed route opened and routed again:
``_037306_``, ``_051849_``, ``clknet_6_39_0_clk_regs`` and ``net24778`` in
A, and in B 15 nets, ``net18094`` among them and three tie-low nets of the
spare clusters. A's clock net keeps its cells and pins, so the frozen
check's clock tree item passes, and the timing checks read its new wires.
The goal had been set at 80 from A's count before B's stage ran, and B's
second sign-off run failed it::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 85 (at most 80)

The goal now reads 85, the changed nets and the neighbours of the
revision with more, as its comment in the configuration says.

6 Sign-off
==========

Each revision's release 1.3 layout was signed off with ``--record``
on the change's committed configuration. B's run was ``make
signoff-checks SIGNOFF_FLAGS=--record``, which runs the whole
configuration and then the feed-point check, the project's own scripts
and the view check. A's final run was ``signoff run`` alone, in a new
checkout of the same files, where ``make check-feed-points`` would first
rebuild the final database that it depends on, since every source has a
newer date there. After it, ``make own-checks check-views`` and the
feed-point check's two commands (``scripts/gen_feed_points.tcl`` on the
final database and ``diff`` with the committed feed points) ran by hand
and passed. The views were written by ``make signoff-layout``, which also
ran the frozen checks and goals of release 1.1's and 1.2's changes and,
for B, the frozen check against revision A, all passing, and ``make
views-commit`` copied them to ``views/``. The runs are given in the table
below (UTC).

========  ==================  ==================================================
Revision  Time                Verdict
========  ==================  ==================================================
A         12-28 20:25-21:10   views not yet committed, ``net21230`` not yet
                              excepted: SIGNOFF FAIL, 29 passed, failed frozen
                              and rebuilt
A         12-28 21:11-21:49   ``--record``, ``net21230`` excepted in the main
                              file, goal 80: SIGNOFF PASS, 31 passed
B         12-28 21:49-21:59   stopped after the frozen check failed (section 4)
B         12-28 22:00-22:39   ``--record``, exceptions in each revision's file,
                              goal 80: SIGNOFF FAIL, 30 passed, failed goals
                              (section 5)
A         12-28 22:01-22:58   the committed configuration but for the goal's 80
                              and the frozen reason's earlier wording: SIGNOFF
                              PASS, 32 passed; own scripts and view check
                              passed
B         12-28 22:42-23:17   ``--record``, the committed configuration: SIGNOFF
                              PASS, 31 passed and the record written; own
                              scripts and view check passed
A         12-29 04:25-05:05   ``--record``, the committed configuration: SIGNOFF
                              PASS, 31 passed and the record written; own
                              scripts and view check passed after it
A, B      12-29 05:07-05:36   ``--release`` at commit ``c1698fc`` (release 1.3),
                              side by side at six jobs each: SIGNOFF PASS, 32
                              passed each, the figures equal to the record
========  ==================  ==================================================

A's DRC line and both verdicts of the ``--release`` runs::

    PASS  drc          3 of 3 items passed, 1375 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS ntn_sync_engine-a: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ntn_sync_engine-b: 32 passed; not applicable: levels, faults

Every run that reached them passed the own scripts (GDS layers,
utilization 49.16% in A and 55.38% in B, the four-state reset check with
the report registers without reset, the shift simulation of the eight
chains, the bank proof and the spare-cluster check) and the view check.
``make compare-pins`` and ``make release-check`` (eight databases) passed.
A second run of A's stage in another folder gave the same database byte
for byte; B's stage was not run twice. The kit's extra DRC rules ran in
every run but the two with ``--release``. Continuous integration's command
passed on commit ``c1698fc`` in a fresh clone (12 passed, 29 minutes at
two threads beside the ``--release`` runs). No release run of release 1.3
in one piece, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, was made: it took 5 h 15 min for release 1.2.

The figures against release 1.2's (run signoff_8) are given in the table
below.

====================================  ==================  ==================
Figure                                Release 1.3, A / B  Release 1.2, A / B
====================================  ==================  ==================
setup slack, slow                     +0.0516 / +0.0277   +0.0516 / +0.0278
hold slack                            +0.0459 / +0.0496   +0.0459 / +0.0496
worst capacitance (limit 64 fF)       54.21 / 60.73 fF    54.21 / 60.73 fF
clk port registers, slow corner       0.277 / 0.326 ns    0.277 / 0.326 ns
IR drop, VSS                          0.042% / 0.085%     0.042% / 0.085%
power, workload run                   41.89 / 43.89 mW    41.89 / 43.89 mW
wire length                           3.858e6 / 4.144e6   3.852e6 / 4.140e6
====================================  ==================  ==================
