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
