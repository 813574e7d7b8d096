================================
Run coverage_1: coverage closure
================================

1 Setup
=======

``signoff run signoff/ntn_sync_engine.toml --only coverage -j 3`` on the RTL
and testbench of commit ``2703b07`` (eleven testbench runs), then again on
commit ``607e0d1`` with the testbench runs and coverage exclusions described
below. The machine carried a layout flow and another sign-off run at the
same time, with a load of 12 to 16 on 15 cores.

2 Result before
===============

Coverage passed with 98.9% of lines (1,978 of 2,000) and 97.8% of branches
(1,034 of 1,057). The uncovered points fall into the groups given in the
table below.

==========================================  ==============================================
Points                                      Cause
==========================================  ==============================================
``precomp_rotator`` output saturation       no full-scale sample at a rotating phase
``subcarrier_extractor`` restart            no subframe 9 was cut short
``capture_sequencer`` drop to IDLE          no subframe 9 ended by a plain subframe strobe
``reset_sync`` test-mode bypass             ``test_mode`` was tied to 0
three 16-bit or 11-bit limits               limits that no input reaches
six case defaults                           codes that no state reaches
``capture_sequencer`` count at 65,535       a count that no search reaches
``gnss_timebase`` count at 2^32 - 1         reached only after 35 s without an epoch
==========================================  ==============================================

3 Tests added
=============

The reachable points are specified in "ntn_sync_engine: Ports and
Registers" (sections 2.2, 2.3 and 5.1) and in "ntn_sync_engine: Control,
Crossings and Result Port" (section 5.2), and each now has a check in the
testbench.

``nco_load`` ends with one frame of full-scale samples through the first
loaded NCO words. Each output must lie within 12 LSB of the exact rotation
by phi, rounded and limited to 12 bits. The bench rebuilds phi from
NCO_FREQ and NCO_RATE, and the model's worst error over 200,000 random
samples is 9.5 LSB. The run on the RTL printed the line below.

.. code-block:: text

   full-scale frame: 209 samples beyond 12 bits after rotation, worst error 9 LSB

The new run ``short_capture`` plays a complete capture 0, a subframe 9 of
900 samples cut by the next frame strobe, another complete capture and a
subframe 9 of 900 samples cut by an eleventh subframe strobe. It expects two
completion records, both for capture 0, no search left running and RUNNING
still set. ``reset_clk`` ends with a release of ``rst_n`` while
``test_mode`` is 1, and a sample at the first edge must then leave after 6
cycles.

Each check was seen to fail on a changed copy of the RTL, built in the
build folder only. The results are given in the table below.

==========================================  =================  ==========================================
RTL change                                  Run                Failure
==========================================  =================  ==========================================
output wraps instead of saturating          ``nco_load``       samples about 4,000 LSB off the rotation
reset synchronizer without the bypass       ``reset_clk``      sample at the first edge did not leave
capture complete without the sample count   ``short_capture``  search still running after the cut capture
==========================================  =================  ==========================================

The run times with coverage built in are given in the table below.

=================  ======  ======
Run                Before  After
=================  ======  ======
``nco_load``       2.0 s   2.3 s
``reset_clk``      3.2 s   3.1 s
``short_capture``  \-      1.8 s
all runs           44.5 s  42.8 s
=================  ======  ======

The additions take about 2.1 s, which the load of the machine hides in the
totals. Without coverage the twelve runs took 41.3 s, and the bench check
noted that this is over its guide of 40 s.

4 Exclusions
============

The points below are unreachable by design and have ``[[coverage.exclude]]``
entries with their reasons. The magnitude bounds follow from the 12-bit
rotator output through the widths of "ntn_sync_engine: Search Datapath",
sections 3 to 5, and are derived in the configuration.

========================================  =======================================================
Points                                    Reason
========================================  =======================================================
``search_controller`` limit at 1,023      an RE rounds to at most 725
``ramp_rotator`` 16-bit limits            an update is at most 5,760
``accumulator_bank`` 16-bit limits        a field sums at most four updates, under 23,100
``ramp_rotator`` first-pair turns 1, 3    the first pair is turned by 0 or 2 only
``correlator_lane`` table default         the folded ZC phase is 0 to 65
``sine_cosine_table`` default             the folded index is 0 to 256
``doppler_predictor`` operand defaults    the microcode names no other operand code
``capture_sequencer`` state default       the state takes three codes only
``capture_sequencer`` count at 65,535     a search ends about 16,750 cycles after its strobe
========================================  =======================================================

The exclusions match by line text. The texts for the first-pair turns also
match the same items of the second pair, which are reached, so those two
items are no longer counted. The ``gnss_timebase`` count at 2^32 - 1 is
reachable in the field and is left uncovered, because it needs 35 s of
simulated time.

5 Result after
==============

The figures before and after are given in the table below.

==========  ===================  ===================
Figure      Before               After
==========  ===================  ===================
lines       98.9% (1,978/2,000)  100% (1,973/1,973)
branches    97.8% (1,034/1,057)  99.9% (1,032/1,033)
==========  ===================  ===================

``signoff run signoff/ntn_sync_engine.toml --only
lock,design,bench,mutants,coverage -j 3`` passed and took 28 min 34 s. The
lines below are from its output.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     17 of 17 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 1713 s

Coverage alone took 75 s, and 182 s beside the bench and mutants. The
mutant bars gave 26 of 30 over all modules and 16 of 20 in control logic,
with the same survivors as in run ``mutants_1``. The CI step
``signoff_function`` now includes coverage.

6 Not checked
=============

Gate-level simulation of the new runs was not done. The data of a capture
that follows a cut one is not compared with a model, so the extractor's
discard of bins in flight is exercised but its effect on the REs is not
checked.
