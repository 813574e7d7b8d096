===============================================
Run rc_1: layer RC of the global route
===============================================

1 Cause
=======

In run ``channels_1`` the global route's repair left setup at -0.056 ns
(revision A) and -0.034 ns (B), and extraction of the routed databases
gave -2.033 and -1.604 ns. The worst paths run through the sweep return
mux. Timed both ways, revision A's worst extracted path shows the same
stages with far less capacitance on the global route (pF, slow corner):

==================  ==============  ===============  ================
Driver pin          Global route    Routed, rcx      Routed length
==================  ==============  ===============  ================
``_085341_/Y``      0.133           0.268            1,018 um
``place22323/X``    0.088           0.153            559 um
``_085982_/Y``      0.146           0.251            943 um
``place19428/X``    0.089           0.138            683 um
==================  ==============  ===============  ================

The first net has 790 um of its 1,018 um on Metal5. The layer values that
the global route used are the platform's, which come from designs that
hardly use Metal5, and give Metal5 0.086 fF/um, half the value of the
other layers. Here Metal5 is the only signal layer over the SRAM columns
and carries the long nets.

A least-squares fit of every routed net of 50 um or more in that database
(17,425 nets) against its extracted capacitance and resistance gives the
values below (nominal, per um of wire; median error of the capacitance
fit 10.1%).

=======  =====================  =====================  ==================
Layer    Platform C (fF/um)     Fitted C (fF/um)       Fitted R (ohm/um)
=======  =====================  =====================  ==================
Metal1   0.000                  0.121                  0.685
Metal2   0.169                  0.140                  0.439
Metal3   0.183                  0.155                  0.441
Metal4   0.166                  0.142                  0.435
Metal5   0.086                  0.194                  0.440
=======  =====================  =====================  ==================

2 Fix
=====

``scripts/fit_layer_rc.py`` (``make layer-rc``) writes the fit to
``flow/layer_rc.tcl``, which is committed, and the global route and the
ECO stage load it over the platform's layer values. Vias keep the kit's
cut resistances. The generator stops when a net of the database is
missing from the SPEF, and was seen to do so on revision B's SPEF read
with revision A's database.

3 Result
========

Revision A's clock tree database of run ``channels_1`` was routed again
with the fitted values (commit ``5e05615``, 3 threads, in a folder of its
own) and extracted. The figures are given in the table below (slow
corner, func mode, ns).

=================================  ==================  ==================
Stage                              channels_1          this run
=================================  ==================  ==================
global route, before repair        -0.725              -1.167
global route, after repair         -0.056              +0.001
extracted, setup WNS / TNS         -2.033 / \-         -0.791 / -3.36
extracted, hold WNS (worst)        -0.025              +0.007
=================================  ==================  ==================

The worst path is still the sweep return mux (``_086080_``, an o21ai_1
driving 0.151 pF at 1.93 ns), now 0.8 ns short instead of 2.0 ns. What
remains is the routed detour round the banks, which the global route's
length does not show. Utilization after routing is 48.68% (48.76% in
``channels_1``).

4 Not checked
=============

The ECO stage has not yet been run to the end on this database, and no
revision B database was routed with the fitted values. The figures of
``make signoff`` at commit ``9030ea6`` (run ``signoff_3``) use the
platform's values.
