=============================================
Run place_2: placement with stitched scan
=============================================

1 Setup
=======

``.ci/run`` in a fresh clone of commit ``2ffddde`` with an empty build
folder and an empty HOME, THREADS = 4, while other runs loaded the machine.
The whole CI run took 29 min 28 s, of which the flow through placement took
9 min 19 s, the early sign-off 1 min 31 s and the scan shift simulation
1 min 29 s.

2 Change
========

Scan chains are stitched by location after global placement
(``flow/scan_stitch.tcl``). The chains are given in the table below.

======  =====  ======
Chain   Clock  Flops
======  =====  ======
0 to 6  clk    1,203
7       hclk   688
======  =====  ======

No chain ends on a synchronizer stage, and every scan flop is on a chain.
Before stitching, the early sign-off failed on the two scan-port exceptions
of the functional SDC, which matched no path. After it the early sign-off
gives no failed item.

3 Results
=========

The lines below are from the flow's log.

.. code-block:: text

   timing: func  setup WNS    0.031 ns  TNS      0.000 ns  hold WNS   -0.561 ns
   timing: shift setup WNS    5.093 ns  TNS      0.000 ns  hold WNS   -0.561 ns
   check_floorplan: utilization 44.1 % (cells 1140218 um2, core 3887737 um2, macros 1299796 um2), limit 49.0 %
   check_floorplan: 71544 placed cells checked against notch and halos
   check_floorplan: scan chain lengths 1203, 1203, 1203, 1203, 1203, 1203, 1203, 688
   check_floorplan: PASS

The functional setup slack fell from +0.470 ns (place_1) to +0.031 ns. The
worst path is a different placement of the same sequencer logic, still
within the 5% of the period (0.41 ns) allowed at this stage. The hold misses
at the SRAM inputs remain until the clock tree leads the SRAM clocks.

4 Failed in the same run
========================

Two CI steps failed. The search unit bench's lint found a warning that the
bank's schedule check had just introduced (fixed in the next commit). The
mutant bar of the sign-off failed with 19 of 30 mutants caught (record
``runs/mutants_1.rst``).
