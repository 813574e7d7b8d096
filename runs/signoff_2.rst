====================================================
Run signoff_2: make signoff from a clean checkout
====================================================

1 Setup
=======

``make signoff THREADS=6`` in a fresh clone of commit ``bd46f16``, with an
empty build folder and the installed tools, from 07:17 to 11:05 UTC. The
target synthesized the frozen RTL once, then ran both revisions side by
side, each through every layout stage to GDS (``ECO=0`` at that commit, so
the routing stage's database is final), the hand-off views, ``signoff run``,
the feed-point check and the project's own scripts, and ended with the pin
comparison. Other work held 6 more threads during the run.

The flow at this commit is that of run ``route_4``, and revision A's layout
came out identical to it (same worst path, slack and endpoint count). This
is the run that gives revision A and revision B their GDS from one
``make signoff``.

2 Verdict
=========

Both sign-off runs end in ``SIGNOFF FAIL``. Apart from the open items, the
only failing check is ``record``, whose figures in ``runs/signoff.csv`` came
from run ``signoff_1`` and had no row for revision B::

    SIGNOFF FAIL ntn_sync_engine-a (not signed off): 25 passed; failed: record; open: slack, clocks, electrical
    SIGNOFF FAIL ntn_sync_engine-b (not signed off): 25 passed; failed: record; open: drc, slack, electrical
    compare_pins: PASS (222 terminals, east pins moved by -204.000 um)
    signoff: FAIL ( a b)

The figures of this run were then recorded with ``--only ... --record``
(revision A: slack and exceptions; revision B: every check that records a
figure), so that ``record`` follows the layout that ``make signoff``
builds at this commit.

The project's own scripts pass on both revisions::

    check_gds_layers: PASS (TopMetal2 shapes 0, TopMetal1 shapes 11309, top cell ntn_sync_engine)
    utilization: PASS (48.82 %, revision a limit 48.5 to 49.5 %)
    utilization: PASS (52.74 %, revision b limit at most 55.0 %)
    reset_xcheck: PASS (603 checks of 10 ports, 0 unknown, from 1.0 ns to 400 clk cycles after release, probes answered, final.v, 22 s)
    scan_shift_sim: PASS
    own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)

3 Misses
========

The table below lists every item that failed, with sign-off's figure.

==========================  ====================================  ====================================
Item                        Revision A                            Revision B
==========================  ====================================  ====================================
setup, slow                 -1.478 ns, 16 endpoints, -2.96 total  -0.465 ns, 8 endpoints, -1.44 total
hold, slow / typical / fast -0.089 / -0.036 / -0.018 ns           met (+0.004 ns)
slew, slow                  12 pins, worst 5.19 ns (limit 2.51)   12 pins, worst 3.31 ns
capacitance, slow           9 pins, worst 348 fF (limit 300)      16 pins, worst 467 fF
slew and cap, typical       2 and 4 pins                          1 (an SRAM A_WEN, 0.576 ns) and 9
clk port-register skew      0.665 ns, 151 of 213 over 0.5 ns      passes
DRC                         clean                                 1 M1.e marker at (1519.07, 600.00)
record                      stale figures                         no row
==========================  ====================================  ====================================

Everything else passed in both revisions: design, size, structure,
placement, crossings, bench, equivalence, antennas, parasitics, corners,
coverage, grid, constrained, exceptions, SDC, macros, routing, power
(41.9 mW in A, 42.2 mW in B), LVS, IR drop, gate-level simulation, rtl and
mutants (26 of 30 and 16 of 20, with the survivors of run ``mutants_1``).
DRC of revision A took 95 minutes.

4 Causes and what followed
==========================

The worst setup path and the worst slew and capacitance pin of revision A
are the o21ai_1 (``_086284_``) in the channel between banks 0 and 1 whose
single load sits in the channel between banks 2 and 3. Detailed routing
took that wire east round the west column (0.35 pF). Run ``eco_1`` found
why the routing stage's repair did not see it, and ``flow/eco.tcl`` now
repairs such nets on a fresh global route and routes the design again
(runs ``eco_1``, ``eco_2``). Hold misses are on scan data pins and are met
by the ECO stage. The port-register skew is now balanced at the clock tree
stage (run ``route_5``). Of revision B's three M1.e markers in run
``signoff_b1``, one remains here. It is a router Metal1 wire 0.2 um above
the lower RE buffer's top edge, whose drawn Metal1 needs 0.22 um while the
abstract gives one obstruction that the router spaces at 0.18 um. The
floorplan now puts a 0.5 um Metal1 obstruction ring round every SRAM
(commit ``7d652be``). None of these fixes had run through ``make signoff``
when this record was written.

5 Sign-off reports
==================

The check lines of both runs follow, as ``signoff run`` printed them (long
lines cut at 400 characters). The lock check is left out of both lists. It
was not applicable, since no locked copy of the limits stood beside the
clean checkout.

Revision A::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 77 s
            note: unread inputs that are listed: 1
    PASS  placement    3 of 3 items passed, 226 s
    PASS  crossings    11 of 11 items passed, 234 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n, other/hresetn
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        16 of 16 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 307 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  antenna      1 of 1 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 325 s
    OPEN  electrical   11 of 19 items passed, 332 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst _086285_/A1 5.188 ns (at most 2.507), _086284_/Y 5.163 ns (at most 2.507) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst _086284_/Y 348.2 fF (at most 300), place22703/X 340.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail slew/func/typ_1p20V_25C: 2 pins over; worst _086285_/A1 3.068 ns (at most 2.507), _086284_/Y 3.034 ns (at most 2.507) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/func/typ_1p20V_25C: 4 pins over; worst _086284_/Y 311.4 fF (at most 300), place22703/X 305.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail slew/shift/slow_1p08V_125C: 12 pins over; worst _086285_/A1 5.188 ns (at most 2.507), _086284_/Y 5.163 ns (at most 2.507) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/shift/slow_1p08V_125C: 9 pins over; worst _086284_/Y 348.2 fF (at most 300), place22703/X 340.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail slew/shift/typ_1p20V_25C: 2 pins over; worst _086285_/A1 3.068 ns (at most 2.507), _086284_/Y 3.034 ns (at most 2.507) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/shift/typ_1p20V_25C: 4 pins over; worst _086284_/Y 311.4 fF (at most 300), place22703/X 305.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            note: antenna diodes count as capacitance, and not as fanout
    PASS  corners      12 of 12 items passed, 337 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    OPEN  slack        35 of 42 items passed, 338 s
            fail setup/func/slow_1p08V_125C: -1.4783 ns (at least 0), _087240_/Q to _087182_/D; 16 of 18921 endpoints miss, by 2.96 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs rout
            fail hold/func/slow_1p08V_125C: -0.088884 ns (at least 0), _054711_/Q to _063732_/SCD; 4 of 18920 endpoints miss, by 0.2428 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs 
            fail hold/func/typ_1p20V_25C: -0.036128 ns (at least 0), _054711_/Q to _063732_/SCD; 3 of 18920 endpoints miss, by 0.08324 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs r
            fail hold/func/fast_1p32V_m40C: -0.017847 ns (at least 0), _063699_/Q to _058304_/D; 8 of 18920 endpoints miss, by 0.05489 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs r
            fail hold/shift/slow_1p08V_125C: -0.0889 ns (at least 0), _054711_/Q to _063732_/SCD; 4 of 18920 endpoints miss, by 0.2429 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs r
            fail hold/shift/typ_1p20V_25C: -0.036161 ns (at least 0), _054711_/Q to _063732_/SCD; 3 of 18920 endpoints miss, by 0.08333 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs 
            fail hold/shift/fast_1p32V_m40C: -0.017869 ns (at least 0), _063699_/Q to _058304_/D; 8 of 18920 endpoints miss, by 0.05477 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs 
            note: the worst paths are in build/signoff/ntn_sync_engine-a/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  coverage     17 of 17 items passed, 384 s
            note: 4 of 1192 points left out, in search_controller: an RE rounds to at most 725 in magnitude, so the limit at 1,023 never acts
            note: 4 of 1192 points left out, in ramp_rotator: an update is at most 5,760 in magnitude, so neither 16-bit limit acts
            note: 3 of 1192 points left out, in accumulator_bank: a field sums at most four updates of one window, the first of which overwrites, so it stays under 23,100 and neither 16-bit limit acts
            note: 4 of 1192 points left out, in ramp_rotator: rotated_pair gets first_turns 0 for the low pair and 2 x dft_shift mod 4 for the high pair, so its first case only sees 0 and 2. The texts also match the same items of the second case, which every shift reaches
            note: 1 of 1192 points left out, in correlator_lane: the ZC phase stays below 131 and phases 66 to 130 fold to 131 - phase, so every table index from 0 to 65 has its own item
            note: 1 of 1192 points left out, in sine_cosine_table: folded_sine passes angle[7:0] or 256 minus it, so every index from 0 to 256 has its own item
            note: 2 of 1192 points left out, in doppler_predictor: the instruction register is loaded only from the microcode, which names operand codes A 0 to 25 and B 0 to 22 and puts 0 in write, normalize and finish words
            note: 1 of 1192 points left out, in capture_sequencer: window_state is only assigned WINDOW_IDLE, WINDOW_ACTIVE and WINDOW_FINISH, so its fourth code never occurs
            note: 4 of 1192 points left out, in capture_sequencer: the count restarts at each complete capture and stops at search_done, which ends a fixed schedule of at most 16,727 cycles after the extractor's last RE, so it never reaches 65,535
    PASS  grid         7 of 7 items passed, 599 s
    PASS  constrained  19 of 19 items passed, 716 s
    OPEN  clocks       15 of 16 items passed, 716 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.66457 ns (at most 0.5), _113747_/CLK at 2.735, mean 3.399; 151 of 213 port registers over [open: clk port registers 0.654 ns from their mean arrival against 0.5 ns (150 of 213 over); the tree does not yet balance the port registers, run signoff_1 (revision B passes)]
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  sdc          23 of 23 items passed, 727 s
    PASS  macros       11 of 11 items passed, 1058 s
    PASS  routing      6 of 6 items passed, 1395 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  power        4 of 4 items passed, 1614 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          11 of 11 items passed, 2011 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 2032 s
            note: static, with ideal supplies: VDD at the 621 points of power.sources; VSS at the 621 points of power.sources
    PASS  gatesim      24 of 24 items passed, 2095 s
    PASS  rtl          6 of 6 items passed, 4226 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  mutants      2 of 2 items passed, 4561 s
            note: survivor 11 (all): rtl/correlator_lane.sv:253: lanes[2].correlator.product_m3 is never reset
            note: survivor 13 (all): rtl/gnss_timebase.sv:40: bit 24 of the value after 'cycles_since_epoch <= cycles_since_epoch + 32'd1;' stuck at 0 in 'if (strobe_reg) begin', in the logic of timebase.cycles_since_epoch (Yosys's $mux, pin A, bit 24 of 32)
            note: survivor 18 (all): rtl/clock_gate.sv:11: banks[4].bank_gate.enable stuck at 1 at pin GATE of banks[4].bank_gate.gate
            note: survivor 26 (all): rtl/search_controller.sv:75: bit 0 of a constant inverted in 'next_root >= 8'd126', in the logic of controller.pass_root (Yosys's $ge, pin B, bit 0 of 7)
            note: survivor 91 (control): rtl/subcarrier_extractor.sv:39: extractor.rotated_valid stuck at 1 in 'rotated_valid & rotated_first', in the logic of extractor.restart
            note: survivor 92 (control): rtl/capture_sequencer.sv:314: 'window_state == WINDOW_FINISH' stuck at 1 in 'peak_valid & sweep_running & (window_state == WINDOW_FINISH)', in the logic of sequencer.peak_taken
            note: survivor 97 (control): rtl/peak_tracker.sv:188: peak.compare_offset is never reset
            note: survivor 105 (control): rtl/result_port.sv:58: results.pop stuck at 0 as the condition of 'slot_next[index] = 32'd0;', in the logic of results.slot_next
    PASS  drc          3 of 3 items passed, 5703 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 3329, recorded as 3327 (within 0.02)
            fail exceptions: 19, recorded as 17 (within 0.02)
            fail setup_slack_ns: -1.4783, recorded as -1.2398 (within 0.163)
    figures: bench_search_cycles=16752 bench_lanes=4 bench_sample_latency_cycles=6 synth_cells=61916 die_area_um2=4.6915e+06 core_area_um2=4.6322e+06 cell_area_um2=1.2143e+06 wire_length_um=3.7894e+06 power_mw=41.865 period_ns=8.14 setup_slack_ns=-1.4783 hold_slack_ns=-0.0889 timed_endpoints=56126 exceptions=19 excepted_endpoints=3329 max_delays_ns=8.14 search_cycles_times_lanes=67008
    SIGNOFF FAIL ntn_sync_engine-a (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Revision B::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 106 s
            note: unread inputs that are listed: 1
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  placement    3 of 3 items passed, 223 s
    PASS  crossings    11 of 11 items passed, 314 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n, other/hresetn
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 412 s
    PASS  bench        16 of 16 items passed, 466 s
    PASS  equiv        6 of 6 items passed, 468 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 527 s
    OPEN  electrical   9 of 19 items passed, 528 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst _085700_/C 3.313 ns (at most 2.507), _085699_/Y 3.309 ns (at most 2.507) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/func/slow_1p08V_125C: 16 pins over; worst place19496/X 467.4 fF (at most 300), place19505/X 393.8 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail slew/func/typ_1p20V_25C: 1 pins over; worst banks[5].accumulator.memory.macro/A_WEN 0.5761 ns (at most 0.476) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/func/typ_1p20V_25C: 9 pins over; worst place19496/X 417.9 fF (at most 300), place19505/X 352.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/func/fast_1p32V_m40C: 4 pins over; worst place19496/X 368.3 fF (at most 300), place22476/X 311.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail slew/shift/slow_1p08V_125C: 12 pins over; worst _085700_/C 3.313 ns (at most 2.507), _085699_/Y 3.309 ns (at most 2.507) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/shift/slow_1p08V_125C: 16 pins over; worst place19496/X 467.4 fF (at most 300), place19505/X 393.8 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail slew/shift/typ_1p20V_25C: 1 pins over; worst banks[5].accumulator.memory.macro/A_WEN 0.5761 ns (at most 0.476) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/shift/typ_1p20V_25C: 9 pins over; worst place19496/X 417.9 fF (at most 300), place19505/X 352.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            fail capacitance/shift/fast_1p32V_m40C: 4 pins over; worst place19496/X 368.3 fF (at most 300), place22476/X 311.1 fF (at most 300) [open: after extraction, slow corner: 36 slew pins (worst 5.087 ns) and 19 capacitance pins (worst 713.5 fF) in revision A, 73 and 29 in B; not repaired while the ECO stage stops, runs signoff_1, signoff_b1]
            note: antenna diodes count as capacitance, and not as fanout
    PASS  corners      12 of 12 items passed, 536 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    OPEN  slack        41 of 42 items passed, 537 s
            fail setup/func/slow_1p08V_125C: -0.46524 ns (at least 0), _087240_/Q to _087188_/D; 8 of 18921 endpoints miss, by 1.438 ns in all [open: setup -1.240 ns slow in revision A (24 endpoints; slew-driven, an a21oi_1 drives 356 fF) and -1.402 ns in B; hold -0.156 ns slow and -0.021 ns fast in A, -0.036 ns fast in B, on scan data pins; the ECO stage stops in detailed routing (DRT-0206), runs rou
            note: the worst paths are in build/signoff/ntn_sync_engine-b/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  coverage     17 of 17 items passed, 538 s
            note: 4 of 1192 points left out, in search_controller: an RE rounds to at most 725 in magnitude, so the limit at 1,023 never acts
            note: 4 of 1192 points left out, in ramp_rotator: an update is at most 5,760 in magnitude, so neither 16-bit limit acts
            note: 3 of 1192 points left out, in accumulator_bank: a field sums at most four updates of one window, the first of which overwrites, so it stays under 23,100 and neither 16-bit limit acts
            note: 4 of 1192 points left out, in ramp_rotator: rotated_pair gets first_turns 0 for the low pair and 2 x dft_shift mod 4 for the high pair, so its first case only sees 0 and 2. The texts also match the same items of the second case, which every shift reaches
            note: 1 of 1192 points left out, in correlator_lane: the ZC phase stays below 131 and phases 66 to 130 fold to 131 - phase, so every table index from 0 to 65 has its own item
            note: 1 of 1192 points left out, in sine_cosine_table: folded_sine passes angle[7:0] or 256 minus it, so every index from 0 to 256 has its own item
            note: 2 of 1192 points left out, in doppler_predictor: the instruction register is loaded only from the microcode, which names operand codes A 0 to 25 and B 0 to 22 and puts 0 in write, normalize and finish words
            note: 1 of 1192 points left out, in capture_sequencer: window_state is only assigned WINDOW_IDLE, WINDOW_ACTIVE and WINDOW_FINISH, so its fourth code never occurs
            note: 4 of 1192 points left out, in capture_sequencer: the count restarts at each complete capture and stops at search_done, which ends a fixed schedule of at most 16,727 cycles after the extractor's last RE, so it never reaches 65,535
    PASS  constrained  19 of 19 items passed, 1088 s
    PASS  clocks       16 of 16 items passed, 1088 s
    PASS  exceptions   3 of 3 items passed, 1089 s
    PASS  sdc          23 of 23 items passed, 1101 s
    PASS  macros       11 of 11 items passed, 1245 s
    PASS  power        4 of 4 items passed, 1383 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          11 of 11 items passed, 1776 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  routing      6 of 6 items passed, 1852 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  gatesim      24 of 24 items passed, 2394 s
    PASS  ir           2 of 2 items passed, 2406 s
            note: static, with ideal supplies: VDD at the 594 points of power.sources; VSS at the 594 points of power.sources
    PASS  rtl          6 of 6 items passed, 4053 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  mutants      2 of 2 items passed, 4357 s
            note: survivor 11 (all): rtl/correlator_lane.sv:253: lanes[2].correlator.product_m3 is never reset
            note: survivor 13 (all): rtl/gnss_timebase.sv:40: bit 24 of the value after 'cycles_since_epoch <= cycles_since_epoch + 32'd1;' stuck at 0 in 'if (strobe_reg) begin', in the logic of timebase.cycles_since_epoch (Yosys's $mux, pin A, bit 24 of 32)
            note: survivor 18 (all): rtl/clock_gate.sv:11: banks[4].bank_gate.enable stuck at 1 at pin GATE of banks[4].bank_gate.gate
            note: survivor 26 (all): rtl/search_controller.sv:75: bit 0 of a constant inverted in 'next_root >= 8'd126', in the logic of controller.pass_root (Yosys's $ge, pin B, bit 0 of 7)
            note: survivor 91 (control): rtl/subcarrier_extractor.sv:39: extractor.rotated_valid stuck at 1 in 'rotated_valid & rotated_first', in the logic of extractor.restart
            note: survivor 92 (control): rtl/capture_sequencer.sv:314: 'window_state == WINDOW_FINISH' stuck at 1 in 'peak_valid & sweep_running & (window_state == WINDOW_FINISH)', in the logic of sequencer.peak_taken
            note: survivor 97 (control): rtl/peak_tracker.sv:188: peak.compare_offset is never reset
            note: survivor 105 (control): rtl/result_port.sv:58: results.pop stuck at 0 as the condition of 'slot_next[index] = 32'd0;', in the logic of results.slot_next
    OPEN  drc          3 of 4 items passed, 4727 s
            fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (1519.07, 600.00) in ntn_sync_engine [open: 3 M1.e markers (Metal1 space 0.22 um at wide lines) at y = 600.00 um, x = 1151.52, 1174.36 and 1519.07 um, along the lower RE buffer's pin edge; revision A is clean, cause not yet read, 
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ntn_sync_engine-b: run once with --record, and commit it
    figures: bench_search_cycles=16752 bench_lanes=4 bench_sample_latency_cycles=6 synth_cells=61916 die_area_um2=4.3422e+06 core_area_um2=4.286e+06 cell_area_um2=1.2121e+06 wire_length_um=3.7793e+06 power_mw=42.216 period_ns=8.14 setup_slack_ns=-0.46524 hold_slack_ns=0.00354 timed_endpoints=56126 exceptions=19 excepted_endpoints=3329 max_delays_ns=8.14 search_cycles_times_lanes=67008
    SIGNOFF FAIL ntn_sync_engine-b (not signed off): 25 passed; failed: record; open: drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults
