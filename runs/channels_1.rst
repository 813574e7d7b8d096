=======================================================
Run channels_1: drivers between channels leave, A and B
=======================================================

1 Cause
=======

The worst path of runs ``route_3``, ``route_4`` and ``signoff_2`` ran from a
gate in the channel of bank pair 0 to its load two pairs further north. A
net from one channel of the west column to another can only run east round
the banks, since Metal5, the one signal layer over them, runs east to west.
The floorplan check lists every such net and fails on each one driven from
a channel (74 on the unfenced placement of revision B, record ``fence_1``).

Run ``fence_1`` kept each pair's logic in an exclusive fence. That removed
every such net but cost 2.5 ns (A) and 3.9 ns (B) of setup at the clock tree
stage: repair, tree and hold buffers that did not join a fence were pushed
out of the 800 um channels, so the nets from the SRAM pins deep in a channel
to its mouth could not be buffered along their length.

2 Fix
=====

Only the cells that cause the detour move. At every legalization (after
global placement, after repair, in the clock tree, routing and ECO stages)
each net with pins in two channels whose driver sits in a channel has its
driver moved to the mouth of its own channel, 5 um clear of the halo, and
the detailed placer settles it; where the mouth is crowded, the placer may
push a cell back in, so the next pass moves the cells left over 10 um
further out, up to five passes (``legalize`` in ``flow/common.tcl``). A
macro's output cannot move, so there the loads in other channels move
instead. Every other cell stays where the global placer put it, and new
buffers may sit in any channel. The fences are gone.

The driver's inputs then run from its channel to the mouth and its output
from the mouth into the other channel, which is the route that the router
had to take anyway; the timer now sees it from placement on.

Two more changes went into this run:

- Revision B stitches its scan chains in revision A's order, read from the
  order file that A's placement writes (``scan_order.txt``), so that one
  set of test patterns serves both revisions and sign-off's ``[frozen]``
  logic check of B against A sees the same chains.
- The ECO stage runs in two rounds, each in a session of its own: the
  second repairs what extraction after the first shows. In run ``eco_3``
  the one round left 10 slew and 6 capacitance pins, all on buffers that
  the round had added and timed without parasitics.

Global placement is now a stage of its own (``4_gpl.odb``).

3 Results
=========

Placement (commit ``d4006c1``)::

    A: channels: 105 cells that drove a net between channels moved to their mouth in 3 passes
       delta HPWL 5 % at the first legalization
    B: channels: 100 cells that drove a net between channels moved to their mouth in 3 passes
       delta HPWL 5 % at the first legalization
    A: check_floorplan: 3 column channels: 0 nets driven across channels, 37 broadcasts into several, 4 scan hops
       check_floorplan: PASS
    B: check_floorplan: revision B strip 297.76 um, free area 88.9 % of revision A's
       check_floorplan: 3 column channels: 0 nets driven across channels, 38 broadcasts into several, 5 scan hops
       check_floorplan: PASS

The same eviction on the placement of run ``route_5`` moved 84 drivers; the
detailed placer pushed 12 of them back into the crowded mouth (inside the
soft blockage there), which is why each further pass moves them 10 um
further out.

=====================================  ==================  ==================  ==================  ==================
Item                                   route_5 A           fence_1 A           channels_1 A        channels_1 B
=====================================  ==================  ==================  ==================  ==================
legalization after global placement    +5% HPWL            +22% HPWL           +5% HPWL            +5% HPWL
CTS setup WNS / TNS before repair      -0.325 / -33.9      -4.806 / -380       -1.816 / -19.0      -2.495 / -1,162
CTS setup WNS / TNS after repair       +0.014 / 0.000      -2.524 / -54.8      +0.011 / 0.000      +0.004 / 0.000
CTS hold WNS after repair              +0.073              +0.051              +0.053              +0.051
CTS hold buffers                       \-                  \-                  663                 498
port registers, slow (ns of mean)      0.301               0.316               0.248               0.237
global route overflow                  0                   not converged       0 (14 extra its)    0
global route setup before repair       -0.937 / -101.6     \-                  -0.725 / -45.7      -0.699 / -78.9
global route setup after repair        -0.056 / -0.086     \-                  -0.056 / -0.166     -0.034 / -0.269
=====================================  ==================  ==================  ==================  ==================

Times in ns, at the slow corner, as the flow reports them.

4 Routing
=========

Both revisions routed globally without overflow and detailed routing
reached 0 violations (A: 25,326 after the first pass, 0 after five; B:
26,770, 0 after six), in about 65 minutes at 6 threads each.

Revision A's routing stage then stopped in its antenna rounds, as it
should: the bank clock gates' enable net (``net25977``, from the buffer
``load_slew25977`` to the gates of banks 1, 3 and 5) kept a Metal2 ratio of
477 against 200 at ``banks[1].bank_gate.gate/GATE`` after three rounds,
each of which added one diode. Its route runs about 417 um on Metal2 up the
halo east of banks 1 and 2 and 317 um on Metal1, and the router joined the
diodes above Metal2, so they protected nothing. Two rounds that routed the
net again gave the same ratio, at all three gates. The antenna rounds now
go further for a net that stays over the ratio: a diode in the first
round, new wires in the second, and from the third a buffer (buf_4) beside
each pin over the ratio, whose larger input takes the long wire. The rounds
were resumed on the database that the stage kept
(``6_route_antenna_failed.odb``), with the net counted as seen twice.

The extracted timing of the routed databases was far worse than the
global route's: setup -2.033 ns (A) and -1.604 ns (B) against -0.056 and
-0.034 ns. The worst paths run through the sweep return mux, whose gates
the global placer puts deep in the channels (x = 63 to 200 um) beside the
SRAM pins that they read, from a select register in the centre: centre to
channel 0's far end, a mux gate, out to the mouth (an evicted driver),
into channel 1's far end and back to the centre, about 3.5 mm in all. In B
the a21oi_2 at the mouth of channel 0 took 2.64 ns to drive its net into
channel 1. These are the nets that detour round the banks in any
placement; the eviction makes the timer see them from placement on, but
the routed wires came out longer than the global route's estimate.

5 ECO rounds
============

Revision B, from its routed database (figures of the flow on the extracted
parasitics, slow corner)::

    eco: round 1 starts at setup -1.6042 ns, hold -0.2268 ns, 60 slew, cap and fanout violations
    eco: 191 cells added or resized          (15 resized, 59 buffers, 96 hold buffers)
    eco: wires of 232 nets removed, 387 nets to route
    router violations after the first pass 2,205, 0 after four; 2 antenna rounds
    7_eco_1: slow setup WNS  -0.308 ns  TNS    -1.110 ns  hold WNS   0.144 ns
    eco: round 2 starts at setup -0.3077 ns, hold 0.0358 ns, 28 slew, cap and fanout violations
    7_eco_2: slow setup WNS  -0.006 ns  TNS    -0.006 ns  hold WNS   0.144 ns

Each round's repair times the nets that it adds with no wire at all
(EST-0027), so its new buffers came out overloaded once routed: after
round 2, ``wire26083`` drove 453 fF against 300. The ECO stage now gives
each new net the wire capacitance of its pins' span (a fifth more for
detours, the slow corner's scale) and repairs again before routing. A
third round with that change was run on B's round 2 database.

Revision A's first ECO round was started with the stage as it stood
before that change. Its session read ``flow/eco.tcl`` as it ran, and the
file was changed under it: the round wrote its database after routing
(0 antenna violations) and then stopped on a line of the new version. Its
database was extracted in a session of its own and round 2 ran with the
new stage. Flow scripts are not to be edited while a run uses them.

Revision A (round 1 without the span load, round 2 with it)::

    eco: round 1 starts at setup -2.0326 ns, hold -0.0247 ns, 27 slew, cap and fanout violations
    eco: 247 cells added or resized          (18 resized, 54 buffers, 144 hold buffers)
    eco: wires of 311 nets removed, 509 nets to route
    router violations after the first pass 2,567, 0 after five; 1 antenna round
    eco: round 2 starts at setup -0.2780 ns, hold 0.0389 ns, 5 slew, cap and fanout violations
    eco: 16 new nets loaded by their span, 7 slew, cap and fanout violations, setup 0.1052 ns
    7_eco_2: slow setup WNS  -0.010 ns  TNS    -0.020 ns  hold WNS   0.114 ns
    7_eco_2: fast setup WNS   1.295 ns  TNS     0.000 ns  hold WNS   0.049 ns

A third round on B's round 2 database with the span load (one load and
repair, as committed at ``3309c9c``) cut the electrical misses to 4 slew
pins of 0.02 ns or less on SRAM inputs, 2 capacitance pins of 10 fF or
less and 1 fanout pin, but left setup at -0.715 ns: the second repair's
own new buffer (``wire26097``, a buf_1) drove its long wire at 1.6 ns,
since its net had no load in turn. A version that repeats the span load
and the repair until a repair adds no net (four passes) was run on B's
round 2 database too::

    7_eco_3: slow setup WNS  -0.308 ns  TNS    -0.792 ns  hold WNS   0.144 ns
    slew: 5 SRAM input pins (worst 0.75 ns against 0.60); capacitance: wire26111/X 0.34 pF

Its worst path runs through nine buffers that the ECO repairs added to one
net from the ramp register to the banks' mux inputs (five buf_1 among
them, 1.26 and 1.85 ns on the last two). It was not adopted; neither third
round is in the quoted results.

Round 3, sizing only (commits ``ec15f33`` and later), on each revision's
round 2 database: the drivers of nets over a slew or capacitance limit go
up one drive strength, then setup is repaired by sizing and pin swaps, so
that no net is added and nothing is timed without wire::

    A: eco: round 3 starts at setup -0.0103 ns, hold 0.0491 ns, 2 slew, cap and fanout violations
       eco: pass 1 upsized 1 drivers of nets over a slew or capacitance limit
       eco: sizing only, 2 cells resized, 5 nets to route
       7_eco_3: slow setup WNS  -0.043 ns  TNS    -0.134 ns  hold WNS   0.114 ns
    B: eco: round 3 starts at setup -0.0058 ns, hold 0.0503 ns, 21 slew, cap and fanout violations
       eco: pass 1 upsized 6 drivers of nets over a slew or capacitance limit
       eco: sizing only, 8 cells resized, 18 nets to route
       7_eco_3: slow setup WNS   0.078 ns  TNS     0.000 ns  hold WNS   0.144 ns

Only a fanout figure on one buffer (whose loads include antenna diodes)
remained in the flow's report in each. In A the pin swap that the repair
took for +0.032 ns came out at -0.043 ns once its nets were routed again:
the swapped nets are timed without wire in the round that swaps them. A
first version of the round counted a swapped cell as unchanged, so its
nets would have kept their old wires; it was stopped before routing and
the cell states now hold the net on each pin.

A fourth round, sizing only, on A's round 3 database swapped the pin back
and ended where round 2 had, with the capacitance miss mended::

    eco: round 4 starts at setup -0.0429 ns, hold 0.0491 ns, 1 slew, cap and fanout violations
    eco: sizing only, 1 cells resized, 3 nets to route
    7_eco_4: slow setup WNS  -0.010 ns  TNS    -0.020 ns  hold WNS   0.114 ns

The final databases are A's round 4 and B's round 3; both sizing rounds
were run on copies of the round 2 databases and their outputs copied into
the layout folders.

6 Sign-off
==========

``signoff run`` first on the round 2 databases of both revisions, each
with its own ``--out``, and then with ``--only`` on the sizing rounds'
databases (last in this section). Revision B ran
every check; A left out bench, coverage, mutants, gatesim and rtl (which
judge the RTL and the synthesized netlist and passed on B's run), drc (95
minutes at ``signoff_2``), levels, goals, faults and record. Revision B's
frozen check ran on its own once A's final database stood.

Revision B::

    PASS  lock, rebuilt, design, size, structure, placement, grid, crossings, equiv,
          bench, parasitics, corners, antenna, constrained, macros, exceptions, clocks,
          sdc, coverage, power, lvs, routing, gatesim, ir, rtl, mutants, goals
    FAIL  drc          3 of 4 items passed, 4587 s
            fail pending/*: nothing fails under the pending row ntn_sync_engine-b:drc: remove the row
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.005794 ns (at least 0), _059503_/Q to _059453_/D; 1 of 18921 endpoints miss
    OPEN  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 16 pins over; worst _063049_/A1 2.922 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst wire26083/X 453 fF (at most 300)
    FAIL  record       13 of 18 items passed (runs/signoff.csv holds signoff_2's figures)
    FAIL  frozen       3 of 4 items passed
            pass ports: 0 changes; pass logic: 0 changes; pass pin_order: 0 changes
            fail pending/*: nothing fails under the pending row ntn_sync_engine-b:frozen: remove the row
    figures: cells_added=1559 cells_removed=1643 cells_resized=930 cells_moved=72760 nets_rerouted=75867
    figures: power_mw=43.793 setup_slack_ns=-0.005794 hold_slack_ns=0.050291 cell_area_um2=1.2181e+06

The DRC of revision B in the narrowed outline is clean: the M1.e marker of
``signoff_2`` beside the lower RE buffer is gone, and its pending row is
removed, as is the frozen row (B's chains now follow A's order).

Revision A::

    PASS  lock, rebuilt, design, size, placement, structure, grid, antenna, crossings,
          equiv, macros, parasitics, corners, constrained, clocks, exceptions, sdc,
          power, routing, ir, lvs
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire26625/X 323 fF (at most 300)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.010291 ns (at least 0), _053427_/Q to _053269_/D; 2 of 18921 endpoints miss, by 0.01975 ns in all
    clocks: port_skew/func/slow_1p08V_125C/clk 0.26838 ns (at most 0.5), 0 of 213 port registers over
    figures: power_mw=41.791 setup_slack_ns=-0.010291 hold_slack_ns=0.037674 cell_area_um2=1.2161e+06 wire_length_um=3.8353e+06
    SIGNOFF PARTIAL ntn_sync_engine-a (not signed off): 21 passed; open: slack, electrical

After the sizing rounds (A round 4, B round 3), ``--only lock, rebuilt,
placement, grid, antenna, parasitics, corners, slack, clocks, electrical,
routing, lvs, equiv, structure``::

    B: PASS  every check run; slack and electrical only flagged their stale pending rows
       figures: setup_slack_ns=0.077761 hold_slack_ns=0.05029 cell_area_um2=1.2182e+06
    A: PASS  every check run but slack; electrical flagged only its stale pending row
       OPEN  slack  fail setup/func/slow_1p08V_125C: -0.010316 ns, _053427_/Q to _053269_/D; 2 of 18921 endpoints miss, by 0.01979 ns in all

7 Revision B beside revision A
==============================

=====================================  ==================  ==================
Item (run channels_1)                  A                   B
=====================================  ==================  ==================
east edge (um)                         2,739.84            2,442.24
free area (um2, core less macros)      2,487,368           2,211,761 (88.9%)
utilization (final cell area)          48.89%              55.08%
global route usage, overflow           28.3%, 0            34.4%, 0
setup after the ECO stage (ns)         -0.0103             +0.0778
hold after the ECO stage (ns)          +0.0377             +0.0503
static IR drop VDD / VSS               0.04% / 0.04%       0.05% / 0.08%
power, workload run                    41.8 mW             43.8 mW
=====================================  ==================  ==================

8 Not checked
=============

- DRC of revision A on this layout.
- A whole ``make signoff`` from a clean clone: the run went stage by stage
  in the working checkout (THREADS=6), with two departures from the make
  flow recorded above (A's antenna rounds resumed on the database that the
  routing stage kept, and A's first ECO round extracted in a session of
  its own).
- The new scan order was checked by sign-off's frozen check (same chains
  in A and B) and by the scan shift simulation of B (own checks); it was
  seen to fail once on an order file missing one register::

      Error: scan_stitch: build/evict_test/bad_order.txt holds 9109 of 9110 scan flops in chains 0 1 2 3 4 5 6 7
