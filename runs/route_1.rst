==================================================
Run route_1: trial clock tree, routing and GDS
==================================================

1 Setup
=======

``make final THREADS=8`` (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/gds.py``) on a copy of the place_1 database, before scan stitching,
from 22:17 to 23:54. The figures below are from the stage reports
``5_cts.rpt``, ``6_global.rpt``, ``6_route.rpt`` and ``6_antenna.rpt``. This
database is a trial. It is not the committed flow's database and sign-off was
not run on it.

2 Clock tree
============

Four versions of the tree were built. The first left each bank's clock gate
up to 1 mm from its SRAM, and the SRAM clock pins showed 195 to 366 ps of
slew at the typical corner against 150 ps. The fourth moves each bank gate in
front of its SRAM, drives each SRAM clock pin from its own ``sg13g2_buf_8`` on
the tap that leads its pipeline registers by about 0.6 ns, and re-buffers
clock wires over 300 um. The table below gives the SRAM clock lead over the
mean arrival at the SRAM's pipeline registers.

===========  ============  ============
SRAM         Slow corner   Fast corner
===========  ============  ============
Banks 0-7    0.51-0.64 ns  0.24-0.28 ns
RE buffer A  0.48 ns       0.14 ns
RE buffer B  0.39 ns       0.05 ns
===========  ============  ============

Hold repair then added 477 buffers, 214 of them at SRAM inputs, where the plan
had counted about 700 SRAM input nets that would need delay cells without the
lead. Clock slew at the typical corner is at most 80 ps at registers and
49 ps at SRAM clock pins. Register clock arrivals spread from 2.68 to
3.91 ns at the slow corner, which the port-register rule of sign-off has not
yet judged.

3 Routing
=========

The table below gives the timing through the stages at the slow corner
(setup, hold) and the fast corner (hold).

=========================  ==========  ==========  =========
Stage                      Slow setup  Slow hold   Fast hold
=========================  ==========  ==========  =========
after the tree and repair  +0.002      +0.078      +0.050
global route, repaired     -0.016      +0.093      +0.030
extracted after routing    -1.246      -0.055      -0.015
=========================  ==========  ==========  =========

Global routing had zero overflow (Metal2 52%, Metal3 48% used). Detailed
routing went from 24,935 violations after the first iteration to 0, with
3.67 m of wire on Metal1 to Metal5 and none above. The GDS streamed with no
merge error and no TopMetal2 shape.

4 Diagnosis
===========

The extracted setup miss comes from long nets in the west column and the
shared bank-enable buffers. The worst net carries 0.35 pF with a 5.2 ns slew.
These slew and capacitance misses were already in the global-route report
(26 slew pins, 4 capacitance pins), but the routing stage repaired timing
there without ``repair_design``. Moving the bank gates into the channels
lengthened the enable nets. Six nets also remain over the antenna ratio
(233 to 350 against 200) because antennas are not repaired after detailed
routing.

A metal-only repair of the routed database did not converge (33,579 to
33,091 violations in three iterations, mostly Metal1 shorts) and was
stopped. ``flow/route.tcl`` now runs ``repair_design`` at global route. Up
to global route this cleared every slew and capacitance miss with setup at
-0.016 ns and hold at +0.093 and +0.030 ns. Its detailed route was not run
to the end.

5 Not run
=========

DRC, LVS, the stricter antenna deck, IR drop, shift-mode timing after the
tree, and sign-off.
