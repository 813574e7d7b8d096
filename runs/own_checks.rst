================================================
Run own_checks: project sign-off scripts
================================================

1 Checks
========

Three scripts measure what the sign-off command does not, and ``make
own-checks`` runs them together with the scan shift simulation and the bank
proof. Every script prints one line starting with its name and ``PASS`` or
``FAIL``, and exits non-zero on a failure or when it cannot run. The scripts
and their limits are listed in the table below.

=================================  ================  ======================================================
Script                             Make target       Check
=================================  ================  ======================================================
``scripts/check_gds_layers.py``    ``gds-layers``    no shape on TopMetal2 (layer 134, every datatype) in
                                                     ``final.gds``, TopMetal1 shapes counted and non-zero
``scripts/utilization.tcl``        ``utilization``   routed cells without fill and decap over rows less
                                                     macros, 48.5 to 49.5% (A) or at most 55.0% (B)
``scripts/reset_xcheck.sh``        ``reset-xcheck``  no X or Z on any output port of the netlist from 1 ns
                                                     after reset to 400 ``clk`` cycles after release
=================================  ================  ======================================================

The layer numbers are read from the kit's KLayout layer properties, where
TopMetal2 is 134 (drawing 0, label 1, pin 2, text 25) and TopMetal1 is 126.
A GDS without TopMetal1 fails, because an empty TopMetal2 would then only show
a wrong layer map. The utilization takes the core area as the sum of the row
areas and fails if that sum differs from the core outline by more than
0.01%, because rows cut around the macros would subtract them twice.

``own-checks`` reads ``$(LAYOUT_DIR)/final.gds``, ``final.odb`` and the
netlist ``$(FINAL_NETLIST)``, by default ``$(LAYOUT_DIR)/final.v``. It runs
``scripts/scan_shift_sim.sh`` on that netlist and ``formal/run.sh`` as the CI
does. No target rebuilds a view, so a missing view fails its check.

2 Inputs
========

The layout inputs are the trial routed layout of run route_1
(``build/be/a``), which has no stitched scan chains. The netlists are the
synthesized netlist ``build/synth/ntn_sync_engine.v`` and a netlist written
from the route_1 database with ``write_verilog`` into
``build/owncheck/try/final.v``. Each bad input is a copy in
``build/owncheck`` with one change, made by the script named below, which is
kept there with it.

==========================  ==================================  ====================================================
Bad input                   Made by                             Change
==========================  ==================================  ====================================================
``final_tm2.gds``           ``add_topmetal2_box.py``            one 10 x 10 um box on TopMetal2 drawing (134/0)
``final_tm2_text.gds``      ``add_topmetal2_text.py``           one ``VDD`` label on TopMetal2 text (134/25)
``final_row_cut.odb``       ``cut_one_row.tcl``                 row ``ROW_0`` removed
``synth_no_reset.v``        ``remove_result_valid_reset.py``    ``RESET_B`` of the ``result_valid`` flop tied to 1
==========================  ==================================  ====================================================

3 Results
=========

The results on good and bad inputs are given in the table below. Run times
are wall-clock with one thread.

==================  =====================================  ========  =====================================  ======
Check               Good input                             Time      Bad input                              Time
==================  =====================================  ========  =====================================  ======
gds-layers          PASS, TopMetal2 0, TopMetal1 12,679    9 s       FAIL, TopMetal2 1 (box), 1 (label)     6 s
utilization         none passes, see 3.2                   6 s       FAIL, 46.54% (route_1, revision A)     6 s
reset-xcheck        PASS on both netlists                  16, 23 s  FAIL, ``result_valid`` X at 1 ns       17 s
==================  =====================================  ========  =====================================  ======

3.1 TopMetal2
-------------

.. code-block:: text

   $ klayout -zz -r scripts/check_gds_layers.py -rd gds=build/be/a/final.gds
   check_gds_layers: TopMetal1.drawing                126/0       12585 shapes
   check_gds_layers: TopMetal1.pin                    126/2          92 shapes
   check_gds_layers: TopMetal1.text                   126/25          2 shapes
   check_gds_layers: PASS (TopMetal2 shapes 0, TopMetal1 shapes 12679, top cell ntn_sync_engine)

   $ $PYTHON_EXE scripts/check_gds_layers.py build/owncheck/final_tm2.gds
   check_gds_layers: TopMetal2.drawing                134/0           1 shapes
   check_gds_layers: FAIL (TopMetal2 shapes 1, TopMetal1 shapes 12679, top cell ntn_sync_engine)

   $ $PYTHON_EXE scripts/check_gds_layers.py build/owncheck/final_tm2_text.gds
   check_gds_layers: TopMetal2.text                   134/25          1 shapes
   check_gds_layers: FAIL (TopMetal2 shapes 1, TopMetal1 shapes 12679, top cell ntn_sync_engine)

A missing file gives ``check_gds_layers: FAIL (no GDS file ...)``.

3.2 Utilization
---------------

The route_1 database misses the revision A target, and it is the failing
case. No routed database that meets 49% exists yet, so only the failing case
of revision A was seen.

.. code-block:: text

   $ DATABASE=build/be/a/final.odb REVISION=a openroad -no_init -no_splash -exit scripts/utilization.tcl
   utilization: die bounding box    W    2776.32 um   H    1735.02 um
   utilization: die area                 3947877 um2
   utilization: core area, 455 rows      3887737 um2
   utilization: macro area, 10           1299796 um2
   utilization: free area                2587940 um2
   utilization: cell area,  75295        1204355 um2
   utilization: FAIL (46.54 %, revision a limit 48.5 to 49.5 %)

With ``REVISION=b`` the same database prints ``PASS (46.54 %, revision b limit
at most 55.0 %)``. That database has the revision A outline, so this line
shows only that the revision B limit is applied. It is no revision B result.
The copy with one row removed fails with ``rows cover 3881481 um2 of the
3887737 um2 core outline``, and a missing database with ``no database``.

``scripts/check_floorplan.tcl`` takes the core area from the core outline
polygon and leaves out the ``CORE_SPACER`` masters, which in this kit are
exactly the fill and decap cells. On the route_1 database it reports the same
core, macro and cell areas (46.5%).

3.3 Reset simulation
--------------------

The testbench holds ``rst_n`` low for 100 ns and ``hresetn`` for two
``hclk`` cycles, released 1 ns after the next ``hclk`` edge (53.1 ns). Both
clocks run from time 0 (``clk`` 8.14 ns, ``hclk`` 20.833 ns). ``scan_en``,
``test_mode`` and every other input are 0. All ten output ports are checked on
every falling edge of either clock, from 1 ns, before the first clock edge,
to 400 ``clk`` cycles after release. In that window ``hreadyout`` must be 1
and ``hresp``, ``irq``, ``result_valid`` and ``sample_out_valid`` 0. A
netlist whose registers never clock would keep its reset values and pass,
so the bench then reads STATUS (0) and ID (0x4E540100) and sends one sample,
which must leave exactly 6 edges later. A copy of the bench that expected
5 edges and an ID of 0x4E540101 failed on both probes.

.. code-block:: text

   $ scripts/reset_xcheck.sh build/synth/ntn_sync_engine.v build/owncheck/xcheck_synth
   reset_xcheck: PASS (603 checks of 10 ports, 0 unknown, from 1.0 ns to 400 clk cycles after release,
                 probes answered, ntn_sync_engine.v, 16 s)

   $ scripts/reset_xcheck.sh build/owncheck/try/final.v build/owncheck/xcheck_final
   reset_xcheck: PASS (603 checks of 10 ports, 0 unknown, from 1.0 ns to 400 clk cycles after release,
                 probes answered, final.v, 23 s)

   $ scripts/reset_xcheck.sh build/owncheck/synth_no_reset.v build/owncheck/xcheck_bad
   reset_xcheck_tb:     1.000 ns result_valid     = 0000000X
   reset_xcheck_tb:     1.000 ns result_valid     = x, expected 0
   reset_xcheck: FAIL (603 checks of 10 ports, 1 unknown, 1 wrong values or probes, synth_no_reset.v, 17 s)

The flop without reset takes a known input at the first ``clk`` edge, so it
is caught only by the check at 1 ns. A check after release alone would pass
it.

The kit's cell models are used, with its own ``sg13g2_slgcp_1``, and the SRAM
models with ``FUNCTIONAL``. In Icarus a zero-delay register behind a clock
gate or clock buffer takes its edge a delta late and captures the new value.
The script therefore writes a copy of the kit's cell models into its work
folder in which the ``Q`` and ``Q_N`` output buffers of the 21 register
outputs have 100 ps of delay. With the unchanged models both netlists also
passed this bench, which moves almost no data.

3.4 All checks together
-----------------------

``make own-checks`` was run once on the route_1 layout, through links in
``build/owncheck/build/a`` to its GDS, database and written netlist. It failed
as expected, on the utilization and on the missing scan chain report,
because route_1 has no stitched chains. It took 60 s.

.. code-block:: text

   check_gds_layers: PASS (TopMetal2 shapes 0, TopMetal1 shapes 12679, top cell ntn_sync_engine)
   utilization: FAIL (46.54 %, revision a limit 48.5 to 49.5 %)
   reset_xcheck: PASS (603 checks of 10 ports, 0 unknown, from 1.0 ns to 400 clk cycles after release,
                 probes answered, final.v, 24 s)
   scan_shift_sim: FAIL (no chain report build/owncheck/build/a/scan_chains.rpt)
   PASS accumulator_bank proof
   PASS broken copy fails: failed assertion accumulator_bank_props.sum_written at
        accumulator_bank_props.sv:136.17-136.126 step 8
   own-checks: FAIL (failed: utilization scan-sim)

4 Final revision A database
===========================

``make own-checks REVISION=a`` on the routed revision A database of run
``route_3`` at commit ``cad009e``, with ``final.v`` written by ``make
views``, passed every script.

.. code-block:: text

   check_gds_layers: PASS (TopMetal2 shapes 0, TopMetal1 shapes 11309, top cell ntn_sync_engine)
   utilization: PASS (48.71 %, revision a limit 48.5 to 49.5 %)
   reset_xcheck: PASS (603 checks of 10 ports, 0 unknown, from 1.0 ns to 400 clk cycles after release, probes answered, final.v, 30 s)
   scan_shift: chain 0 on  clk, length 1203, 257 bits checked, 0 mismatches
   scan_shift: chain 7 on hclk, length 688, 772 bits checked, 0 mismatches
   scan_shift: PASS
   PASS accumulator_bank proof
   own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)

The floorplan check now also fails on a row under a macro. On the placed
database of run ``route_2``, whose rows ran under every SRAM, it reported
360 such rows and failed. Utilization now takes the core outline's polygon,
because the rows are cut at the halos.

5 Open points
=============

``scripts/check_floorplan.tcl`` checks the placed database against at most
49.0% in revision A, where cells are still to be added by the tree and
repair, while ``utilization.tcl`` holds the final database to 48.5 to 49.5%.
``check_floorplan.tcl`` stops with a Tcl error
(``getShapes`` on a ``dbWire``) when it reaches the wiring check of a routed
database, so it runs on placed databases only.
