=============================================================
Run eco_change_1: the held ramp rates as an ECO, trial on 1.0
=============================================================

1 Setup
=======

The fix of F1 (RAMP_RATE held for each search) is to reach both released
layouts as an ECO, with every release 1.0 cell in place. This trial ran
``scripts/eco_patch.py`` and ``flow/eco_change.tcl`` on scratch copies of
run ``signoff_5``'s final databases (release 1.0's layouts) at two threads,
on 2026-12-27, while the release run ``signoff_6`` used the rest of the
machine. Revision B ran three times while the stage was being finished and
A once, with the stage three small edits older than B's last run. Nothing
here is released, and the stage is not yet in the Makefile.

2 Patch
=======

``eco_patch.py`` pairs the registers of release 1.0's synthesized netlist
and of the fixed RTL's by the name of their output nets (9,110 and 9,142
registers), compares every sink's fan-in cone by random simulation and
proves the equal ones with ABC's ``cec``.

====================================================  =======
Sinks                                                 Count
====================================================  =======
same structure                                        29,726
restructured by synthesis, same function (proved)     308
changed registers (``ramp.ramp_product0/1[5..15]``)   22
new registers (``ramp.held_rate0/1[15:0]``)           32
removed registers                                     0
====================================================  =======

Each changed cone equals its old cone with the RAMP_RATE bits of the
configuration replaced by the held bits, which was simulated and then
proved. The patch therefore moves 126 pins of 102 release gates to the new
registers and copies the new registers with their load logic from the new
netlist: 32 ``sg13g2_sdfrbpq_1``, 9 ``mux2_1``, 23 ``nand2_1``, 23
``o21ai_1`` and 14 ``inv_1``, and no cell is left dead. A leaf is found in
the database through its driver's output pin and any repair buffers behind
it. The script was seen to stop on a missing moved gate, a missing leaf
register and an unknown clone of a leaf.

3 Stage
=======

The stage removes the fill, adds the cells (prefix ``eco_fix_``), makes the
connections, places each new cell at the centre of what it connects to and
legalizes with every release cell locked, and stops if a release cell has
moved. Every clock, reset and scan enable leaf near the change already
drives eight loads, the library's fanout limit, so each group of up to
eight new flops gets a copy of the nearest leaf buffer. The 32 flops join
chain 3 between ``ramp.ramp_product1[10]`` and ``ramp.ramp_product1[12]``,
chosen from revision A's order so that both revisions shift alike; the
chain grows from 1,203 to 1,235 flops. Only the changed nets lose their
wires before the incremental global route, the detailed route with the
flow's antenna rounds and the fill. The timing is then read from the
extracted parasitics in a session of its own, since the span loads set on
new nets otherwise hide their extracted wires.

4 Result
========

================================================  ===================  ===================
Figure (flow's timing, slow / fast)               B                    A
================================================  ===================  ===================
cells added / removed / resized / moved           123 / 0 / 0 / 0      123 / 0 / 0 / 0
nets routed again                                 177                  178
setup WNS, release                                0.1372 / 1.222 ns    0.0516 / 1.293 ns
setup WNS, changed                                0.1372 / 1.2205 ns   0.0516 / 1.2845 ns
hold WNS, release                                 0.1471 / 0.0496 ns   0.065 / 0.0493 ns
hold WNS, changed                                 0.1471 / 0.0496 ns   0.0645 / 0.0493 ns
worst new path, fast hold                         +0.056 ns            +0.088 ns
slew, capacitance and fanout violations           0                    0
router violations, last iteration                 0                    0
antenna violations                                0                    0
run time                                          54 min               45 min
================================================  ===================  ===================

The final netlists were checked against the fixed RTL's synthesized netlist
by ``eco_patch.py --check`` (30,129 sinks simulated and proved, scan enable
and test mode at 0): PASS in both revisions, and FAIL, as it must, for the
release database against the new netlist. The scan shift simulation passes
on B with chain 3 at 1,235 flops and fails with the release length. Sign-off's
frozen check, run alone with a scratch configuration whose start is each
revision's release database, passed in both (ports, placement, pins, pin
order and outline unchanged).

5 Open
======

* The held flops are 16.8 um wide and the rows near the ramp logic are 70%
  used, so legalization put them up to 182 um (B) and 141 um (A) from their
  loads, and the clock taps are fed from clock nets up to 260 um away.
* The faithful copy uses 37 cells more than 32 multiplexers would.
* Sign-off's ``equiv`` and ``rtl`` checks, DRC, LVS, GDS, the other timing
  and electrical checks, power, IR, views and gate simulation were not run
  on the changed layouts. The router's retry on DRT-1231 never ran.
* The stage's make rules, the archive's feed of ``final.spef``, ``final.v``
  and the scan order, the spare clusters and sign-off's frozen
  configuration for release 1.1 are still to be joined.
