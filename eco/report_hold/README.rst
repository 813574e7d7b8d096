========================================
Change report_hold (release 1.3)
========================================

1 Reason
========

In release 1.2 the clk side's report registers (the report flags and the
completion, peak, NCO and epoch fields) were cleared asynchronously by
``rst_n``, while the ``hclk`` side takes them under the report handshake
and sees the reset only two ``hclk`` edges later. A reset of the ``clk``
domain that fell within two ``hclk`` edges of the edge that takes a report
cleared the fields under that edge. In silicon a fall inside the setup and
hold window of the taking edge can leave SEARCH_CYCLES, STATUS.CAPTURE,
PEAK_CELL, PEAK_METRIC, the NCO registers, GNSS_TAG, IRQ_STATUS and
``irq`` with some bits of the report and 0 in the others, or metastable.

2 Patch
=======

``change.patch`` takes the report flags and fields out of the asynchronous
clear (``rtl/capture_sequencer.sv``). They change only at the edge that
sends a report, so they hold from the send until the ``hclk`` side can no
longer take the report, and a reset of the ``clk`` domain alone leaves
each register that software reads with its old value or the whole report
("ntn_sync_engine: Ports and Registers", section 5.2). The report's
pending flags, busy flag and toggle keep their reset, and the receiver's
mask covers the toggle's fall as before. The other crossings into the
``hclk`` domain are single status levels through two-stage synchronizers
and the toggles of the three handshakes, which a reset can only move to
their reset values.

The testbench's run ``reset_sweep`` goes on, after a power-up, to the
checks of ``reset_report``: a GNSS epoch with ``rst_n`` falling at 54
points an eighth of an ``hclk`` cycle apart, from a ``clk`` cycle before
the strobe to more than an ``hclk`` cycle after the edge that takes the
report. GNSS_TAG must then read exactly the old or the new tag, the old one
for a fall before the second ``hclk`` edge after the send and the new one
for a fall after it. On release 1.2's RTL the 16 falls between the second
and the fourth edge lose the report, and the run fails. The bench reads
only the block's ports, because it also runs on the netlists, so the
fields cannot be compared at the taking edge itself.

3 Stage
=======

``stage.mk`` runs the metal-only stage (``flow/eco_metal.tcl``) on each
revision's release 1.2 layout at a pinned four threads, with the change
file of the revision. ``make report-hold-change`` writes the change file
from the revision's release 1.2 database with
``scripts/report_hold_change.py``. Each of the 165 report registers gets
its RESET_B held high. A reset buffer whose loads are all report registers
keeps them and has its input moved instead. The high level comes from
tie-high nets of standard cells that have room for more pins, and from
spare inverters, NAND2, NOR2, A21OI and O21AI cells whose inputs already
sit on tie-low nets, so their outputs are high with no input moved. No
driver takes more than eight pins. No cell is added, removed, moved or
resized and no fill is touched, and only the changed nets lose their wires
and are routed again, from Metal1 to Metal4. The figures of each
revision are given in the table below.

========  ============  ================  ==============  =======  ============
Revision  RESET_B pins  Buffer inputs     Tie-high nets,  Nets     Spare
          moved         moved             spare outputs   changed  clusters
                        (registers)                                used
========  ============  ================  ==============  =======  ============
A         121           6 (44)            14, 9           69       2, 5, 8, 16,
                                                                   18
B         134           4 (31)            9, 12           70       2, 5, 8, 12,
                                                                   17
========  ============  ================  ==============  =======  ============

Every cluster keeps at least one free cell of each kind. The masks from
TopVia1 up are release 1.2's. Via4 and Metal5 are too, but for one cut and
the Metal5 above it on three nets. In revision A the reset net
``net21230`` loses a report register, and its new route leaves out the one
Via4 cut that its release 1.2 route had. In revision B the detailed route
adds one to the spare output's net ``report_hold_high_7`` and one to
``net18094``, a neighbour that it routes again, although the global route
of the changed nets stops at Metal4.

4 Sign-off
==========

``signoff/ntn_sync_engine.report_hold.toml`` freezes each revision's
release 1.2 layout, keeping ports, base layers, clock tree, pins, pin
order, outline and the layers from Via4 to TopMetal2, with those three
nets as its exceptions (``ntn_sync_engine.report_hold_a.toml`` and
``ntn_sync_engine.report_hold_b.toml``), and sets the change's own
targets: no cell added, removed, resized or moved, and at most 85 nets
whose wires differ from release 1.2's, the changed nets of the table above
and the neighbours that the detailed route opens and routes again (73 in
revision A and 85 in B, run ``report_hold_1``). ``equiv`` and ``rtl``
compare both final netlists with the same synthesized netlist and RTL, so
revision B is still shown to be revision A's netlist.
