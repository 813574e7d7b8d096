==============
frozen_goals_1
==============

``make frozen-checks`` judges each earlier change's goals, 2026-12-27,
21:10 to 21:35 UTC, on the build of run ``rebuild_1`` with the Makefile
of the commit after ``166d6dd``.

Until then the target ran ``signoff run --only frozen`` on each earlier
change's configuration, which leaves that change's goals out: its own
(cells removed, moved, resized) come from ``frozen``, but the locked
limits' goals take the bench's and the placement's figures. The target
now runs ``--only bench,size,placement,frozen,goals`` (``EARLIER_CHECKS``
in the Makefile), so that every goal has its figure.

On revision A, with release 1.1's configuration::

    PASS  bench        16 of 16 items passed, 129 s
    PASS  frozen       5 of 5 items passed, 212 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PARTIAL ntn_sync_engine-a (not signed off): 5 passed; ...
    (3 min 37 s at -j 2)

On revision B, ``make frozen-checks REVISION=b``, which also runs revision
B's frozen check against revision A::

    SIGNOFF PARTIAL ntn_sync_engine-b (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ntn_sync_engine-b (not signed off): 1 passed; ...
    frozen-checks b: PASS
    (5 min 4 s)

With release 1.1's goal of at most two resized cells cut to one in a
working copy of its configuration (not committed), the same target
failed on revision B's two resized buffers, as it should::

    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_resized: 2 (at most 1)
    frozen-checks b: FAIL ( held_rates)

The target runs beside the last change's stage in ``make signoff``, off
the critical path. Release 1.2's release run (run ``signoff_8``, commit
``166d6dd``) ran the frozen check alone.
