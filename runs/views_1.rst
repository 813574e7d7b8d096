======================================================
Run views_1: hand-off views of revision A, cross-check
======================================================

1 Setup
=======

The views of revision A were written by ``make views`` with ``THREADS=2``
from ``build/a/final.odb``, on commit ``760f5dc`` with the changes to
``flow/views.tcl`` and to the Makefile's views section described below. That
database is byte for byte the routed database ``6_route.odb`` of run
``route_3``, which run ``signoff_1`` signed off, so it is older than the
current flow. The GDS in ``views/`` is the copy of ``final.gds`` made for run
``signoff_1`` and was not streamed again. The command was::

    make -o build/a/final.odb -o build/a/final.gds -o build/a/final.v \
        views REVISION=a THREADS=2 VIEWS_LOGS=build/a/views/logs

The ``-o`` options were needed because flow scripts had changed since the
database was written, and a plain ``make views`` would have started every
layout stage from placement to the ECO stage first. ``VIEWS_LOGS`` kept the
logs inside ``views/``, since another layout of revision A was running in
``build/a`` at the same time. The views took 7 min (14:03 to 14:10 UTC),
about 1.7 min for each corner.

2 Timing models
===============

Two faults were found in the timing models of the earlier views. Each is
described below with its fix.

The models were written with the ``sg13g2_buf_2`` driving cell of the
block's constraints on every data input. Only the clock ports had it
removed. ``write_timing_model`` counts that driver into each arc of the
pin, and the chip adds its own driver, so the delay was counted twice. The
correct practice is given in the sign-off command's notes "closing: tool
traps between a stock flow and sign-off", section asap7, which is to write
the views from constraints without ``set_driving_cell``. The corner session
now skips every ``set_driving_cell`` command of ``constraints/func.sdc``. It
then writes its constraints with ``write_sdc`` and stops if any driving cell
is left.

The supplies ``VDD`` and ``VSS`` were written as plain input pins, which a
chip-level tool reads as unconnected signal inputs. The session now rewrites
them as ``pg_pin`` groups (``primary_power`` and ``primary_ground``) with a
``voltage_map`` at the corner's voltage (1.08, 1.20 and 1.32 V). OpenSTA
reads the three models without a warning, each with 233 ports (bits and
buses together).

The LEF and the models now carry a line that names the generator and the
database. The change in the model arcs, new minus old, is given in the table
below in nanoseconds.

=========================  ==================  ==================  ==================
Arcs                       slow                typical             fast
=========================  ==================  ==================  ==================
setup constraints (212)    -0.022 to -0.455    -0.012 to -0.245    -0.006 to -0.130
hold constraints (227)     +0.020 to +0.455    +0.012 to +0.245    +0.006 to +0.130
combinational (14)         -0.189 and -0.214   -0.101 and -0.119   -0.054 and -0.063
clock tree, clock to Q     0                   0                   0
=========================  ==================  ==================  ==================

The largest change is on ``sample_in_valid``, whose hold constraint at the
slow corner rose from 1.599 to 2.053 ns. The earlier models therefore
understated the hold requirement of the data inputs at the chip by up to
0.455 ns. The session's own slack lines changed only where an input path was
worst, as shown below.

.. code-block:: text

   before  views: typical setup WNS   1.048 ns  hold WNS  -0.082 ns
   after   views: typical setup WNS   1.173 ns  hold WNS  -0.082 ns
   before  views: fast    setup WNS   1.332 ns  hold WNS  -0.021 ns
   after   views: fast    setup WNS   1.397 ns  hold WNS  -0.021 ns
           views: slow    setup WNS  -1.240 ns  hold WNS  -0.156 ns   (both)

3 Cross-check
=============

``scripts/check_views.py`` (``make check-views``) reads the views of one
revision and compares their pins. Every label on a metal layer of the GDS
top cell must name a LEF pin and lie on one of that pin's LEF shapes on the
label's layer and on a pin shape of that layer in the GDS, and every LEF pin
must have a label. The LEF pins and the Liberty pins, buses and supply pins
of every corner must match the ports of both netlists in name, direction and
bus width. A missing or unreadable file fails. The check takes about 10 s.

On the rebuilt views of revision A it passes.

.. code-block:: text

   check_views: LEF against GDS: 222 pins, 222 labels, 222 pins labelled
   check_views: netlist: 32 ports (220 bits), supply netlist adds VDD VSS
   check_views: LEF against netlist: 220 signal pins, supply pins VDD VSS
   check_views: slow Liberty against netlist: 19 pins, 13 buses, supply pins VDD VSS
   check_views: typical Liberty against netlist: 19 pins, 13 buses, supply pins VDD VSS
   check_views: fast Liberty against netlist: 19 pins, 13 buses, supply pins VDD VSS
   check_views: PASS (LEF, GDS labels, both netlists and 3 Liberty corners agree in build/a/views)

On a copy of the earlier views it fails on the supply pins, three lines for
each corner.

.. code-block:: text

   check_views: failure: slow Liberty: pin VDD is no netlist port
   check_views: failure: slow Liberty: pin VSS is no netlist port
   check_views: failure: slow Liberty: supply pins none, supply netlist VDD VSS
   check_views: FAIL (9 failures in ...)

Each bad input is a copy of one rebuilt view with one change, in a
temporary folder outside the repository, with links to the other views.
Every bad input fails, with the lines given in the table below.

===================================  ===================================================================
Bad input                            Result
===================================  ===================================================================
LEF pin ``irq`` renamed ``irq_n``    FAIL, ``GDS label irq on Metal2 (1518.720, 1711.840): no LEF pin
                                     of that name``, ``LEF pin irq_n: no label in the GDS``, ``netlist
                                     port irq: no LEF signal pin``, ``LEF pin irq_n: no netlist port``
LEF ``clk`` shape moved 1 um east    FAIL, ``GDS label clk on Metal4 (1900.800, 1711.840): outside
                                     every Metal4 shape of the LEF pin``
LEF ``clk`` shape on Metal2          FAIL, ``... the LEF pin has no shape on Metal4 (only Metal2)``
typical Liberty missing              FAIL, ``Liberty .../ntn_sync_engine_typical.lib unreadable: No such
                                     file or directory``
GDS cut at 1 MB                      FAIL, ``GDS ... unreadable: Unexpected end-of-file ...``
slow Liberty cut at 100 kB           FAIL, ``Liberty ... unreadable: end of file inside a group``
fast Liberty, ``hsize`` of 4 bits    FAIL, ``fast Liberty: bus hsize of type hsize is 4 bits [3:0],
                                     netlist [2:0]``
slow Liberty, ``irq`` an input       FAIL, ``slow Liberty: pin irq is input, netlist output``
views folder missing                 FAIL, one ``unreadable`` line for each of the seven files
no kit layer properties              FAIL, ``layer properties ... unreadable``
===================================  ===================================================================

4 Committed views
=================

``make views-commit REVISION=a`` copied the LEF and the three models to
``views/a``. Sign-off's ``rebuilt`` check, run with two ``[[rebuilt]]``
entries in a configuration of its own (``--only rebuilt -D revision=a``),
passed 4 of 4 items. With ``irq`` renamed in the committed LEF and one clock
arc of the slow model raised by 5% it failed.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   FAIL  rebuilt      2 of 4 items passed, 1 s
           fail views/a/ntn_sync_engine.lef: differs from build/a/views/ntn_sync_engine.lef
           fail views/a/ntn_sync_engine_slow.lib: 1 entries differ from build/a/views/ntn_sync_engine_slow.lib: ntn_sync_engine/clk/timing/cell_rise/values (4.43171 against 4.22068)

``views/a`` was then removed again, because it was made from the layout of
run ``route_3`` and not from the current flow. The entries are not yet in
``signoff/ntn_sync_engine.toml``.

5 Not run
=========

Revision B was not built or checked, because its layout was being rewritten
in ``build/b`` during this run. Its views from the earlier layout were left
as they were. The SPEF and SDC views were written but are not covered by the
cross-check, and the models were not compared with a flat analysis at the
chip.
