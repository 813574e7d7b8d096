==========================================
Run place_1: first placement, revision A
==========================================

1 Setup
=======

``make flow-ci THREADS=4`` on commit ``5c3d1df`` (LANES = 4): synthesis,
floorplan with the L outline, scan replacement, grid, timing-driven global
placement, design repair, detailed placement, and timing at the slow corner
(1.08 V, 125 C) with 5% derates and ideal clocks in both modes. The run took
6 min 25 s.

2 Outline
=========

The outline is sized from the synthesized cell area (934,037 um2) times a
growth factor of 1.35 for scan, ties, repair, the clock tree and hold cells,
at 49% of the core less the macros. The factor of 1.35 replaced the planned
1.25 after scan, ties and placement buffers alone took the area to 1.22
times the synthesized figure. The table below gives the result.

====================  ==============================
Item                  Value
====================  ==============================
W x H                 2,776.3 x 1,735.0 um
Notch                 1,110.4 x 782.5 um
Core area             3,887,737 um2
Macro area            1,299,796 um2
Revision B strip      206.9 um wide
Bank channels         181.4 um (west column), 121 um (east pair)
====================  ==============================

3 Results
=========

The check script reads the placed database. Its lines are quoted below.

.. code-block:: text

   check_floorplan: utilization 44.0 % (cells 1138551 um2, core 3887737 um2, macros 1299796 um2), limit 49.0 %
   check_floorplan: 10 macros, orientations MX R0
   check_floorplan: 71453 placed cells checked against notch and halos
   check_floorplan: 220 signal ports checked for side and layer
   check_floorplan: 9109 scan flops, 0 plain flops
   check_floorplan: PASS

Timing at placement is given in the table below.

=====  =========  ===  =========
Mode   Setup WNS  TNS  Hold WNS
=====  =========  ===  =========
func   +0.470 ns  0    -0.564 ns
shift  +5.050 ns  0    -0.564 ns
=====  =========  ===  =========

The worst setup path (func) runs through 33 cells of the capture
sequencer's counter logic with four placement buffers, and arrives at
7.09 ns against a required 7.56 ns. The worst hold paths end at the SRAM data
inputs, whose hold time at the slow corner exceeds a register's
clock-to-output. The plan covers them by leading the SRAM clocks in the clock
tree, which this run does not build.

Repair added 8,040 buffers in 1,219 nets (1,034 fanout violations, 313 slew)
and 2,002 tie cells for the SRAMs' unused BIST inputs. The tie cells are one
per pin group under the fanout limit of 8.

4 Not run
=========

No clock tree, routing, hold repair or revision B placement. Scan chains are
not stitched, so the early sign-off reports the scan-port exceptions as
matching no path (see the run table).
