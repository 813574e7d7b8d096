===================================================
Run signoff_1: whole sign-off of revision A
===================================================

1 Setup
=======

``signoff run signoff/ntn_sync_engine.toml -D revision=a -j 6 --record`` at
commit ``526f406``, on the routed revision A database of run ``route_3``.
The ECO stage had stopped, so ``final.odb`` was the routing stage's
``6_route.odb``, with ``final.def`` and ``final.gds`` written from it by
``scripts/write_def.tcl`` and ``flow/gds.py``. The sign-off of revision B
(run ``signoff_b1``) ran beside it on the same commit. The pending list was
still the one written before any routed database existed.

2 Results
=========

The verdicts are quoted below from the run's log. A FAIL on a check whose
items all passed comes from a stale pending row, which the run asks to
remove.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, exceptions, constrained, sdc
   items all pass (stale pending row only): structure, placement, antenna,
         crossings, grid, equiv, parasitics, macros, corners, routing, power,
         lvs, ir, gatesim
   OPEN  electrical   slow: 36 slew pins, worst _086082_/C 5.087 ns (at most 2.507)
                      slow: 19 capacitance pins, worst place22710/X 713.5 fF (at most 600)
   OPEN  slack        setup/func/slow -1.2398 ns, 24 of 18921 endpoints
                      hold/func/slow -0.15627 ns, fast -0.020786 ns, _054711_/Q to _063732_/SCD
                      hold/shift/fast -0.069536 ns, hresetn to _113794_/D
   OPEN  clocks       port_skew/func/slow/clk 0.65443 ns (at most 0.5), 150 of 213 port registers
   ir    VDD 0.05% and VSS 0.03% worst drop, fed at the 621 points of each net
   drc   every rule clean outside the SRAMs (density not checked), 5,487 s
   figures: synth_cells=61916 die_area_um2=4.6915e+06 core_area_um2=4.6322e+06
            cell_area_um2=1.2115e+06 wire_length_um=3.7876e+06 power_mw=41.846
            setup_slack_ns=-1.2398 hold_slack_ns=-0.15629 search_cycles_times_lanes=67008
   SIGNOFF FAIL (stale pending rows); open: slack, clocks, electrical

The die and core areas of sign-off are those of the bounding box. The L
itself is 3,846,513 um^2 (W 2739.84 um, H 1712.34 um). The pending list now
holds only the three open checks, each with its figure, so the same layout
reads SIGNOFF OPEN.

3 Diagnosis
===========

Every structural, layout and verification check passes on the routed
layout: DRC, LVS, antennas, routing, grid, crossings, equivalence of RTL,
synthesized and final netlists, gate-level simulation, power and IR drop. The misses are timing and electrical rules after
extraction, and the skew of the clk port registers.

The setup, slew and capacitance misses are those found by the flow's own
extracted report in run ``route_3``. They are left because the ECO stage
that should repair them stops in detailed routing. The shift-mode hold miss
from hresetn was a missing exception: functional mode already takes no hold
check into the other domain's synchronizer, and shift mode now does the same
(commit ``cb83337``). A timing-only run on the same layout then read the
same figures with that miss gone, and with the exceptions check still
passing.

The port registers of clk spread from 2.74 to about 4.0 ns of arrival, so
their budgets at the ports do not follow one mean. The tree needs the port
registers balanced among themselves, which is the next clock tree change.

4 Revision B
============

Run ``signoff_b1`` read the routed revision B database of run ``route_3``
on the same commit, with the shift-mode exception not yet in place. Its
misses are of the same classes as revision A's, and its port-register skew
passes.

.. code-block:: text

   OPEN  electrical   slow: 73 slew pins, worst _086268_/C 5.51 ns; 29 capacitance pins, worst 461.2 fF
   OPEN  slack        setup/func/slow -1.4023 ns, 29 of 18921 endpoints
                      hold/func/fast -0.035781 ns, _063684_/Q to _060794_/SCD
                      hold/shift/slow -0.79731 ns, hresetn to _113794_/D (exception added since)
   items all pass (stale pending row only): structure, placement, crossings,
         equiv, parasitics, corners, antenna, grid, routing, power, clocks,
         lvs, macros, ir
   PASS  lock, design, size, bench, constrained, exceptions, sdc, coverage

Gate-level simulation and rtl of revision B pass. Its DRC found 3 M1.e
markers (0.22 um Metal1 space next to a wide line) at y = 600.00 um, at
x = 1151.52, 1174.36 and 1519.07 um along the lower RE buffer's pin edge,
where revision A is clean. Their cause has not been read yet, and they stand
in the pending list. The mutant check of revision B had not finished when
this record was written.
