==============================================================
Run mutants_4: held ramp rates and the real-rate launch, bench
==============================================================

1 Setup
=======

The ramp rotator now registers RAMP_RATE at ``search_start`` and holds it
for the search (design review, "Review of release 1.0", F1), and the
testbench has two new runs: ``ramp_commit`` inside ``commit_sweep`` and
``real_rate`` inside ``nco_load`` (F2). The function checks were run on
the working tree of that change on 2026-12-27, with layout runs on the
same machine::

    signoff run signoff/ntn_sync_engine.toml --only lock,design,bench,coverage,mutants -j 2

2 Release 1.0's RTL against the new run
=======================================

The new run was built once on release 1.0's RTL (commit ``751d3d7``) and
once on the fixed RTL, with Verilator 5.046 and ``+verilator+seed+1``.
On release 1.0 every COMMIT point fails on the peak record (metric 192,833
against the model's 777,769; cell, offset and ramp unchanged)::

    ERROR at 3592707.9 ns, clk 441365: case ramp_commit: result word 9 is 0x0002f141, expected 0x000bde29 under mask 0xffffffff
    ERROR at 7185427.0 ns, clk 882731: case ramp_commit: result word 9 is 0x0002f141, expected 0x000bde29 under mask 0xffffffff
    ERROR at 10778062.8 ns, clk 1324086: case ramp_commit: result word 9 is 0x0002f141, expected 0x000bde29 under mask 0xffffffff
    ERROR at 14370781.9 ns, clk 1765452: case ramp_commit: result word 9 is 0x0002f141, expected 0x000bde29 under mask 0xffffffff
    14371267.7 ns, clk 1765512: run ramp_commit: 66048 samples, 9 result records, 4 errors
    BENCH FAIL

On the fixed RTL the run passes, and so do the other eleven runs. The
search units bench, which now changes the rates input in the middle of a
search, fails on release 1.0's rotator with 16,111 errors (the first
``ERROR update 6048: got 2efc0023000d expected 2efc001dffe9``) and passes
at LANES 4, 5, 6 and 8 on the fixed one.

The copy of each COMMIT landed inside its region of capture 5's search,
counted in edges after the edge that samples ``search_start`` (LANES = 4,
search of 16,727 edges):

===========  ================  ================
Point        Region            Copy bounds
===========  ================  ================
first pass   1 to 132          44 to 49
middle pass  8,317 to 8,448    8,360 to 8,364
last pass    16,501 to 16,632  16,542 to 16,547
final drain  16,633 to 16,688  16,650 to 16,655
===========  ================  ================

``real_rate`` counts 16,730 search cycles (N + 3) in both captures, with
``result_valid`` 16,733 cycles after the strobe.

3 Result
========

=========================  ==================  ==================
Figure                     Release 1.0         This change
=========================  ==================  ==================
coverage, lines            100%                100%
coverage, branches         99.90%              99.90%
mutants, all draw          26 of 30 (86.7%)    26 of 30 (86.7%)
mutants, control draw      18 of 20 (90.0%)    18 of 20 (90.0%)
bench runs, time together  42 s                55 s
=========================  ==================  ==================

Both draws stay above their bars of 85% and 70%. The survivors are those of
release 1.0 (11, 13, 18 and 26 of the full draw, 91 and 97 of the control
draw). No mutant of either draw lies in the new registers, so the catch
rate says nothing about them; the run of section 2 covers them.

4 Open
======

The twelve runs take 55 s together, over the sign-off command's guide of
40 s, which it reports as a note because gate simulation and mutants repeat
them. ``ramp_commit`` plays its window four times and takes about 15 s of
that. Capture 6 of ``ramp_commit`` carries no NSSS, so the ports cannot show
whether it took the new rates; a fault that applied them one capture late
would still pass. ``real_rate`` plays two captures and ends no window, so
no peak record is checked at the sample rate.
