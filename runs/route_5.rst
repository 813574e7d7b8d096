====================================================================
Run route_5: port-register delays and antenna repair ahead of timing
====================================================================

1 Setup
=======

The clock tree stage of commit ``c9f1320`` and the routing and extraction
stages of commit ``f36fc7c`` (revision A), on
the placed database of run ``route_4``, ``THREADS=3``, in a build folder of
its own while run ``signoff_2`` held 12 threads. Two changes were under
test.

- The clock tree stage puts a delay cell (or a buffer) ahead of each leaf's
  early port registers, as section 8.4 of the specification describes.
- The routing stage repairs antennas on the first global route, before the
  timing repair, and gives the repaired nets one more antenna pass.

2 Cause
=======

In runs ``route_3``, ``route_4`` and ``signoff_2`` the worst path of
revision A ran through one o21ai_1 whose single load sits two bank pairs
further north in the west column. The routing stage's repair timed that net
at global route with slack to spare. The antenna repair came after it and
moved wires of 22 nets to other layers (``GRT-0302 Inserted 25 jumpers for
22 nets``), and the net ended on a detour east round the column, 0.35 pF in
all, with 3.9 ns of delay. A fresh global route of the routed database gave
0.26 pF and -0.77 ns for the same net, so a repair that sees the final
global route also sees the detour.

3 Results
=========

The clock tree stage logged::

    cts: 227 clk port registers
    cts: 125 delay cells ahead of port registers
    cts: slow clk port registers within 0.301 ns of the mean 3.329 ns, 0 over 0.5 ns
    cts: fast clk port registers within 0.144 ns of the mean 1.529 ns, 0 over 0.5 ns
    cts: clk port register clock slew up to 0.139 ns at the slow corner
    5_cts: slow setup WNS   0.014 ns  TNS     0.000 ns  hold WNS   0.073 ns

The routing and extraction stages logged::

    [INFO GRT-0302] Inserted 23 jumpers for 19 nets.
    6_global: slow setup WNS  -0.056 ns  TNS    -0.086 ns  hold WNS   0.092 ns
    6_route: 2 antenna rounds after detailed routing
    6_route_extracted: slow setup WNS  -0.102 ns  TNS    -0.427 ns  hold WNS  -0.004 ns
    6_route_extracted: fast setup WNS   1.324 ns  TNS     0.000 ns  hold WNS  -0.020 ns

The table below compares the extracted figures of the flow with those of
run ``route_4``, both on the scaled SPEF copies.

=====================================  ==============  ==============
Item                                   route_4         route_5
=====================================  ==============  ==============
global route, slow setup / hold        -0.032 / +0.088 -0.056 / +0.092
detailed route violations              0               0
antenna rounds after routing           1               2
extracted slow setup WNS / TNS         -1.478 / -2.960 -0.102 / -0.427
extracted slow / fast hold WNS         -0.089 / -0.018 -0.004 / -0.020
slew, capacitance and fanout pins      30              33
=====================================  ==============  ==============

The worst path is now an ordinary logic path from a bank pipeline register
(-0.10 ns), and the long net no longer stands out. The remaining slew and
capacitance pins (worst 3.42 ns of slew on a 2.51 ns limit) and the small
setup and hold misses are left to the ECO stage (run ``eco_2``). Sign-off's
clocks, slack and electrical checks on this database are in section 4.

4 Sign-off on the routed database
=================================

``signoff run signoff/ntn_sync_engine.toml --only clocks,slack,electrical``
on this database (as ``final.odb``) gave the items below. The clocks check
failed only on its pending row, which asked for the row's removal, since
nothing failed under it::

    pass port_skew/func/slow_1p08V_125C/clk 0.34379 ns (at most 0.5), _104645_/CLK at 3.067, mean 3.411; 0 of 213 port registers over
    pass port_skew/func/fast_1p32V_m40C/clk 0.12541 ns (at most 0.5), _104617_/CLK at 1.293, mean 1.419; 0 of 213 port registers over
    pass slew/func/typ_1p20V_25C 94.102 ps (at most 150), _106006_/CLK; 0 of 9110 pins over
    fail setup/func/slow_1p08V_125C: -0.10242 ns (at least 0), _058262_/Q to _058214_/D; 11 of 18921 endpoints miss, by 0.4273 ns in all
    fail hold/func/slow_1p08V_125C: -0.003944 ns (at least 0), _054711_/Q to _063732_/SCD; 1 of 18920 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.019609 ns (at least 0), _063699_/Q to _058304_/D; 11 of 18920 endpoints miss
    fail slew/func/slow_1p08V_125C: 10 pins over; worst _085666_/C 3.416 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst place22703/X 367 fF (at most 300)

Sign-off's setup and hold figures equal the flow's extracted ones to the
picosecond. The pending row for the port-register skew is removed with this
record.
