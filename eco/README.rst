==========================
Changes after hand-off
==========================

The frozen design is release 1.0: the RTL, testbench and model in the tree
and the flow that builds its layouts. A change after hand-off never edits
them. A check that every release must pass, and that needs no change of
the RTL, is added to the tree's testbench, and the patches' context lines
follow it (run record ``mutants_5``). Each change is a folder here with its reason, a patch of the RTL,
testbench, model and test cases, and the stage that carries the change into
the layouts of the release before it. ``make`` applies the patches in order
to a copy of the tree under ``build/eco``, synthesizes, tests and signs off
that copy, and runs each stage on the final layouts of the change before.

The changes are given in the table below, in the order in which they
apply.

=================  =======  ============================================  ==========================
Folder             Release  Change                                        Stage
=================  =======  ============================================  ==========================
``held_rates``     1.1      RAMP_RATE held from the launch of a search    functional ECO with every
                            to its last bank write, and 20 spare-cell     release 1.0 cell locked
                            clusters                                      (``flow/eco_change.tcl``)
``ready_reset``    1.2      the prediction's ready flag cleared while     metal only, through two
                            the configuration is invalid, so a            spare cells
                            prediction of a set invalidated by a reset    (``flow/eco_metal.tcl``)
                            of the ``hclk`` domain is not loaded when
                            the ``clk`` side sees the reset before the
                            subframe 9 strobe
``report_hold``    1.3      the report flags and fields kept through a    metal only, through tie-high
                            reset of the ``clk`` domain, so that a        nets and spare outputs
                            report is taken whole or lost                 (``flow/eco_metal.tcl``)
=================  =======  ============================================  ==========================

Each folder holds the files below.

=================  ===========================================================
File               Content
=================  ===========================================================
``README.rst``     the reason for the change, what it changes and its checks
``change.patch``   the patch of ``rtl/``, ``tb/``, ``model/`` and ``tests/``,
                   applied with ``patch -p1`` after those of the earlier
                   changes
``stage.mk``       the change's stage, included by the Makefile
=================  ===========================================================

A change C builds in ``build/eco/C``. Its ``src/`` folder is the copy of the
tree with the patches applied, ``design.json`` the copy's design file with
every path led by that folder, ``synth/`` its synthesized netlist, and
``a/`` and ``b/`` its layouts, whose ``final.odb`` the next change starts
from. Each change has its own sign-off configuration,
``signoff/ntn_sync_engine.C.toml``, with the same limits, a ``[frozen]``
table whose start is the layout that it changes, and the change's own
targets as goals. ``make signoff`` signs off the last change's layouts
with its configuration and runs the frozen check and the goals of every
earlier change.

``released_layouts.txt`` lists the SHA-256 of each release's final
databases. ``make release-check`` says whether a build gives the released
layouts, so every release's layout is still built by ``make`` from the tree
and these folders.
