======================================================
Run eco_3: incremental ECO route on route_5's database
======================================================

1 Setup
=======

The ECO stage of commit ``61f125a`` with ``ECO_ROUTE=incremental``, on the
routed database of run ``route_5`` (revision A) and its extracted SPEF,
``THREADS=3``, in a build folder of its own while two placements held 12
threads. Run ``eco_2`` is the full way on the same database (ECO stage of
commit ``f36fc7c``, ``THREADS=6``). It was stopped in its third antenna
round when the session before ended, so it has no extracted figures.

2 Cause of the earlier failure
==============================

The first incremental attempt ran a full global route on the routed
database before the repair and kept every wire. That route rewrote the
guides of all 75,000 nets, the wires no longer followed them, and the
detailed router stopped at about 17,000 violations (DRT-0206). This run
reads the extracted parasitics, starts the global router incrementally
(``global_route -start_incremental``) before the repair, removes only the
wires of the nets of added, resized or moved cells, and ends the
incremental route, so every other net keeps its guides and its wires.

3 Results
=========

The stage logged::

    7_eco_extracted_before: slow setup WNS  -0.102 ns  TNS    -0.427 ns  hold WNS  -0.004 ns
    7_eco_extracted_before: fast setup WNS   1.324 ns  TNS     0.000 ns  hold WNS  -0.020 ns
    [INFO RSZ-0038] Inserted 28 buffers in 69 nets.
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 142 hold buffers.
    eco: 188 cells added or resized
    eco: wires of 217 nets removed, 387 nets to route
    [INFO DRT-0199]   Number of violations = 1384.
    [INFO DRT-0199]   Number of violations = 0.
    7_eco: 2 antenna rounds after detailed routing, 0 nets over the ratio
    7_eco: slow setup WNS   0.023 ns  TNS     0.000 ns  hold WNS   0.032 ns  TNS     0.000 ns
    7_eco: fast setup WNS   1.324 ns  TNS     0.000 ns  hold WNS   0.038 ns  TNS     0.000 ns

The two ways are compared in the table below. The full way's times are at
6 threads and the incremental way's at 3.

=======================================  ==================  ==================
Item                                     eco_2, full         eco_3, incremental
=======================================  ==================  ==================
repair timed on                          fresh global route  extracted SPEF
cells added or resized                   157                 188
nets routed                              all 75,394          387
violations after the first pass          23,444              1,384
passes to 0 violations                   7                   5
start to first clean route               1 h 37 min          46 min
antenna rounds (nets before each)        30, 3, 1, stopped   5, 1
whole stage                              over 1 h 54 min     1 h 46 min
extracted slow setup / hold WNS (ns)     not reached         +0.023 / +0.032
extracted fast hold WNS (ns)             not reached         +0.038
=======================================  ==================  ==================

Each antenna round reruns the router over the whole block (about 20 minutes
at 3 threads), so the rounds, not the repair, now take most of the stage.

4 Sign-off on the result
========================

``signoff run ... --only slack,clocks,electrical,antenna`` on the ECO's
database (as ``final.odb``) gave::

    PASS  antenna      1 of 1 items passed, 111 s
    FAIL  electrical   11 of 19 items passed, 340 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst banks[0].bank_gate.gate/GATE 2.685 ns (at most 2.507), ANTENNA_110/A 2.685 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire26405/X 424.6 fF (at most 300), wire26400/X 367.5 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 2 pins over; worst wire26405/X 380.7 fF (at most 300), wire26400/X 329.5 fF (at most 300)
            fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst wire26405/X 336.9 fF (at most 300)
    PASS  slack        42 of 42 items passed, 341 s
    PASS  clocks       16 of 16 items passed, 751 s

Setup and hold pass in both modes at every corner (+0.0228 ns slow setup,
+0.0321 ns hold), equal to the flow's extracted figures to the picosecond,
so the gap between the flow and sign-off is nil here. The hold margin of
0.05 ns left +0.032 ns after routing, and the setup margin of 0.1 ns left
+0.023 ns: the new nets, timed as bare pins during the repair, took about
0.02 and 0.08 ns of them.

The electrical misses are on the long enable net of the bank clock gates
and its ``wire`` buffers from the routing stage. The repair saw those nets
with their extracted parasitics and still left them over the limit; the
cause was not found in this run, and the class stays open.

5 Not checked
=============

DRC, LVS and the other checks were not run on this database. The full way
was not repeated to its end, so its extracted slack is missing from the
comparison.
