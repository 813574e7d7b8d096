=====================================================
Run route_3: both revisions routed on the cut rows
=====================================================

1 Setup
=======

``make final THREADS=8 REVISION=a`` and ``THREADS=4 REVISION=b``, from a
clean build of commit ``f12e890`` (rows cut at the macro halos, the east
pair's channel as wide as the column's, the outline sized with a growth of
1.30). The ECO stage was then run at commits ``00c7e0e`` and ``526f406``.

2 Results
=========

The stage figures of revision A are quoted below from the stage reports.
Revision B, with the same netlist, gave the figures in the table that
follows.

.. code-block:: text

   5_cts:         slow setup WNS   0.003 ns  hold WNS   0.073 ns   fast hold   0.048 ns
   global route:  overflow 0, 28.2% of resources used
   6_global_before_repair: slow setup -0.518 ns  hold -0.212 ns
   6_global:      slow setup WNS   0.009 ns  hold WNS   0.082 ns   fast hold   0.050 ns
   detailed route: 24,660 violations after iteration 0, 0 after iteration 4
   6_route:       1 antenna round (banks[7].accumulator.capture_ramp), then 0
   7_eco_before:  slow setup WNS  -1.240 ns  hold WNS  -0.156 ns   fast hold  -0.021 ns
   eco:           63 slew, cap and fanout violations before repair

The table below compares the two revisions.

=============================  ===============  ===============
Item                           Revision A       Revision B
=============================  ===============  ===============
clock tree, slow setup / hold  +0.003 / +0.073  -0.014 / +0.077
global route, overflow         0                0
global route, slow setup       +0.009           +0.001
global route, fast hold        +0.050           +0.029
detailed route, violations     0                0
antenna rounds after routing   1                1
wire length                    3,787,603 um     3,778,860 um
cells, no fill                 75,738           75,661
cell area, no fill             1,211,486 um^2   1,209,827 um^2
utilization                    48.71%           52.64%
=============================  ===============  ===============

Clock tree synthesis added 803 hold buffers and the global-route repair 90
more in revision A. ``scripts/compare_pins.tcl`` passes on the two routed
databases. Every north, west, notch and south pin is unchanged, the 25 east
pins moved by -204.000 um with the edge, and 3 TopMetal1 straps of each net
fall away with the strip.

3 Diagnosis
===========

Two faults came out of the ECO stage. With extraction in the same session,
the router stopped on non-orthogonal Metal2 wires at the SRAM pin edges
(DRT-1010), because extraction drops the router's patches from the wires in
memory. Extraction now runs in a session of its own (``flow/extract.tcl``).
With that fixed, the incremental detailed route of 306 rerouted nets started
from 16,993 violations, did not converge and stopped with DRT-0206
(checkConnectivity). That ECO is not solved. Both revisions' sign-off runs
therefore read the routing stage's database as ``final.odb``, with its DEF
and GDS written from it by ``scripts/write_def.tcl`` and ``flow/gds.py``.

The gap between global route and extraction has two causes. The platform's
wire estimates take a tenth of the technology LEF's cut resistances and
nominal capacitance, while sign-off extracts with the LEF's values and scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The worst
setup path runs through an a21oi_1 that drives 356 fF and takes 3.74 ns. The
worst hold miss ends on a scan data pin (SCD), which the functional clocks
time with the scan enable left free. Global routing now estimates each corner the way
sign-off extracts it and repairs with 20% slew and capacitance margins
(commit ``dab2dda``). Its effect is judged in run ``route_4``.
