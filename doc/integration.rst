==================================
ntn_sync_engine: Integration Notes
==================================

1 Block
=======

``ntn_sync_engine`` is one flat hard block in IHP SG13G2. It sits between the
DFE, which occupies the notch of its L outline, the downlink demodulator on
the west, the modem timer and the AHB fabric on the north, and the GNSS
baseband on the east. It is delivered in two outlines built from one netlist.
Their sizes are given in the table below. The origin is the south-west
corner.

=======================  ====================  ====================
Item                     Revision A            Revision B
=======================  ====================  ====================
height H                 1,712.34 um           1,712.34 um
width of the upper arm   2,739.84 um           2,442.24 um
width of the lower arm   1,644.00 um           1,644.00 um
notch (south-east)       1,095.84 x 771.12 um  798.24 x 771.12 um
area                     3.847 mm^2            3.566 mm^2
=======================  ====================  ====================

The sizes are derived in "ntn_sync_engine: Specification", section 9, from
the synthesized cell area of the current netlist, and they hold once the
outline is frozen at that area.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks, listed in the table below. They are asynchronous
to each other, and all crossings between them are inside the block.

=====  ==========  ===========  =============  ============================
Clock  Functional  Period (ns)  Scan shift     Setup / hold uncertainty
=====  ==========  ===========  =============  ============================
clk    122.88 MHz  8.14         20 MHz, 50 ns  0.24 ns / 0.05 ns
hclk   48 MHz      20.833       20 MHz, 50 ns  0.24 ns / 0.05 ns
=====  ==========  ===========  =============  ============================

2.2 Resets
----------

The two resets are described in the table below. Both clocks must run while
either reset is asserted, because each reset also clears the other domain's
side of the crossings through a synchronizer on that domain's clock.

===========  ============  ==========================  ===============
Reset        Assertion     Release                     Minimum length
===========  ============  ==========================  ===============
``rst_n``    asynchronous  any time, synchronized      100 ns
                           inside the block
``hresetn``  asynchronous  synchronous to ``hclk``     2 ``hclk``
                                                       cycles
===========  ============  ==========================  ===============

``hresetn`` follows the AMBA convention. The chip must release it from a
register clocked by ``hclk``, because the block uses it directly on its
``hclk`` registers and times the release by recovery and removal checks. The
AHB port accepts a transfer in the first ``hclk`` cycle after the release.
The 100 ns minimum of ``rst_n`` covers four ``hclk`` cycles and two ``clk``
cycles, so that the ``hclk`` side of the crossings sees the reset through its
two-stage synchronizer. In test mode both reset synchronizers are bypassed
and the tester drives the resets directly. The effect of each reset is given
in "ntn_sync_engine: Ports and Registers", section 5.

3 Port timing budgets
=====================

The budgets below are the specification's limits. The delays are maxima
counted from the mean clock arrival at the block's registers, and the minimum
delays are 0 ns.

================  ======================================  =====  =====  ====  ====
Interface         Ports                                   Clock  Mode   In    Out
================  ======================================  =====  =====  ====  ====
samples in        ``sample_in_*``                         clk    func   2.9
samples out       ``sample_out_*``                        clk    func         4.4
AHB-Lite inputs   ``hsel``, ``haddr``, ``htrans``,        hclk   func   9.4
                  ``hwrite``, ``hsize``, ``hwdata``,
                  ``hready``
AHB-Lite outputs  ``hrdata``, ``hreadyout``, ``hresp``    hclk   func         9.4
interrupt         ``irq``                                 hclk   func         9.4
result stream     ``result_valid``, ``result_data``,      clk    func   3.7   3.7
                  ``result_ready``
timer and GNSS    ``timer_*``, ``gnss_*``                 clk    func   3.3
scan shift        every port                              both   shift  20.0  20.0
================  ======================================  =====  =====  ====  ====

The delays are in nanoseconds. In both modes each input is driven by
``sg13g2_buf_2`` and each output drives 20 fF. The GNSS and timer inputs are
retimed to ``clk`` outside the block and get no synchronizer inside it.

4 Pins
======

The pins are placed by side as given in the table below. Pins on the north
and south edges alternate between Metal2 and Metal4, and pins on the east,
west and notch edges use Metal3. The banks of the west column block Metal1
to Metal4, so no pin lies over them. Every north pin lies at least 50 um
west of the east edge of revision B.

====================  =================================  =====  ======================
Side                  Ports                              Pins   Span (um)
====================  =================================  =====  ======================
north                 AHB-Lite, ``irq``, result stream,  127    x = 1,321 to 1,901
                      timer strobes, ``clk``,
                      ``rst_n``, ``hclk``, ``hresetn``
west                  ``sample_out_*``                   25     y = 251 to 321, in the
                                                                lowest bank channel
notch, vertical edge  ``sample_in_*``                    25     x = 1,644,
                                                                y = 199 to 270
east                  ``gnss_*``                         25     y = 1,495 to 1,565,
                                                                above the east banks
south                 ``scan_en``, ``test_mode``,        18     x = 1,192 to 1,257
                      ``scan_in``, ``scan_out``
====================  =================================  =====  ======================

The spans run from the first pin centre to the last. Each pin is 0.2 um wide
and 1 um long, with one end on the edge. Pins are 3.84 um apart on the north
and south edges and 2.94 um apart on the others, with 24 um between groups,
and the groups of each side are centred on the stretch of edge reserved for
them.

No pin is placed on the horizontal edge of the notch, which is shortened in
revision B.

5 Power grid
============

The block's supply pins are TopMetal1 straps that run north to south over the
whole L. They are 4 um wide and placed in pairs, VSS to the west and VDD to
the east with 5 um between them, and each net repeats every 60.48 um. The
first VSS strap is centred 25.28 um from the west edge and the first VDD strap
34.28 um. Below them the block uses Metal5 straps over the SRAMs and Metal1
cell rails. The block has no TopMetal2 shape, because TopMetal2 belongs to the
chip.

For IR-drop analysis the block assumes the chip's TopMetal2 grid given in the
table below. Sign-off feeds the block only where a strap of this grid crosses
a TopMetal1 strap of the same net.

=====================  ==================================================
Item                   Assumed chip grid
=====================  ==================================================
layer, direction       TopMetal2, east to west
strap width            10 um
pitch                  100 um for each net, VDD and VSS 50 um apart
position               first VDD strap centred 25 um above the south edge
connection             TopVia2 array at each crossing, 10 cuts, 0.22 ohm
feed points            621 per net in revision A, 576 in revision B
=====================  ==================================================

The straps of this grid are 40 um apart, which keeps the 5 um spacing that the
kit requires between TopMetal2 lines wider than 5 um running side by side for
more than 50 um (TM2.bR). The feed points of revision B are generated in the
same way from the revision B layout. The block's static drop limit is 2.5% per
rail, measured from these feed points. The drop in the chip's grid adds to it,
so the chip holds its own share of the total drop outside the block.

6 Revision B
============

Revision B removes a strip 297.60 um wide along the east edge of the upper
arm, for its full height of 941.22 um, so that the same netlist takes 55% of
its free area against 49% in revision A. The east edge of the upper arm
moves from x = 2,739.84 um to x = 2,442.24 um. The GNSS pins move with that edge and
keep their order, their y positions and their layer. Nothing else changes at
the boundary. The north, west, south and notch pins keep their positions and
layers, and the netlist is equivalent to revision A. Inside the block the east
bank pair moves west by the width of the strip, and the power grid, its feed
points, the clock tree, placement and routing are redone.

7 Hand-off views
================

The Makefile builds the views listed in the table below for each revision.

===========  ==========================================================
View         Content
===========  ==========================================================
GDS          full layout, with the kit's cells and SRAMs, no TopMetal2
LEF          L outline, pins, TopMetal1 supply pins, obstructions
Liberty      timing model at slow (1.08 V, 125 C), typical (1.20 V,
             25 C) and fast (1.32 V, cells at -40 C, SRAMs at -55 C)
netlist      Verilog after layout, with scan chains, clock tree and
             repair cells
SPEF         parasitics extracted from the routed layout
SDC          functional and scan shift modes, with the budgets of
             section 3
===========  ==========================================================

The Liberty models are made from the routed layout with its extracted
parasitics. The SRAM timing in them comes from the kit's Liberty at each
corner.

``make views`` writes the files listed in the table below to ``views/`` in
the build folder of the revision. The netlist is also copied to ``final.v``
beside the routed database.

=================================  ==============================================
File                               Content
=================================  ==============================================
``ntn_sync_engine.gds``            layout, as written by ``make gds``
``ntn_sync_engine.lef``            abstract, with the L as an OVERLAP outline
``ntn_sync_engine.v``              netlist
``ntn_sync_engine_supply.v``       netlist with ``VDD`` and ``VSS`` connected to
                                   every cell
``ntn_sync_engine_<corner>.lib``   timing model, ``<corner>`` is ``slow``,
                                   ``typical`` or ``fast``
``ntn_sync_engine_<corner>.spef``  parasitics of the routed layout
``ntn_sync_engine_func.sdc``       functional constraints as read by the flow
``ntn_sync_engine_shift.sdc``      scan shift constraints as read by the flow
``constraints/func.sdc``,          constraint sources of the block
``constraints/shift.sdc``
=================================  ==============================================

Each timing model is written in an OpenROAD session that loads only its own
corner. With several corners loaded, the fast model would take the slow
corner's clock-to-output delays and hide hold misses at the chip. The models
describe functional mode, with ``scan_en`` and ``test_mode`` at 0, so these
two pins have no timing arcs. No input has a driving cell in the models,
although the block's constraints give each one the ``sg13g2_buf_2`` of
section 3. Every arc therefore starts at the pin, and the chip adds its own
drivers. ``VDD`` and ``VSS`` are supply pins on the corner's voltage. The
models contain neither the 5% on-chip variation derates nor the clock
uncertainty of the block's constraints, which the chip applies in its own
analysis.

The abstract has no obstruction in the notch and no TopMetal2 shape, so the
chip can reach the notch pins from the DFE and run its TopMetal2 grid over
the block. The kit's extraction rules hold a single RC corner, so the three
SPEF files contain the same parasitics. In the written constraints every port
delay refers to the clock pin of the register nearest the mean clock arrival,
from which the budgets of section 3 are counted.

``make views-commit`` copies the abstract and the three timing models of a
revision to ``views/a`` or ``views/b`` in the repository, so that sign-off
can compare those copies with a fresh build. ``make check-views`` checks the
views of a revision against each other. Every LEF pin must have a label of
its name in the GDS, lying on a pin shape of the label's layer in both the
LEF and the GDS, and the LEF pins and the Liberty pins of every corner must
match the netlist ports in name, direction and bus width.

8 Scan
======

Every register is a scan flip-flop, and the block has eight chains. Chains 0
to 6 hold ``clk`` registers and chain 7 holds ``hclk`` registers. No chain
changes clock. In shift mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 20 MHz. The clock gates pass the clock while ``scan_en`` is 1,
and the reset synchronizers are bypassed while ``test_mode`` is 1. The SRAMs
are not in the chains, and their BIST ports are tied inactive. The chains are
stitched after placement, so their order follows the layout, and their
lengths are reported in the run record of each layout.

Revision A stitches its chains by the location of its registers, and
revision B stitches them in revision A's order (the placement of A writes
the order, and B's placement reads it). Both revisions therefore have the
same chains, register for register, and one set of test patterns serves
both. Revision B's scan wires are longer than they would be in an order of
its own; they carry data only while shifting, and the shift mode is timed.

9 Release 1.1
=============

Release 1.1 changes one behaviour. The ramp rotator holds RAMP_RATE from
the launch of a search to its last bank write, so a COMMIT during a search
takes effect at the next capture ("ntn_sync_engine: Ports and Registers",
section 4.2). Release 1.0 let such a COMMIT change the rate in the middle of
a search. Nothing else in the ports, registers or timing budgets changes.

Each revision's release 1.1 layout is its release 1.0 layout with the
change made as an ECO, so every release 1.0 cell keeps its place and
orientation. The 32 registers that hold the two rates and their input
logic, 123 cells in all, are added beside their loads, two buffers of
revision B are given a larger drive in place, and only the nets whose pins
changed are routed again (258 in A, 261 in B). No cell is removed or
moved. Revision B
is still revision A's netlist up to sizes and buffers. Both revisions'
final netlists are proved against the same RTL and against the same
synthesized netlist in sign-off, and ``make compare-pins`` compares their
pins.

The new registers lie in scan chain 3, which grows from 1,203 to 1,235
flip-flops. They are the registers ``ramp.held_rate0`` bits 0 to 15
followed by ``ramp.held_rate1`` bits 0 to 15, at positions 662 to 693
counted from ``scan_in[3]`` (position 1 is the first flip-flop after the
port). The other chains and every other position keep release 1.0's
order. The chain lengths are given in the table below.

=====  =====  ===========  ===========
Chain  Clock  Release 1.0  Release 1.1
=====  =====  ===========  ===========
0      clk    1,203        1,203
1      clk    1,203        1,203
2      clk    1,203        1,203
3      clk    1,203        1,235
4      clk    1,203        1,203
5      clk    1,203        1,203
6      clk    1,204        1,204
7      hclk   688          688
=====  =====  ===========  ===========

Release 1.1 adds 20 clusters of 17 spare cells to each revision, 5,116.6
um2 in all, for later fixes in metal only. Each cluster holds two
``sg13g2_sdfrbpq_1``, one ``mux2_1``, two ``nand2_1``, two ``nor2_1``, two
``inv_1``, one ``xor2_1``, one ``a21oi_1``, one ``o21ai_1``, one ``buf_2``
and four ``tielo``, 255.83 um2. The reasons for the mix and the sites are
given in "ntn_sync_engine: Specification", section 9.5. The spare inputs
are tied low and their outputs are open, and the spare registers hold no
state (clock and reset tied low) and are not in a chain. The spare cells
are named ``spare_<cluster>_<cell>_<index>``. The centres of the placed
clusters are given in the table below. Every cell of a cluster lies within
81 um of its centre, and every logic cell lies within 301 um (A) and
303 um (B) of a centre.

=======  ====================  ====================
Cluster  Revision A x, y (um)  Revision B x, y (um)
=======  ====================  ====================
0         1423.9,  1047.8       1466.0,  1084.1
1          296.1,   290.1        221.0,   288.1
2         2585.6,  1535.5       2294.9,  1535.9
3          293.4,  1424.1        245.4,  1424.7
4         1065.0,   226.0       1523.4,   233.4
5         1863.0,  1462.1       1637.8,  1466.5
6          747.5,   798.6        879.2,   247.4
7         2155.5,  1003.1       2261.4,  1062.7
8         1078.5,  1483.7        971.9,  1470.3
9         1481.0,   236.7        748.6,   849.1
10         299.8,   862.4       1483.5,   630.7
11         739.2,   345.2        281.5,   859.9
12        2556.1,  1062.5       1914.3,  1539.5
13         742.5,  1367.8       1062.2,  1082.3
14        1097.4,   640.7       1833.3,  1005.6
15        1790.6,  1025.6       1199.0,   232.5
16        2188.8,  1532.6       1064.8,   626.9
17        1046.4,  1058.7       1304.1,  1464.3
18        1478.6,  1472.5        560.5,   287.4
19        1519.1,   634.5        629.7,  1425.8
=======  ====================  ====================

Every release remains buildable from the tree. The tree's RTL and flow
are release 1.0's, and each later release is a change in ``eco/`` applied
to the layouts of the one before. ``make release-check`` compares the
final databases of a build with the SHA-256 of the released ones.

10 Release 1.2
==============

Release 1.2 changes one behaviour. A prediction of a configuration that a
reset of the ``hclk`` domain invalidated is not loaded into the NCO when
``hresetn`` falls at least 4 ``clk`` cycles before the subframe 9 strobe,
whether the predictor was still running or had finished, even when a set
committed after the reset is valid at the strobe. The NCO then keeps its
words for one frame ("ntn_sync_engine: Ports and Registers", section 5.3).
Release 1.1 loaded such a prediction. Nothing else in the ports, registers,
timing budgets or scan chains changes.

Each revision's release 1.2 layout is its release 1.1 layout with the
change made in metal only. One spare NAND2 and one spare inverter of the
cluster nearest the flag's register (cluster 18 in A, 17 in B, given in
"ntn_sync_engine: Specification", section 9.5) are connected, and six nets
are routed again: the two new nets, the flag's old next state,
``config_valid`` and the two tie nets that the spare inputs leave. No cell
is added, removed, moved or resized and the fill is unchanged, so every
base layer is release 1.1's. The changed nets use Metal1 to Metal4, so the
masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4,
and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release
1.1's. The scan chains and their order are release 1.1's.

11 Release 1.3
==============

Release 1.3 changes one behaviour. The report registers of the ``clk`` side
keep their values through a reset of the ``clk`` domain, so a report on its
way to the ``hclk`` domain when ``rst_n`` falls reaches SEARCH_CYCLES,
STATUS.CAPTURE, PEAK_CELL, PEAK_METRIC, the NCO registers, GNSS_TAG,
IRQ_STATUS and ``irq`` whole, or is lost. It is lost when ``rst_n`` falls
before the second ``hclk`` edge after the report is sent, and taken when it
falls after that edge ("ntn_sync_engine: Ports and Registers", section
5.2). Release 1.2 cleared the report registers with the reset, so a fall of
``rst_n`` close to the edge that takes a report could leave these registers
with some bits of the report and 0 in the others. Nothing else in the
ports, registers, timing budgets or scan chains changes.

Each revision's release 1.3 layout is its release 1.2 layout with the
change made in metal only. The RESET_B pins of the 165 report registers
leave the ``clk`` domain's reset tree for tie-high nets, and a reset buffer
that drives only report registers has its input moved instead. The high
level comes from tie-high nets of standard cells and from spare cells whose
inputs are already tied low, with at most eight pins on each. No cell is
added, removed, moved or resized and the fill is unchanged, so every base
layer is release 1.2's. The changed nets use Metal1 to Metal4. TopVia1,
TopMetal1, TopVia2 and TopMetal2 are release 1.2's, and so are Via4 and
Metal5 but for one place in revision A and two in revision B, given below.
The scan chains and their order are release 1.1's.

The pins moved and their drivers are given in the table below. The spare
cells used are listed in "ntn_sync_engine: Specification", section 9.5.
In revision A one reset net that loses a report register, ``net21230``, had
a Via4 cut and Metal5 above it, which its new route leaves out. In revision
B the detailed route adds a Via4 cut and Metal5 above it to two nets,
``report_hold_high_7`` and ``net18094``. The masks Via4 and Metal5
therefore change at these places too.

========  ============  ===============  ========  =======  ======
Revision  RESET_B pins  Buffer inputs    Tie-high  Spare    Nets
                        (registers)      nets      outputs  routed
========  ============  ===============  ========  =======  ======
A         121           6 (44)           14        9        69
B         134           4 (31)           9         12       70
========  ============  ===============  ========  =======  ======

12 Known limits
===============

Both revisions are signed off at release 1.3 (run report_hold_1), and the
hand-off views of both are release 1.3's, which that run rebuilt. The
items below are known limits that an integrator may meet.

=============================  ==========================================  ==================
Item                           Status                                      Run
=============================  ==========================================  ==================
setup margin of revision B     +0.0277 ns on the ``result_ready`` input    report_hold_1
                               (+0.0278 ns in release 1.2); met, the
                               thinnest of the block
hold margin                    +0.0459 ns (A) and +0.0496 ns (B) at the    report_hold_1
                               fast corner, as in release 1.2; met
placed cells                   76,504 (A) and 76,455 (B) with the spare    report_hold_1
                               cells, above the estimate of 32,000 at
                               the smallest lane count
spare cells                    11 (A) and 14 (B) of 340 in use, in five    report_hold_1
                               clusters of each revision; every cluster
                               keeps a free NAND2, NOR2 and inverter
report registers               no reset, so from power-up to the first     report_hold_1
                               report they hold unknown values, which no
                               output shows (four-state reset check)
=============================  ==========================================  ==================
