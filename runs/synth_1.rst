======================================
Run synth_1: trial synthesis and LANES
======================================

1 Purpose
=========

The first synthesis of the full engine sets the lane count. LANES may be 4 to
8, and it is set to the value whose placed cell count comes nearest to the
estimate of about 32,000 cells.

2 Runs
======

Two syntheses decided the choice. Both used ``flow/synth.tcl`` (hierarchy
kept, ABC mapped for delay against 8,140 ps, slow library).

* A trial at LANES = 6 on the first RTL of every unit (working copy before
  commit ``b1ce4ec``) gave 80,072 cells. Its lane, with four cyclic-shift
  accumulators, took 5,070 cells.
* The lane was then rebuilt around four residue sums, with the shift
  correlations formed once in the ramp rotator for all lanes. The run at
  LANES = 4 on commit ``5c3d1df`` gave 61,862 cells (``make synth``,
  ``build/synth/cells_by_unit.rpt``).

The table below is the unit report of the second run.

=====================  =========  ======  ==========
Unit                   Instances  Cells   Area (um2)
=====================  =========  ======  ==========
accumulator_bank       8          10,024  167,198
correlator_lane        4          11,861  177,923
doppler_predictor      1          7,316   99,248
subcarrier_extractor   1          6,609   98,936
precomp_rotator        1          5,956   75,868
ramp_rotator           1          5,301   71,775
peak_tracker           1          4,019   47,758
sine_cosine_table      3          3,020   27,622
ahb_regs               1          2,641   51,280
capture_sequencer      1          2,030   54,260
result_port            1          1,021   13,503
bank_crossbar          1          867     26,980
search_controller      1          573     9,794
other                  \-         374     4,400 + SRAMs
total                  \-         61,862  2,235,506
=====================  =========  ======  ==========

3 Lane count
============

A lane is 2,965 cells, and nothing else in the engine depends on LANES. The
counts for the other lane counts follow from the 4-lane run and are given in
the table below. They are computed, not synthesized.

=====  ===========  ============  ==============
LANES  Synthesized  Search bound  Search cycles
=====  ===========  ============  ==============
4      61,862       17,550        16,727
5      64,827       14,040        13,427
6      67,792       11,700        11,215
7      70,757       10,028        9,647
8      73,722       8,775         8,475
=====  ===========  ============  ==============

The search cycles are those of the search unit bench, from the search start
to the last bank write.

Every lane count misses the estimate. Four lanes come nearest, so LANES = 4.
The planned size is corrected to about 62,000 synthesized cells, as the
specification allows where four lanes still miss it. The estimate was low for
the multipliers and tables of the rotator, the extractor and the predictor
(about 6,000 to 7,300 cells each against 2,500 to 5,000 planned) and for the
banks (1,253 cells each against 700). The synthesized count is below the
specification's ceiling of 1.5 x 64,000 cells.
