=================================================
Run route_2: clock tree and routing with scan
=================================================

1 Setup
=======

``make final BUILD=build THREADS=8`` in the CI clone of commit ``7ca89a1``,
on its placement with stitched scan (run place_2), from 00:27 to 00:51.

2 Results
=========

The clock tree's figures are quoted below from ``5_cts.rpt`` and its log.

.. code-block:: text

   5_cts_before_repair: slow setup WNS  -0.486 ns  TNS    -9.495 ns  hold WNS  -0.803 ns  TNS  -127.366 ns
   5_cts_before_repair: fast setup WNS   1.331 ns  TNS     0.000 ns  hold WNS  -0.418 ns  TNS  -106.056 ns
   5_cts: slow setup WNS   0.012 ns  TNS     0.000 ns  hold WNS   0.073 ns  TNS     0.000 ns
   5_cts: fast setup WNS   1.331 ns  TNS     0.000 ns  hold WNS   0.050 ns  TNS     0.000 ns

Hold repair added 1,034 buffers, against 477 in route_1. Most of the new ones
are on the scan paths (SCD pins) that stitching created, which are timed with
the functional clocks in the flow's single SDC.

Global routing ended with an overflow of 3 after 50 extra iterations and the
stage stopped, as it must:

.. code-block:: text

   Metal1           66584         14594           21.92%             1 /  0 /  1
   Metal5          687102        126207           18.37%             1 /  0 /  2
   Total          1898877        520308           27.40%             2 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

3 Diagnosis
===========

All three overflowing tiles lie at x = 2,023 to 2,030 um and y = 1,015 to
1,073 um, the west mouth of the east pair's channel. The nets there are the
sweep data, write data and capture registers of banks 6 and 7, which must
leave the 121 um channel westward on Metal5 over the macros or through the
mouth. Route_1, without scan, passed the same mouth with no overflow, so the
scan wiring and the 557 further hold buffers took the last tracks.

The fix for the next run is at the cause: widen the east pair's channel, or
register the sweep data of banks 6 and 7 inside the channel so that fewer
wide buses cross the mouth, and keep hold buffers of shift paths out of the
channel mouths. Detailed routing was not started.
