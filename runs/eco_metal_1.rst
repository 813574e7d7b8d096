======================================================================
Run eco_metal_1: a metal-only change through spare cells, trial on 1.1
======================================================================

1 Setup
=======

Release 1.1 places 20 spare clusters of 17 cells in each revision, so that
a later fix can be made in the metal layers alone. ``flow/eco_metal.tcl`` is
the stage for such a fix. It reads a routed database and a change file of
``net``, ``connect`` and ``disconnect`` lines, checks every name before it
edits, reconnects the pins inside an incremental global route, removes the
wires of each changed net and routes them again in detail. No cell is
added, moved, resized or removed, the fill stays, and no diode is inserted,
so the stage stops on any router violation, on a changed net left without
wires and on any antenna violation. Before it writes anything it compares
every cell's master, place and orientation, and the cell count, with the
database it read.

This trial ran the stage once at two threads, on 2026-12-27, on a scratch
copy of revision B's release 1.1 database (the working build of that day,
not yet archived). Nothing here is released. The stage's make rule
(``make eco-metal``) came after the trial. Before the 1.1 database was there, the stage was developed
on a scratch database of revision B with the spare clusters added by
``flow/spares.tcl``, where the same change gave the same result.

2 Change
========

The trial change (``tests/eco_metal/trial_change.txt``) puts the two spare
inverters of cluster 0 in series between a register and its loads. The
function is kept, so equivalence must still hold. The edits are listed in
the table below.

=================================  =========================================================
Pin                                Connection
=================================  =========================================================
``spare_0_inv_1_0/A``              ``lanes[1].correlator.hold_q[43]`` (was tie net ``spare_0_tie_2``)
``spare_0_inv_1_0/Y``              new net ``eco_metal_net_0``
``spare_0_inv_1_1/A``              ``eco_metal_net_0`` (was ``spare_0_tie_2``)
``spare_0_inv_1_1/Y``              new net ``eco_metal_net_1``
``_077381_/SCD``                   ``eco_metal_net_1`` (scan data of the next flop)
``_076677_/B``                     ``eco_metal_net_1``
``_076627_/A``                     ``eco_metal_net_1``
=================================  =========================================================

The net was picked from the 1.1 database with its extracted parasitics.
Every net driven by the Q pin of an ``sg13g2_sdfrbpq_1`` with one to three
loads was a candidate (6,064 nets), except those of synchronizers, resets
and SRAM pins. Each was ranked by the distance from its farthest pin to the
nearest cluster's first spare inverter, and the first to have at least
5 ns of setup slack at the slow corner and 0.1 ns of hold slack at the fast
corner through the driver was taken. The first three of the ranking are
given in the following table.

===========================================  =======  ========  ===========  ==========  =====
Net                                          Cluster  Farthest  Setup, slow  Hold, fast  Taken
===========================================  =======  ========  ===========  ==========  =====
``banks[5].accumulator.capture_address[3]``  19       16.9 um   0.842 ns     0.182 ns    no
``bank_i[44]``                               11       17.0 um   6.444 ns     0.091 ns    no
``lanes[1].correlator.hold_q[43]``           0        18.1 um   6.884 ns     0.188 ns    yes
===========================================  =======  ========  ===========  ==========  =====

3 Commands
==========

The stage, the GDS and sign-off ran from the repository's root, with the
scratch folder written as ``$SCRATCH``::

    STAGE_DIR=$SCRATCH/trial REVISION=b THREADS=2 METAL_ECO_BASE=$SCRATCH/trial/base_final.odb \
        METAL_ECO_CHANGE=tests/eco_metal/trial_change.txt \
        openroad -no_init -no_splash -exit flow/eco_metal.tcl
    klayout -zz -r flow/gds.py -rd def_file=$SCRATCH/trial/9_eco_metal.def \
        -rd gds_file=$SCRATCH/trial/9_eco_metal.gds -rd top=ntn_sync_engine
    signoff run $SCRATCH/so/trial/ntn_sync_engine.toml -D revision=b --only frozen --out $SCRATCH/so_frozen
    signoff run $SCRATCH/so/trial/ntn_sync_engine.toml -D revision=b --only equiv,routing,antenna \
        --out $SCRATCH/so_checks

The sign-off configuration is a copy of ``signoff/ntn_sync_engine.toml`` and
its includes, with ``files.odb`` and ``files.gds`` on the trial's outputs,
``files.synth`` on the current RTL's synthesized netlist, and a frozen table
of its own::

    [frozen]
    start  = "<scratch copy of revision B's 1.1 final.odb>"
    keep   = ["ports", "placement", "base_layers", "clock_tree", "logic", "pins", "pin_order", "outline"]
    layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

Only ``netlist`` and the layers from Metal1 to Metal4 with their vias are
left out, since the change is made there. ``logic`` is kept because an
inverter pair is one of the differences that it allows.

4 Result
========

The stage's summary report::

    cells                  167739
    cells_changed          0
    nets_added             2
    pin_edits              7
    nets_rerouted          4
    wires_destroyed        2
    access_retries         0
    spare_pins_used        4
    router_violations      0
    unrouted_nets          0
    antenna_violations     0
    run_time               46.7 min

The figures of the trial are given in the table below. The timing was read
in a session of its own from the stage's extracted parasitics and from
those of the 1.1 database, with the flow's constraints (scan enable free).

===========================================  ======================  ======================
Figure                                       1.1 database            Trial
===========================================  ======================  ======================
cells                                        167,739                 167,739
nets rerouted (stage / sign-off)             \-                      4 / 4
wires destroyed                              \-                      2
router violations, first / last iteration    \-                      3 / 0
antenna violations                           \-                      0
setup slack through the net, slow            6.884 ns                6.755 ns
hold slack through the net, fast             0.188 ns                0.229 ns
setup WNS of the design, slow                0.020 ns                0.020 ns
hold WNS of the design, fast                 0.050 ns                0.050 ns
stage run time                               \-                      46.7 min
===========================================  ======================  ======================

Pin access took 21 minutes and each of the router's two iterations 11,
since each pass covers the whole die however small the change is. The
second destroyed wire is the tie net, which keeps its other loads. The
GDS was written with 270 cells and no error.

Sign-off's frozen check passed::

    PASS  frozen       14 of 14 items passed, 158 s

Its items are ports, placement, base_layers, clock_tree, logic, pins,
pin_order, outline and the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2, each with 0 changes, and ``nets_rerouted`` is 4. A first run
kept only the layers above the router's top layer (Metal5) and passed 12 of
12. To show what the check sees, a second run kept ``netlist`` and every
layer from Metal1 to TopMetal1. It failed as it must, on the five cells
whose pins moved and on the four changed nets alone, and found Via4 and
Metal5 unchanged, so those two were added to the configuration above::

    fail netlist: 5 changes: _076627_ ..., _076677_ ..., _077381_ ..., spare_0_inv_1_0 ..., spare_0_inv_1_1 ...
    fail layer/Metal1: 4 changes: eco_metal_net_0 ..., eco_metal_net_1 ..., lanes[1].correlator.hold_q[43] ..., spare_0_tie_2 ...
    fail layer/Metal4: 2 changes: eco_metal_net_1 ..., lanes[1].correlator.hold_q[43] ...
    layer/Via4 pass 0 changes
    layer/Metal5 pass 0 changes

Sign-off's equiv, routing and antenna checks passed on the trial, equiv
against the current RTL's synthesized netlist::

    PASS  antenna      1 of 1 items passed, 151 s
    PASS  routing      6 of 6 items passed, 762 s
    PASS  equiv        6 of 6 items passed, 800 s
    equiv registers pass 9150 of 9150 registers' next states proved equal to the synthesised netlist
    routing opens pass 0 of 75414 signal nets open

The stage's checks were seen to fail on a scratch database with the
detailed route stubbed out: on a cell missing from the database, on a cell
moved by one site, and on a router report with one violation. The same stub
raised DRT-1231 once, and the stage found the pin's net in its copy of the
log and routed it again. The Tcl error of the router carries only the code
``DRT-1231``, which is why the pin is read from the log.

5 Open
======

* The trial is not released.
* Only frozen, equiv, routing and antenna were run on the trial. DRC, LVS,
  the timing checks, rtl, structure, crossings, gate simulation, power and
  the views were not run, and revision A was not tried.
* The retry on DRT-1231 was only exercised with a stubbed router; the real
  router never raised it here.
* After the trial the stage was changed in three small ways: the dont_touch
  flag of a pin's old net is lifted as well as that of its new one, and an
  input left on no net or a new net connected to nothing stops the stage
  (each seen to fail once). ``make eco-metal REVISION=b`` then ran the
  changed stage once more on revision B's 1.1 database in the working
  build, in 51.2 minutes beside other runs. Its summary equalled the
  trial's but for the run time, and the frozen check with the same keep
  list passed 14 of 14 again. Only the frozen check was run on it.
* A change on a net whose pins lie far from a cluster gets long wires,
  which the stage does not time. A fix must be timed from the stage's
  extracted parasitics before it is taken.
* Each run of the stage costs about 47 minutes at two threads, nearly all in
  the router's passes over the whole die.
