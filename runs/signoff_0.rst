==================================================
Run signoff_0: whole sign-off on the trial layout
==================================================

1 Setup
=======

``signoff run`` with every check, ``-j 4``, on the routed trial layout of run
``route_1`` (no scan, flow before the ECO stage), with a configuration that
differed from ``signoff/ntn_sync_engine.toml`` only in its name and file
paths and that had no crossing entries or feed points yet. Its netlist came
from the RTL of commit ``b1ce4ec``, older than the RTL it was compared with.
The purpose was to see every class of miss before the first full layout of
the current flow. The run took 2 h 24 min beside layout runs, DRC alone 2 h.

2 Results
=========

The verdict of each check is quoted below from the run's log.

.. code-block:: text

   PASS  lock, design, size, placement, equiv, grid, bench, macros, routing,
         parasitics, corners, coverage, constrained, clocks, sdc, power, ir,
         gatesim, mutants
   FAIL  structure    8 constant outputs (scan_out), 9 unread inputs (scan_in, htrans[0])
   FAIL  antenna      6 nets break an antenna rule, ratio up to 321 against 200
   FAIL  crossings    1507 crossings with no [[crossing]] entry
   FAIL  electrical   77 slew pins (worst 5.795 ns), 38 capacitance pins (498.7 fF)
   FAIL  slack        setup -2.079 ns slow; hold -0.020 ns slow, -0.012 ns fast,
                      at SRAM address and data pins
   FAIL  lvs          400161 faults at the 512x64 macros' edges, 32638 at the
                      256x32: a wire touches its inner Metal1
   FAIL  rtl          124 of 9121 registers differ from the RTL
   FAIL  exceptions   2 false paths on scan ports match no path
   FAIL  drc          213406 M1.b and 74083 M1.e markers, at the RE buffers' edges
   ERROR record       no runs/signoff.csv yet

3 Diagnosis and fixes
=====================

The LVS faults lie on the cell rows' pitch inside every SRAM. The rows, and
with them the Metal1 rails of the grid, ran under the macros, and the rails
touched the SRAMs' own Metal1. The Metal1 spacing markers lie along the same
rails at the RE buffers' edges. The floorplan now cuts the rows at the halos,
and the floorplan check fails on any row under a macro (commit ``f12e890``).

The hold misses at the SRAM pins come from parasitics. The kit's extraction
rules are nominal, and sign-off scales every capacitance by 1.12 at the slow
corner and by 0.88 at the fast one, while the flow timed the nominal values.
The ECO stage and the per-corner views now read the same scaled copies, and
the ECO keeps a hold margin of 0.05 ns (commit ``e7e6f28``).

The setup, slew and capacitance misses are the ones recorded in run
``route_1``. The flow now repairs design rules at global route, and the ECO
stage repairs them again on extracted parasitics. The antenna nets led to
repair rounds after detailed routing.

The crossings check, run on the synthesized netlist of the current RTL, found
two clk registers ORed into the STATUS.SEARCHING synchronizer. That level now
leaves from a register, and the configuration lists every crossing (13 of 13
items pass). htrans[0] is listed as unread with its reason. The scan ports
and the two scan false paths are connected only in a layout with stitched
chains, which this one had not. The rtl misses follow from the old netlist
and were not taken as faults of the current RTL.

4 Not judged
============

Density was not checked by the DRC. Power and IR drop passed
with the grid fed over all its pins, since the feed points of the assumed
chip grid were added afterwards.
