=====================================================
Run eco_5: revision B's last ECO rounds with the fix
=====================================================

1 Cause
=======

Revision B of run ``signoff_4`` failed sign-off's electrical check on one
pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst buffer.memory_b.macro/A_DOUT[12] 64.17 fF (at most 64)

The ECO stage had counted no violation at the start of rounds 3 and 4,
so both rounds had nothing to repair. On the run's final database with
the round-2 SPEF, the timer's counts and the violator list both come out
empty, while the worst-pin report of the same session shows the pin::

    count cap 0
    report_check_types -max_capacitance -violators      (prints nothing)
    report_check_types -max_capacitance
    buffer.memory_b.macro/A_DOUT[12]        0.06    0.06   -0.00 (VIOLATED)

The pin is a read data output of the second RE buffer. Its capture
register ``_062326_`` sits 190 um west of it (the pin at x = 1,267 um, the
register at x = 1,079 um), with an antenna diode beside the register. The
path through it has 2.19 ns of setup slack at the slow corner.

2 Fix
=====

From commit ``4e5212e`` the ECO stage adds the worst-pin reports of slew
and capacitance at the slow and fast corners to its count at the start of
a round, and the sizing rounds put an sg13g2_buf_4 beside an RE buffer's
output pin that is over a limit. A bank's output pin over a limit stops
the stage, because the bank's read path must stay bare wire. On revision
A's final database of run ``signoff_4`` the new count finds nothing, so
A's rounds 3 and 4 still have nothing to repair and A's layout is the one
of that run.

3 Run
=====

A fresh clone of ``4e5212e`` took revision B's databases of run
``signoff_4`` up to ECO round 2 (with revision A's final database for the
frozen check), and ``make final views REVISION=b`` ran rounds 3 and 4,
GDS and the views, at 6 threads, from 15:31 to 16:20 UTC on 2026-12-26.
Sign-off then ran on the result with ``--only``.

=================================  ========================  ========================
Step                               Before (signoff_4)        After (eco_5)
=================================  ========================  ========================
round 3                            nothing to repair         1 pin buffered, 2 nets
round 4                            nothing to repair         1 driver upsized, 2 nets
capacitance, slow, worst pin       64.17 fF (A_DOUT[12])     60.68 fF (A_DOUT[11])
slew, slow, worst pin              \-                        0.576 ns of 0.595
setup, worst                       +0.0175 ns                +0.0175 ns
hold, worst                        +0.0496 ns                +0.0496 ns
frozen: added / resized            1,456 / 868               1,457 / 868
=================================  ========================  ========================

Round 4 found the write data pin ``A_DIN[14]`` of both RE buffers at its
slew limit after round 3's reroute (0.60 ns against 0.5952 ns at the slow
corner) and upsized their shared driver (``place22206``, sg13g2_buf_2 to
sg13g2_buf_4). Sign-off's checks of placement,
antennas, the frozen netlist, parasitics, electrical limits, corners,
slack, clocks and routing pass on the result::

    PASS  electrical   19 of 19 items passed, 213 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 387 s
    SIGNOFF PARTIAL ntn_sync_engine-b (not signed off): 9 passed; not run: ...

Sign-off's DRC and LVS, run on the same database in a second ``--only``
run, pass as well::

    PASS  lvs          11 of 11 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 3568 s

The views of revision B are committed from this run. Its LEF is the same
as that of run ``signoff_4``, and the Liberty views differ in their timing.

4 Not checked
=============

This is not a ``make signoff``. Rounds 1 and 2 were not run again at the
new commit, and the round-start count that they now print can differ from
that of run ``signoff_4``, though it decides nothing in those rounds. The
checks left out of the ``--only`` list (function, power, IR drop and the
rest) were not run on this database.
