===================================================
Run eco_4: buffers beside weak gates on routed nets
===================================================

1 Cause
=======

After the ECO stage of run ``channels_1``, revision A missed setup by
10 ps on bank 0's compare chain, and two sizing rounds did not move it.
The path has four gates that drive long routed nets in the channel, and
none of them can be sized up, because the library has no larger drive for
them::

    _052347_/Y  sg13g2_nor3_2    0.081 pF  0.713 ns
    _052348_/Y  sg13g2_nand2_2   0.120 pF  0.873 ns
    _052763_/Y  sg13g2_nand3_1   0.069 pF  0.800 ns
    _052976_/Y  sg13g2_nand3_1   0.061 pF  0.749 ns

The repair's own buffering cannot split a routed net. Run on the extracted
database inside an incremental global route, as the ECO stage runs it,
``repair_timing`` gives up on exactly these drivers::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _052348_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver _052763_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver _052347_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
                     'place18894/X' and net 'net18894'

2 Fix
=====

The sizing rounds of the ECO stage (3 and 4) now put a buffer beside each
gate (not a buffer or inverter) that drives 0.03 pF or more at 0.35 ns or
more on a path within 0.05 ns of failing: a buf_4, or a buf_8 above
0.08 pF. ``insert_buffer`` keeps the routed net's name and wires, now
driven by the buffer, and gives the gate a new net a few microns long. The
gates are chosen on the extracted timing at the start of the round, before
the round's pin swaps, which are timed on stale parasitics. The timer keeps
the routed net's parasitics on the gate's pin after a buffer goes in, so
the buffers are judged on the next extraction, and the round repairs hold
first when the extraction before it shows a miss.

3 Result
========

The stage was run on copies of ``channels_1`` databases of revision A in a
folder of its own, at 3 threads: round 2 of commit ``9030ea6`` (setup
margin 0.15 ns, no new buf_1) on ``channels_1``'s round 1, then round 3 of
commit ``b22b78d``. Round 3 added 9 buffers and routed 45 nets again::

    eco: round 3 starts at setup -0.0085 ns, hold 0.0504 ns, 2 slew, cap and fanout violations
    eco: _052347_ (sg13g2_nor3_2) drove 0.081 pF, now through sg13g2_buf_8
    eco: _052348_ (sg13g2_nand2_2) drove 0.120 pF, now through sg13g2_buf_8
    eco: _052763_ (sg13g2_nand3_1) drove 0.069 pF, now through sg13g2_buf_4
    ...
    eco: 9 gates on paths within 0.05 ns of failing now drive through a buffer
    7_eco_3: slow setup WNS   0.085 ns  TNS     0.000 ns  hold WNS   0.121 ns

``signoff run --only slack,electrical,clocks,parasitics,corners,routing,antenna,placement``
on that database passes every item of those checks. Its only failure is
the pending row for revision A's setup, which no longer fails::

    pass setup/func/slow_1p08V_125C: 0.084542 ns (at least 0), _055908_/Q to _055751_/D
    pass hold/func/fast_1p32V_m40C: 0.036753 ns (at least 0), scan_in[0] to _053363_/SCD
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed

The results before and after are given in the table below (slow corner,
func mode, ns).

=========================================  ===========  ===========  ========================
Database                                   Setup WNS    Hold WNS     Figures from
=========================================  ===========  ===========  ========================
channels_1, round 2 (margin 0.10)          -0.010       +0.038       sign-off
channels_1, round 3 (sizing, pin swaps)    -0.043       \-           flow
channels_1, round 4 (sizing, final)        -0.010       +0.038       sign-off
this run, round 2 (margin 0.15)            -0.008       +0.050       flow
this run, round 3 (sizing, 9 buffers)      +0.085       +0.037       sign-off
=========================================  ===========  ===========  ========================

The new worst path (``_055908_`` to ``_055751_``) has the same pattern, a
nand3_1 driving 77 fF at 0.97 ns, and meets the period by 85 ps.

The same round was then run on the final database of revision A from
``make signoff`` at commit ``9030ea6`` (run ``signoff_3``, whose sizing
rounds ended at -0.072 ns), as a fifth round of commit ``488f474`` in a
folder of its own. It added 8 buffers and routed 24 nets again::

    eco: round 5 starts at setup -0.0721 ns, hold 0.0178 ns, 1 slew, cap and fanout violations
    eco: 8 gates on paths within 0.05 ns of failing now drive through a buffer
    7_eco_5: slow setup WNS   0.122 ns  TNS     0.000 ns  hold WNS   0.094 ns

``signoff run --only`` with the same checks passes every item there too::

    pass setup/func/slow_1p08V_125C: 0.12193 ns (at least 0), _058375_/Q to _087227_/D
    pass hold/func/fast_1p32V_m40C: 0.017847 ns (at least 0), _087259_/Q to _057073_/D
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed

4 Not checked
=============

Neither database is a product of ``make signoff`` at the commit of the
change. They were not checked for DRC, LVS, IR drop or power, and revision
B, which met setup after its second round in ``signoff_3``, was not run
with the change. The setup margin of 0.15 ns in round 2 did not move the
result (-0.008 against -0.010 ns).
