=============================================================
Run views_2: timing models that depend only on their database
=============================================================

1 Fault
=======

Release 1.0 (commit ``751d3d7``) was checked by a ``make signoff
SIGNOFF_FLAGS=--release`` in one piece from a clean clone of commit
``5086cb5``. Both layouts repeated run ``signoff_5`` to the printed digit,
and revision A gave SIGNOFF PASS. Revision B failed sign-off's ``rebuilt``
check on one file::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail views/b/ntn_sync_engine_typical.lib: 4 entries differ from
            build/b/views/ntn_sync_engine_typical.lib: ntn_sync_engine/hresetn/timing/...

The committed and the rebuilt typical models held the same timing groups on
``hresetn``, two related to ``hclk`` and two to ``clk``, in the other order.
The slow and fast models and the LEF were the same files. Run ``signoff_5``
had passed the same check because its session happened to write the groups
in the committed order.

2 Cause
=======

``write_timing_model`` gathers a pin's setup and hold arcs in a map keyed by
the address of each clock edge object, and writes them in that order. The
two clocks' edge objects are allocated when the constraints are read, and
their order in memory follows the tool's heap, which other allocations
earlier in the session move. Only pins with arcs to both clocks are
affected: ``hresetn``, ``hreadyout``, and the clock pins' minimum and
maximum clock tree groups. The same database, script and libraries were
written in two folders on 2026-12-27 (revision B of run ``signoff_5``):

=====================================================  ========================
Session                                                ``hresetn`` groups
=====================================================  ========================
committed model of release 1.0                         ``hclk`` first
release 1.0's writer, two folders, two threads         ``clk`` first
same, one thread                                       ``clk`` first
same, 3,000 bytes more in the environment (one try)    ``hclk`` first
same, glibc's mmap threshold at 4 KiB                  ``hclk`` first
=====================================================  ========================

3 Fix
=====

``flow/views.tcl`` now puts each run of adjacent timing groups of a pin in
byte order of its text after the writer, and checks that the model's lines
are the writer's lines, only reordered. The model's comment line says so.
The procedure was seen to stop on a model cut inside a timing group. The
views of both revisions were written again from run ``signoff_5``'s
databases and committed (commit ``62cdf54``). Only the order of groups
moved, on ``clk``, ``hclk`` and ``hreadyout`` in every corner and on
``hresetn`` in the typical corner. Every file holds the same lines as
before apart from its comment line.

4 Repeat
========

``scripts/views_repeat.sh`` (``make views-repeat``) writes the three timing
models of one database in four folders. Folders ``first`` and ``second`` are
started side by side, first writing slow, typical and fast and second fast,
typical and slow, one session a corner. Folders ``padded`` (3,000 bytes more
in the environment) and ``heap`` (glibc's mmap threshold at 4 KiB) follow,
side by side. All twelve models must be the same file for each corner. It
was run on revision B's database of run ``signoff_5`` at two threads a
session:

==========================  =========  ============================================
Writer                      Result     Detail
==========================  =========  ============================================
release 1.0 (``751d3d7``)   FAIL       every corner of ``heap`` differs from
                                       ``first`` at line 276 (``hresetn``)
this commit's               PASS       twelve models, one file a corner
==========================  =========  ============================================

The passing models are the committed views of revision B. Revision A's
models were written once with the fixed writer and committed. The release
run ``signoff_6`` rebuilds both revisions' views from a clean build and
compares them with the committed ones.
