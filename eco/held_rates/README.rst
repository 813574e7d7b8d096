=====================================
Change held_rates (release 1.1)
=====================================

1 Reason
========

In release 1.0 the ramp rotator read RAMP_RATE from the active
configuration at every bank update, so a COMMIT during a search changed the
rate in the middle of the search, and the capture's correlations were
accumulated with two different ramps (design review, finding F1). The
change holds both rates in registers from the launch of a search to its
last bank write, so a COMMIT during a search takes effect at the next
capture ("ntn_sync_engine: Ports and Registers", section 4.2). Nothing else
in the ports, registers or timing budgets changes.

2 Patch
=======

``change.patch`` adds the 32 held-rate registers and their load to
``rtl/ramp_rotator.sv`` and ``rtl/ntn_sync_engine.sv``. The model gives
each capture the rates held at its launch, and the testbench gains the
run ``ramp_commit`` (a COMMIT of new rates during a search) and the run
``real_rate`` (subframe 9 at the real sample spacing, design review
finding F2), with their generated case files.

3 Stage
=======

``stage.mk`` runs ``flow/eco_change.tcl`` on each revision's release 1.0
layout at a pinned six threads. The stage finds the patch from the frozen
design's synthesized netlist and this change's, maps it onto the release
database's netlist, places the new cells beside their loads with every
release cell locked, adds 20 clusters of 17 spare cells at the sites of
``spare_sites_a.txt`` and ``spare_sites_b.txt`` (``make held-rates-sites``
writes them from the release database), and routes only the nets whose
pins changed. A second session sizes cells in place into adjacent fill
where the extracted setup margin is below 0.02 ns. The new registers are
stitched into scan chain 3 at positions 662 to 693.

4 Sign-off
==========

``signoff/ntn_sync_engine.held_rates.toml`` freezes each revision's
release 1.0 layout, keeping ports, placement, pins, pin order and outline,
with no exception, and sets its own targets: no cell removed or moved, and
at most two resized. Release 1.1 signed off in run signoff_7 with 463 cells
added in each revision (123 of the change and 340 spare cells), none
removed or moved, two resized in revision B, and 500 (A) and 525 (B) nets
with changed wires.
