=======================================================================
Run trace_1: revision B's ``result_ready`` slack, flow against sign-off
=======================================================================

1 Setup
=======

Revision B's worst setup endpoint in run ``signoff_5`` is the path from the
``result_ready`` input to register ``_104634_`` (the result queue's read
side), at +0.0175 ns in sign-off (slow corner, mode ``func``). The ECO
stage judges its repairs by the flow's own timing, which read that path
far more kindly. Both figures were reproduced on run ``signoff_5``'s
database of revision B (``7_eco_4.odb``, the final database, with its
extracted SPEF), in OpenROAD at one thread, on 2026-12-27:

* Sign-off's way: the slow corner alone, the SPEF read before the
  constraints and again after them. This gave +0.0175 ns, exactly as
  sign-off reports it.
* The flow's way: ``flow/eco.tcl`` run as a fifth round on ``7_eco_4`` and
  stopped before it changes anything. This gave +0.1895 ns on this path.

The figure of +0.137 ns quoted before for this path was the flow's worst
slack of the whole design, which lies on a register-to-register path
(``_061985_`` to ``_061953_/D``). Sign-off reads that path at +0.1372 ns too.
The gap on the ``result_ready`` path is therefore 172 ps, not 120.

2 Terms
=======

The table below splits the path into its terms, in ns, at the slow corner.
"Flow, reordered" is the flow with the change of section 3, in its
two-corner session.

==========================================  =========  =========  ===============
Term                                        Sign-off   Flow       Flow, reordered
==========================================  =========  =========  ===============
reference register of the input budget      _106015_   _083192_   _080163_
reference clock arrival, nominal            3.8303     3.6665     3.8192
late derate (1.05) on that arrival          +0.1915    +0.1833    +0.1909
launch: reference arrival, late             4.0218     3.8498     4.0101
input delay                                 3.7000     3.7000     3.7000
port drive (``sg13g2_buf_2``, 76 fF)        0.1902     0.1902     0.1902
data path, cells                            2.9676     2.9676     2.9676
data path, wires                            0.0176     0.0176     0.0176
capture clock, early (0.95 derate)          3.3569     3.3569     3.3569
uncertainty                                 -0.2400    -0.2400    -0.2400
clock reconvergence credit                  0.0000     0.0000     0.0000
setup time                                  -0.3424    -0.3424    -0.3424
slack                                       +0.0175    +0.1895    +0.0291
==========================================  =========  =========  ===============

Every term but the launch agrees to 0.1 ps. The flow's slow SPEF of the
final round is the same file as sign-off's slow SPEF except for its date
line, with the same extraction rules and capacitance scale, so the
parasitics play no part. Neither tool gives a reconvergence credit between
the reference register's clock path and the capture path, although they
share the tree down to ``clkbuf_0_clk_regs``.

3 Cause and correction
======================

The input budgets of ``constraints/func.sdc`` are launched from the clock
arrival of the register nearest the mean arrival of the clock's registers
(``at_mean_arrival`` in the constraints' section "Port budgets"). The
register is chosen when the constraints are read. ``flow/eco.tcl``
and ``flow/extract.tcl`` read the constraints first and the parasitics after
them, so the choice is made on a clock tree without wires. The mean
arrival at the slow corner is then 2.811 ns and ``_083192_`` lies 1.2 ps
from it. Once the SPEF is read the mean is 3.836 ns and ``_083192_`` is
170 ps early, which is the whole gap. Sign-off reads the parasitics first
and takes ``_106015_``, 5.9 ps from the mean. ``flow/cts.tcl`` already
reads them in the right order.

The correction reads the parasitics ahead of the constraints and again
after them, since the constraints' arrival query keeps reduced net models
that miss the output loads the constraints then set. In the branch that
routes everything again, the constraints follow the global route's
estimate, and the fitted layer RC is set again after them, because the
constraints load the platform's RC settings. With it the flow reads
+0.0291 ns on this path. Register-to-register endpoints of both revisions
do not move (agreement to 0.1 ps), and revision A's ``result_ready`` paths
come within 1.1 ps of sign-off.

The figures below compare revision B's worst setup endpoints, in ps.

=========================================  =========  ======  ===============
Endpoint                                   Sign-off   Flow    Flow, reordered
=========================================  =========  ======  ===============
``_104634_/D`` (``result_ready``)          +17.5      +189.5  +29.1
``_104645_/D`` (``result_ready``)          +18.0      +190.0  +29.7
``_104637_/D`` (``result_ready``)          +28.1      +200.1  +39.7
``_061953_/D`` (register to register)      +137.2     +137.2  +137.2
worst of the design                        +17.5      +137.2  +29.1
=========================================  =========  ======  ===============

4 What remains open
===================

* The change is not yet in the flow. It is made together with the
  functional ECO stage of release 1.1, where an ECO round can show its
  effect, because it moves the paths the rounds repair (below). Release
  1.0's layouts were built without it.
* With both corners loaded a session holds one reference register, picked
  by its worse offset over the two corners. On revision B the flow then
  stays 11.6 to 11.7 ps optimistic on the clock-port input paths (A: 1.1 ps
  pessimistic). The flow's own procedures with only the slow corner loaded
  give exactly +0.0175 ns, so the last part needs the slow corner judged in
  a session of its own. The setup margin of 0.03 ns of the last ECO rounds
  covers it meanwhile.
* The flow leaves ``test_mode`` free, so ``rst_n`` reaches every reset pin
  through the test bypass and is timed against its 8.14 ns maximum delay.
  These paths start at the reference register's arrival too. With the
  change, B's worst such path goes from +0.297 to +0.137 ns on the extracted
  database, and in the branch that routes everything again from -0.008 to
  -0.191 ns (total -53.3 ns over 650 endpoints) on the global route. Sign-off's mode ``func`` has four ``rst_n`` endpoints, at +3.22 ns,
  and mode ``shift`` has them at 24 ns or more. The ECO rounds' margin of
  0.15 ns would aim at these flow-only paths, which must be settled before
  the change goes in.
* ``flow/route.tcl`` reads the constraints in the same order and was not
  tried. Hold was compared only as each corner's worst value. Whether
  OpenSTA leaves out the reconvergence credit for a reference-pin launch on
  purpose was not established.

5 In release 1.1
================

The change stage of release 1.1 (``flow/eco_change.tcl``) and the
extraction report (``flow/extract.tcl``) read the parasitics before the
constraints and again after them. On release 1.0's revision B database
the change stage now reads +0.0291 ns where sign-off reads +0.0175 ns, the
residual of two corners in one session described above.

A new register can itself become the reference register, because the
constraints pick the register nearest the mean arrival when they are read
and OpenSTA can't replace a reference pin within a session. In revision B
one of the 32 new registers did, 30 ps later than release 1.0's, and the
``result_ready`` input read -0.0017 ns in the flow and +0.0047 ns in
sign-off. The change stage therefore times the routed change in a session
of its own and sizes cells on the worst paths in place up to a setup margin
of 0.02 ns (run record of release 1.1).

The ECO rounds of the full flow (``flow/eco.tcl``) and ``flow/route.tcl``
keep release 1.0's order. Release 1.1 does not run them, and in them the
change tightens the flow-only ``rst_n`` bypass paths described above.
