===============================================
Run pin_compare: revision B pins against A
===============================================

1 Comparison
============

``scripts/compare_pins.tcl`` reads two databases, the reference (revision A)
and the revised one (revision B), and lists every block terminal in both with
its side, layer and pin box. ``make compare-pins`` runs it on
``$(BUILD)/a/final.odb`` and ``$(BUILD)/b/final.odb``, and ``REFERENCE`` and
``REVISED`` select other databases. The script prints one line starting with
``compare_pins: PASS`` or ``compare_pins: FAIL`` and exits non-zero on a
failure. A missing, unreadable or empty database fails, and so does a
database whose terminals have no pin shapes.

The side of a pin is the edge of the reference outline that one face of its
box lies on, with the box centre inside the die. The vertical edges at the
smallest and largest x are west and east, and the other vertical edge of the
L is the notch. The rules applied to each class of terminal are given in the
table below.

==================  ===========================================================
Terminal            Passes when
==================  ===========================================================
every terminal      the same names in both databases, each either a supply or
                    a signal terminal in both
north, west,        identical layer and box in both, and the box still lies on
notch, south        the same edge of the revised outline
east                same layer, box shifted in x by exactly the move of the
                    east edge, same y and size, on the east edge of the
                    revised outline
supply strap        a strap reaching east of the revised core edge may be
                    missing or cut (reported, no failure), every other strap
                    is found in the revised database with an identical box,
                    and the revised database has no strap of its own
==================  ===========================================================

The east pins keep their y positions. ``flow/pin_place.tcl`` centres the
east group between the top of the east pair's halo and the top of the core,
and both are the same in the two outlines, as required by "ntn_sync_engine:
Integration Notes", section 6. The check therefore demands the same y, which
also keeps the order along the edge.

2 Inputs
========

The inputs are the power grid databases ``3_pdn.odb`` of both outlines at
commit 607e0d1, built from the synthesized netlist ``build/synth`` by ``make
floorplan`` with ``BUILD=build/pins`` and ``THREADS=2``. The floorplan, scan
and power grid stages took 15 s for revision A and 12 s for revision B
(wall-clock). Each bad input is a copy of a good database with one change,
made by ``make_bad.tcl``, which is kept with the copies in ``build/pins/bad``.
They are listed in the table below.

=======================  ===========================================================
Bad input                Change
=======================  ===========================================================
``north_moved.odb``      ``result_data[0]`` (north, Metal2) moved 1 um east
``east_layer.odb``       ``gnss_time_tag[5]`` on Metal2 instead of Metal3
``east_stayed.odb``      ``gnss_epoch_strobe`` left at the revision A edge
``east_swapped.odb``     ``gnss_time_tag[0]`` and ``gnss_time_tag[1]`` swapped in y
``strap_moved.odb``      one VDD TopMetal1 strap (x = 2,209.56 um) moved 1 um east
``strap_added.odb``      one extra VSS strap at x = 1,000 um
``irq_deleted.odb``      terminal ``irq`` removed
``no_pins.odb``          every pin shape removed, terminals kept
``truncated.odb``        the first 1 MB of the revision B database
=======================  ===========================================================

3 Results
=========

3.1 Good input
--------------

The two outlines pass. Every signal pin off the east edge is unchanged, the
25 GNSS pins moved 204.00 um west with the edge, and three straps of each net
vanished with the strip. The summary printed by the script is given in the
table below.

==========  =====  =========  ===============  ========
Side        Pins   Unchanged  Moved with edge  Failures
==========  =====  =========  ===============  ========
north       127    127        0                0
west        25     25         0                0
notch       25     25         0                0
east        25     0          25               0
south       18     18         0                0
==========  =====  =========  ===============  ========

The supply terminals are reported in the table below.

======  ========  ========  =========  =======  ===  ========
Net     Straps A  Straps B  Unchanged  Removed  Cut  Failures
======  ========  ========  =========  =======  ===  ========
VDD     45        42        42         3        0    0
VSS     45        42        42         3        0    0
======  ========  ========  =========  =======  ===  ========

.. code-block:: text

   $ make compare-pins REFERENCE=build/pins/a/3_pdn.odb REVISED=build/pins/b/3_pdn.odb
   gnss_epoch_strobe      east   Metal3    (2738.840 1494.680) (2739.840 1494.880)   Metal3    (2534.840 1494.680) (2535.840 1494.880)   moved with the edge
   VDD                    strap  TopMetal1 (2572.440 772.760) (2576.440 1705.410)    -         -                                         removed
   Terminals: 222 in REFERENCE, 222 in REVISED, east edge moved by -204.000 um, revised core edge at x = 2530.560 um
   compare_pins: PASS (222 terminals, east pins moved by -204.000 um)

The removed straps are at x = 2,563.44, 2,623.92 and 2,684.40 um (VSS) and
2,572.44, 2,632.92 and 2,693.40 um (VDD), all east of the revised core edge at
2,530.56 um. The comparison takes 1.7 to 1.9 s.

3.2 Bad inputs
--------------

Every bad input fails, each with the reason given in the table below.

=======================  ====================================================================
Bad input                Result
=======================  ====================================================================
``north_moved.odb``      FAIL, ``result_data[0] (north): moved``, north 126 unchanged, 1 failure
``east_layer.odb``       FAIL, ``gnss_time_tag[5] (east): layer changed``
``east_stayed.odb``      FAIL, ``gnss_epoch_strobe (east): off the revised outline``
``east_swapped.odb``     FAIL, both pins ``y or size changed``
``strap_moved.odb``      FAIL, ``VDD strap at x = 2209.560: x changed``
``strap_added.odb``      FAIL, ``VSS strap at x = 1000.000: only in REVISED``
``irq_deleted.odb``      FAIL, ``irq: only in REFERENCE``
``no_pins.odb``          FAIL, ``REVISED: no pins (222 terminals, no pin shapes)``
``truncated.odb``        FAIL, ``REVISED: unreadable database``
missing file             FAIL, ``REVISED: no database``, and the same for an unset variable
=======================  ====================================================================

.. code-block:: text

   result_data[0]         north  Metal2    (1375.580 1711.340) (1375.780 1712.340)   Metal2    (1376.580 1711.340) (1376.780 1712.340)   FAIL moved
   compare_pins: failure: result_data[0] (north): moved
   compare_pins: FAIL (1 failures)

   gnss_time_tag[5]       east   Metal3    (2738.840 1512.320) (2739.840 1512.520)   Metal2    (2534.840 1512.320) (2535.840 1512.520)   FAIL layer changed
   compare_pins: failure: gnss_time_tag[5] (east): layer changed
   compare_pins: FAIL (1 failures)

No strap of the current grid straddles the revised core edge, so the cut
case does not occur in the good input. It was exercised on a synthetic pair,
a revision A copy with a VDD strap from x = 2,528.56 to 2,532.56 um and a
revision B copy with the same strap ending at 2,530.56 um. That pair passes
with the strap reported as cut.

4 Limits
========

The databases compared are those of the power grid stage. No routed
``final.odb`` of either outline exists yet, so the default inputs of ``make
compare-pins`` were only seen to fail as missing. The routing and ECO stages
are not expected to move pins, but that was not checked.

A strap must keep its whole box, not only its x, so a strap shortened in y
fails. Only the first box of a signal terminal sets its side, although all
boxes are compared. The check compares geometry against the reference and
does not apply the absolute placement rules of "ntn_sync_engine: Integration
Notes", section 4, such as the 50 um clearance of the north pins from the
revision B edge, which ``scripts/check_floorplan.tcl`` covers.

5 Narrowed outline
==================

After revision B's strip was widened to 297.60 um, the script compared the
placed databases of run ``fence_1`` (commit ``a18dec2``,
``REFERENCE=build/a/4_place.odb REVISED=build/b/4_place.odb``)::

    Terminals: 222 in REFERENCE, 222 in REVISED, east edge moved by -297.600 um, revised core edge at x = 2436.960 um
    north         127        127                0         0
    east           25          0               25         0
    VDD              45       40         40        5     0         0
    compare_pins: PASS (222 terminals, east pins moved by -297.600 um)

The final databases of the narrowed outline were not compared, since
neither revision has been routed in it yet.
