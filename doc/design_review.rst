==============================
ntn_sync_engine: Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept.
Findings S1 to S6 come from a second review of the plan. A finding is high
when it loses function, data or closure, and medium when it loses margin or
leaves a result undefined.

Section numbers refer to "ntn_sync_engine: Specification" (Spec) and to
"ntn_sync_engine: Ports and Registers" (Interface). The findings, their
fixes and the checks that cover them are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The lanes rotated shift k by (-j)^(kn), but the NSSS carries
       e^(-j 2 pi k n / 4). Shifts 1 and 3 landed in each other's
       accumulators, so a window's four repetitions split between banks f and
       f + 4. The peak lost 6 dB, tied, and gave an offset 40 ms off. The
       Hadamard index also ran up to 131.
     - high
     - Rotation by (+j)^(kn), Hadamard index n mod 128 and Zadoff-Chu index
       n mod 131 (Spec 3.1).
     - testbench run ``test=cases`` (frames 0, 2, 4 and 6 from the model's
       generator, full peak at the true cell and offset),
       ``model/tests/test_model.py``, ``model/tests/test_search.py``
   * - R2
     - The extractor used integer DFT bins, while NB-IoT subcarriers sit at
       (k + 1/2) x 15 kHz. Each RE mixed its neighbours and the normalized
       correlation fell to 0.63 (-4 dB). A half-bin shift in the NCO would
       also have shifted the stream to the demodulator.
     - medium
     - Bin twiddles e^(-j 2 pi (2k - 11) t / 256), with t counted from the
       first sample after each cyclic prefix.
     - ``model/tests/test_frontend.py`` and ``model/tests/test_model.py``
       (NSSS through the OFDM modulator, normalized correlation at least
       0.95), testbench runs ``test=workload`` and ``test=cases``
   * - R3
     - The search time could not be seen at the ports. Captures 0 to 6
       change no output, the window's interrupt and peak include the
       4,032-read sweep, and a counter with its own start and stop points
       could leave out the final drain and bank writes.
     - medium
     - The search runs from the strobe that ends subframe 9 to the last bank
       write. Each capture issues a one-word completion record, and
       SEARCH_CYCLES holds the same count (Interface 3.2).
     - testbench run ``test=workload`` (``FIGURE search_cycles`` from the
       testbench's own count, compared with SEARCH_CYCLES)
   * - R4
     - At LANES = 5, lane 4 of the last pass takes cell 504. Its row index
       wraps to 0, cell 0's correlation is written into word 504, and words
       505 to 511 keep power-up data that can win the sweep. The budget is
       only 139 cycles per pass.
     - medium
     - Lanes whose cell is 504 or more are idle and issue no update, the
       sweep reads words 0 to 503 only, and the schedule is budgeted for
       101 passes (Spec 3.2).
     - ``model/tests/test_search.py`` at LANES 4 to 8 (pass count, idle
       lanes, cycle bound), testbench run ``test=cases`` with cell 0 as the
       true cell
   * - R5
     - A reset of one domain alone clears its toggles. The other side sees a
       falling toggle and replays START or loads reset values into its
       shadows, or sees nothing, depending on how many commands came before.
       A START written while ``rst_n`` is low completes OKAY and later runs
       or vanishes.
     - high
     - Each reset is synchronized into the other domain and both sides of
       every crossing are cleared. A ``clk`` reset alone invalidates the
       configuration until the next COMMIT, and commands get ERROR while the
       ``clk`` domain is in reset (Interface 4.2, 5.2).
     - testbench runs ``test=reset_clk``, ``test=reset_ahb``,
       ``test=reset_both`` and ``test=reset_sweep`` (mid-traffic, after odd and even command counts,
       at minimum length, access in the first cycle after)
   * - R6
     - With ``hresetn`` passed through an internal two-stage synchronizer,
       transfers in the first two ``hclk`` cycles after release are lost but
       still answered OKAY.
     - high
     - ``hresetn`` is used as AMBA defines it, released synchronously by the
       fabric and timed by recovery and removal, with no synchronizer on the
       ``hclk`` side.
     - testbench run ``test=reset_ahb`` (transfer in the first ``hclk``
       cycle after release)
   * - R7
     - The configuration crossed word by word. The predictor could start
       between the position and velocity words of a new ephemeris (about
       75 km, kHz of Doppler error), and writes without wait states could
       change a word while it was copied.
     - high
     - Staged registers and COMMIT. The ``clk`` side copies the whole set in
       one cycle between predictor runs, and staged writes wait until the
       copy is acknowledged (Interface 4.2).
     - testbench run ``test=commit_sweep`` (COMMIT at every cycle near the
       start and end of a predictor run and at points between, words equal
       to those of the old or the new set)
   * - R8
     - The locked setting of 64,000 cells, with the size check's ratio of
       1.5, lets synthesis reach 96,000 cells without failing.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The size is held near 32,000 placed
       cells by LANES, reported against the estimate, and bounded by the
       outline set at RTL freeze.
     - ``runs/synth_1.rst`` (cells per unit), placed cells in each run
       record
   * - R9
     - With the lanes in the centre region only, the 653 x 832 um region
       holding the lanes, rotator, crossbar and north logic reaches 92%
       local density (72% pooled with the inner corner) against 49%.
     - high
     - Region sizes are redone from the first synthesis with no region over
       65% at placement. The lanes are split between the centre and the
       north-east, and the east pair sits flush with the east edge of each
       revision (Spec 9.3).
     - ``runs/place_1.rst`` (utilization, layout picture); a density map
       per region is not yet reported
   * - R10
     - Six banks and three 100 um channels took 1,448 of about 1,492 um of
       core height. A 100 um channel with 40 um halos kept 20 um of rows for
       about 1,400 cells.
     - high
     - Channels of at least 120 um, halos of at least 20 um and soft
       blockages at the channel mouths. H is checked against the bank stack
       (Spec 9.4). The east pair's channel was widened to the column's
       after a 121 um channel overflowed at its mouth.
     - ``runs/route_2.rst`` (overflow at the east channel mouth) and
       ``runs/route_3.rst`` (global route of the widened channel)
   * - R11
     - The unit estimates were low. The kit has no full-adder cell, so a
       16x8 complex multiply takes about 2,000 to 2,300 cells, a lane about
       3,300 and the ramp rotator about 2,200, for about 44,000 placed cells
       at 4 lanes and 52,000 at 6.
     - high
     - Estimates raised (Spec 2). LANES is set from the trial synthesis to
       come nearest 32,000 placed cells, and the lane is made small by
       choices judged on the model's detection margin. If four lanes still
       miss, the planned size is corrected and no function is removed.
     - ``runs/synth_1.rst`` and ``runs/place_1.rst`` (cells per unit)
   * - R12
     - The SRAM input hold at the slow corner is 0.85 to 1.05 ns, about
       0.7 ns more than a register's clock-to-output. About 700 nets would
       need one or two delay cells each, and no budget held them.
     - medium
     - The SRAM clock pins lead their pipeline registers by 0.5 to 0.7 ns,
       which also lengthens the read path, and the inputs keep over 6 ns of
       setup budget (Spec 8.3).
     - ``runs/route_1.rst`` (SRAM clock lead at slow and fast, hold cell
       count, trial run)
   * - R13
     - The strip of revision B removes 8.5% of the free area and gives 53.6%
       utilization, not the quoted 11% and 55%. Those figures hold only at
       0.53 mm^2 of cells for these macros.
     - medium
     - The utilization of revision B is derived, reported and held at or
       below 55%, and the specification states the difference and its
       cause (Spec 9.2).
     - ``scripts/check_floorplan.tcl`` (placed database) and
       ``scripts/utilization.tcl`` (final database) on both revisions
   * - S1
     - A ``clk`` reset alone while an AHB staged write is held for a COMMIT
       acknowledge. An asynchronous clear of the ``hclk`` side raises
       ``hreadyout`` inside the fabric's setup window. A synchronized clear
       lets a toggle that fell to 0 arrive first as a false acknowledge or
       result. A short ``rst_n`` pulse can be missed.
     - high
     - Fixed. The ``hclk`` side is cleared synchronously from a two-flop
       synchronizer of ``rst_n``. Incoming toggles pass more stages than
       that synchronizer and are masked while it shows reset. ``rst_n`` is
       at least 100 ns long (Interface 5.1).
     - testbench runs ``test=reset_clk`` (100 ns pulse during a held
       write) and ``test=reset_sweep`` (reset in every cycle of a COMMIT
       handshake)
   * - S2
     - An ``hresetn`` reset alone during a COMMIT. The staged registers
       clear while the ``clk`` side copies them, so the configuration takes
       a mix of old bits and zeros and stays marked valid.
     - high
     - Fixed. ``hresetn``, synchronized into ``clk``, clears the ``clk``
       side of every crossing and marks the configuration invalid until the
       next COMMIT (Interface 5.3).
     - testbench runs ``test=reset_ahb`` and ``test=reset_sweep``
       (``hresetn`` in every cycle of a COMMIT handshake)
   * - S3
     - A second COMMIT before the first is acknowledged. It returns the
       request toggle to the acknowledge's value, staged writes pass, and
       the pending copy takes a set that is changing.
     - high
     - Fixed. A COMMIT while one is pending is held with wait states until
       the acknowledge arrives (Interface 4.2).
     - testbench runs ``test=ahb`` (held COMMIT) and ``test=commit_sweep``
       (COMMITs across a predictor run)
   * - S4
     - The predictor after a ``clk`` reset and a new COMMIT, but before the
       next GNSS epoch. It propagates to a time based on tag 0, the NCO
       loads a wrong frequency, and the window's peak is still reported.
     - high
     - Fixed. TIME_VALID is set by the first epoch strobe after a ``clk``
       reset, and predictions and windows run only while it and
       CONFIG_VALID are both 1 (Interface 3.1, 3.3, 4.3).
     - testbench run ``test=nco_load`` (no prediction, search or record
       before the first epoch strobe)
   * - S5
     - Bank placement in revision B. With 40 um between back-to-back banks
       six banks do not fit the west column, and the four-bank fallback
       with two pairs in the upper arm fits revision A but not the narrower
       revision B.
     - high
     - Handled. Six banks stay in the west column with 11.3 um between
       back-to-back banks, a stack of 1,692 um in a core 1,697 um high,
       which is the same in both outlines (Spec 9.4).
     - ``make floorplan`` in both revisions (macro report in
       ``runs/place_1.rst``)
   * - S6
     - The result port still blocked when the next record arrives. With no
       queue depth or overflow rule, the sequencer could stall and miss
       subframes 9, the port could break valid and ready, or records could
       vanish unnoticed.
     - medium
     - Fixed. A 4-word queue, and the search never waits for the port. A
       record that does not fit is dropped whole and a sticky overflow bit
       is set (Interface 2.5).
     - testbench run ``test=result_port`` (stall longer than a window)

2 Correction after the first full pass
======================================

A review of the first full sign-off pass against the requirements found
that the fix to R13 eased a requirement. The corrected row is given in the
table below and replaces the fix and coverage of R13.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13, corrected
     - The requirements give revision B as 55% utilization and 11% less
       free area, and these are one figure: 49/55 of revision A's free area
       is 10.9% less, whatever the ratio of cell to macro area. The strip of
       5% of the outline's area was the plan's own choice. Run signoff_2
       measured revision B at 52.74%, so its outline left the neighbour too
       little room.
     - high
     - Fixed. The strip is sized so that the expected final cell area takes
       55% of revision B's free area: 297.60 um over the full height of the
       upper arm, with H, the lower arm and the notch unchanged. Revision B
       is held at 54.5% to 55.5%, as revision A is at 48.5% to 49.5%. The
       east bank pair moves west to x = 1,652.16 um (Spec 9.2).
     - ``scripts/utilization.tcl`` with the 54.5% to 55.5% band on the
       final database (fails on signoff_2's revision B at 52.74%), and
       ``scripts/check_floorplan.tcl`` (free area of B against A, all ten
       macros inside the narrowed core, centre of the upper arm at least
       200 um wide)

3 Review of release 1.0
=======================

A functional review of release 1.0's RTL against the requirements and the
interface and unit documents found one fault and one gap in the top-level
testbench. Both rows are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The ramp rotator took RAMP_RATE straight from the live configuration
       set, which a COMMIT can replace while a search runs, because the copy
       waits only for the predictor. A COMMIT with changed rates during the
       search of capture m rotated the cells drained before the copy by the
       old phase and the rest by the new one, so the sums of capture m mixed
       two rates. The interface gives one phase per capture.
     - medium
     - Fixed. The rotator registers both rates at ``search_start`` and holds
       them to the last bank write. RAMP_RATE is the only word of the set
       that a search reads (Interface 4.2 lists every word with its reader),
       and a COMMIT during a search takes effect at the next capture.
       Release 1.1 carries the fix into both released layouts as an ECO
       (run record ``eco_change_2``).
     - testbench run ``test=ramp_commit`` (inside ``test=commit_sweep``):
       COMMIT of new rates in the first pass, the middle pass, the last pass
       and the final drain of capture 5's search, peak records against the
       model. It fails on release 1.0's RTL (peak metric 192,833 against
       777,769 at all four points). The search units bench changes the rates
       during a search and fails on release 1.0's rotator. Since release 1.2
       the case adds a COMMIT during capture 4's search, so that capture 5
       must use rates taken at its own launch; a probe copy of the rotator
       that takes them one capture late fails it (peak metric 188,933
       against 756,468), which release 1.1's case let pass.
   * - F2
     - The testbench's frames are compressed, so the strobe that ends
       subframe 9 always came before ``extract_done``. At the sample rate
       ``extract_done`` comes first and the launch waits for the strobe.
       That path never ran at the top level, and the schedule check had no
       figure for it.
     - medium
     - None in the RTL. The launch timing is now stated exactly in
       "ntn_sync_engine: Control, Crossings and Result Port", section 5.3:
       the count is N + 3 when the strobe comes later.
     - testbench run ``test=real_rate`` (inside ``test=nco_load``): two
       captures with subframe 9 at 64 cycles a sample and strobes 122,880
       cycles apart, every completion record at exactly 16,730 cycles at
       LANES = 4

4 Review of release 1.1
=======================

A functional review of release 1.1's RTL against the requirements and the
interface, control, search and front-end documents found no serious fault
and one low-severity disagreement between the RTL and its documents. It is
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The ready flag of a finished prediction was cleared only by the next
       predictor start or by the NCO load, not by a reset of the ``hclk``
       domain. Set A is committed and predicted at the subframe 8 strobe,
       ``hresetn`` pulses before the subframe 9 strobe, and set B is
       committed at once, so CONFIG_VALID is 1 again at the strobe, which
       then loads set A's words. The control document says that such words
       are not loaded. A reset while the predictor still runs gives the same
       load, because the copy of set B waits for the run and then makes the
       set valid before the strobe.
     - low
     - Fixed in release 1.2. The ready flag is cleared in every cycle in
       which CONFIG_VALID is 0, which covers both orders (gating by the
       synchronized ``hresetn`` level alone would miss a reset that ends
       before the run does). Carried into both released layouts by metal
       only, through one spare NAND2 and one spare inverter
       (``eco/ready_reset``).
     - testbench run ``test=nco_load``, cases ``reset_after_prediction``
       and ``reset_during_prediction``: every sample of the stream and the
       NCO registers against the model. Both fail on release 1.1's RTL
       (first wrong sample at sample 0 of the frame's subframe 9).
