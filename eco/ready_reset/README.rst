========================================
Change ready_reset (release 1.2)
========================================

1 Reason
========

In release 1.1 the capture sequencer cleared the prediction's ready flag
only at the next predictor start or at the NCO load (design review,
"Review of release 1.1", finding L1). Set A is committed and predicted at
the subframe 8 strobe, ``hresetn`` pulses before the subframe 9 strobe,
and set B is committed at once, so CONFIG_VALID is 1 again at the strobe,
which then loads set A's words while NCO_FREQ_HI, NCO_FREQ_LO and NCO_RATE
read 0. A reset while the predictor still runs gives the same load, since
the copy of set B waits for the run. The control document's section on a
reset of the ``hclk`` domain alone says that such words are not loaded.

2 Patch
=======

``change.patch`` clears the ready flag in every cycle in which
CONFIG_VALID is 0 (``rtl/capture_sequencer.sv``): the flag's next state is
its old next state AND ``config_valid``. A reset of the ``hclk`` domain
clears ``config_valid`` and a new set is copied only after the run, so a
prediction of an invalidated set is dropped, finished or not. Gating by the
synchronized ``hresetn`` level alone would miss a reset that ends before
the run does.

The testbench's run ``nco_load`` plays two new generated cases,
``reset_after_prediction`` and ``reset_during_prediction``, in which every
rotated sample and the NCO registers are checked against the model, which
now models resets of the ``hclk`` domain and later COMMITs. Both fail on
release 1.1's RTL, with the first wrong sample at sample 0 of subframe 9.
The case ``ramp_commit`` gains a COMMIT during capture 4's search, so that
capture 5 must use the rates taken at its own launch, which catches a
rotator that takes new rates one capture late.

3 Stage
=======

``stage.mk`` runs the metal-only stage (``flow/eco_metal.tcl``) on each
revision's release 1.1 layout at a pinned four threads, with the change
file of the revision. One spare NAND2 takes the flag's old next state and
``config_valid``, one spare inverter after it drives the flag's D pin, and
the scan data and enable pins stay. The spare inputs leave their tie nets.
No cell is added, removed, moved or resized and no fill is touched, and
only the changed nets lose their wires and are routed again, from Metal1 to
Metal4. The masks from Via4 up are release 1.1's. The cells used are given
in the table below.

========  ==================  =======  =====================================
Revision  Register            Cluster  Spare cells
========  ==================  =======  =====================================
A         ``_113254_``        18       ``spare_18_nand2_1_1``,
                                       ``spare_18_inv_1_1``
B         ``_113254_``        17       ``spare_17_nand2_1_0``,
                                       ``spare_17_inv_1_0``
========  ==================  =======  =====================================

4 Sign-off
==========

``signoff/ntn_sync_engine.ready_reset.toml`` freezes each revision's
release 1.1 layout, keeping ports, base layers, clock tree, pins, pin
order, outline and the layers from Via4 to TopMetal2, with no exception,
and sets the change's own targets: no cell added, removed, resized or
moved. ``equiv`` and ``rtl`` compare both final netlists with the same
synthesized netlist and RTL, so revision B is still shown to be revision
A's netlist.
