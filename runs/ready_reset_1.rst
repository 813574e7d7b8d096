=====================================================================
Run ready_reset_1: fault L1, its bench runs and the metal-only change
=====================================================================

1 Fault and bench runs
======================

Finding L1 of the review of release 1.1: the capture sequencer cleared the
prediction's ready flag only at the next predictor start or at the NCO
load. The bench runs came first. Run ``test=nco_load`` plays two new
generated cases after its own, each from a reset of both domains and over
three frames, with every rotated sample and NCO_FREQ_HI, NCO_FREQ_LO and
NCO_RATE checked against the model. Both orders are given in the table
below.

===========================  =======================================================
Case                         Order
===========================  =======================================================
``reset_after_prediction``   set 1 predicted at frame 1's subframe 8 strobe,
                             ``hresetn`` low for 2 ``hclk`` cycles 2,200 cycles later
                             (after the run), set 2 written and committed at once
``reset_during_prediction``  the same with ``hresetn`` low for 5 ``hclk`` cycles 40
                             cycles after the strobe (the run still going); STATUS
                             must show the COMMIT waiting for the run
===========================  =======================================================

On release 1.1's RTL the bench check fails on that run alone (``signoff
run --only bench``, 15 of 16 items), at sample 0 of frame 1's subframe 9 in
both cases::

    case reset_after_prediction: hresetn low for 2 hclk cycles at stream cycle 17528
    ERROR at 1310173.7 ns, clk 160955: sample 1601: in (236, -349) out (288, -307), expected (221, -359)
    ERROR at 1310303.9 ns, clk 160971: sample 1602: in (293, -493) out (414, -397), expected (227, -526)
    case reset_during_prediction: hresetn low for 5 hclk cycles at stream cycle 15368
    ERROR at 1622871.8 ns, clk 199370: sample 2489: in (-242, -469) out (244, -468), expected (215, -482)
    ERROR at 1623002.0 ns, clk 199386: sample 2490: in (-196, -377) out (169, -389), expected (123, -407)
    BENCH FAIL

The register reads matched the model on release 1.1 (0 after the first
order, the dropped prediction's words after the second), so only the
samples show the fault.

The fix (``eco/ready_reset/change.patch``) clears the flag in every cycle
in which CONFIG_VALID is 0. Gating it by the synchronized ``hresetn`` level
alone, the form first proposed, would have left the second order failing:
the reset ends long before the run, whose end then sets the flag, and the
waiting COMMIT makes the set valid before the strobe. With the fix all
twelve runs pass.

The case ``ramp_commit`` carried no NSSS in capture 6, so a rotator taking
new rates one capture late passed it. It now also commits during capture
4's search, so capture 5 must use rates taken at its own launch. A probe
copy of ``rtl/ramp_rotator.sv`` outside the tree, with a second register
stage on the held rates, fails it at all four COMMIT points and passed
release 1.1's case::

    ERROR at 7057116.6 ns, clk 866968: case ramp_commit: result word 9 is 0x0002de05, expected 0x000b8af4 under mask 0xffffffff
    BENCH FAIL

Coverage and mutants on the patched sources (``--only
design,bench,coverage,mutants``) are given in the table below with
release 1.1's (run mutants_4).

==================  =======================  ===========  ======
Figure              Release 1.2 change       Release 1.1  Bar
==================  =======================  ===========  ======
lines               100% (1,980)             100%         90%
branches            99.90% (1,035 of 1,036)  99.90%       90%
mutants, all        26 of 30 (86.7%)         26 of 30     26
mutants, control    18 of 20 (90%)           18 of 20     14
==================  =======================  ===========  ======

The survivors are release 1.1's (11, 13, 18, 26 and 91, 97). No mutant of
the draw falls in the new term, so the catch rates say nothing about the
fix, which the two cases cover. The twelve runs take 59 to 61 s together,
over the command's guide of 40 s (a note); ``nco_load`` grows from 580,682
to 657,499 ``clk`` cycles.

2 Metal-only change
===================

The register, its old D net and the spare cells used are given in the
table below. Both revisions have the same names. The distances are
centre to centre from the register.

========  ============  ============  ================================  ===============================
Revision  Register      Cluster       NAND2 used                        Inverter used
========  ============  ============  ================================  ===============================
A         ``_113254_``  18, 11.8 um   ``spare_18_nand2_1_1``, 18.5 um   ``spare_18_inv_1_1``, 12.5 um
B         ``_113254_``  17, 44.7 um   ``spare_17_nand2_1_0``, 36.7 um   ``spare_17_inv_1_0``, 45.0 um
========  ============  ============  ================================  ===============================

The NAND2 takes the old D net ``_051477_`` (driven by ``_112957_``, one
load) and ``config_valid`` (``_113256_``), the inverter drives the D pin,
and the scan data and enable pins stay. Six nets change in each revision:
the two new nets, ``_051477_``, ``config_valid`` and the two tie nets that
the spare inputs leave.

The stage ran at four threads on copies of the release 1.1 databases of
run signoff_7 (byte for byte the released ones), both revisions side by
side. Its runs are given in the table below.

===========================  ==========  =========================================
Run                          Time        Result
===========================  ==========  =========================================
A, router's own top layer    26.7 min    kept for the trial sign-off, Metal1 to
                                         Metal4 only
B, router's own top layer    27.6 min    set aside: ``config_valid`` got one
                                         Metal5 wire and two Via4 cuts
B, global route to Metal4    13.5 min    stopped in detailed routing:
                                         ``[ERROR DRT-0155] Guide in net _000000_
                                         uses layer Metal5 (10) that is outside
                                         the allowed routing range``
B, global route to Metal4,   24.6 min    kept, Metal1 to Metal4 only
full stack for the detail
A, the same                  22.2 min    one tie net routed otherwise, still
                                         Metal1 to Metal4
===========================  ==========  =========================================

The stage therefore holds the changed nets' global route to
``METAL_ECO_TOP_LAYER`` and gives the detailed route the full stack back,
since the other nets' guides reach Metal5. The committed stage uses Metal4
for both revisions. The masks that change are Metal1, Via1, Metal2, Via2,
Metal3, Via3 and Metal4. Every kept run reported no router violation, no
changed net without wires, no antenna violation and no DRT-1231 retry.
Pin access over the whole die takes 11 to 12 minutes of each run.

A scan comparison traced every scan flip-flop's SCD through buffers to its
source: 9,182 scan flip-flops before and after, none with another scan
source, enable, clock or reset, and the only D pin on another net is the
flag's. The shift simulation passed all eight chains (1,203, 1,203, 1,203,
1,235, 1,203, 1,203, 1,204 and 688 flip-flops) on both revisions.

3 Trial sign-off
================

The trial sign-off ran the change's configuration with ``--only
logic,timing,layout,lvs,goals`` on A's first run and B's last run.
Both passed the same 22 checks::

    PASS  frozen       12 of 12 items passed        (ports, base_layers, clock_tree, pins, pin_order, outline, Via4 to TopMetal2: 0 changes)
    PASS  equiv        6 of 6 items passed          9150 of 9150 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed          9448 of 9448 registers' next states proved equal to the RTL
    PASS  routing      6 of 6 items passed          0 of 75509 (A) / 75414 (B) signal nets open; 0 violations; 0 shorts
    PASS  lvs          11 of 11 items passed        188368 instances, 75769 nets and 222 ports (A)
    ERROR goals        6 of 8 items passed          search_cycles_times_lanes, bench_sample_latency_cycles: no bench in the run

The two goals that failed are the bench's, which the run left out. The
change's goals passed: 0 cells added, removed, resized and moved, and 6
nets rerouted. The figures beside release 1.1's (run signoff_7) are given in
the table below.

=================================  ==============  ==============  ==============  ==============
Figure                             1.1 A           1.2 trial A     1.1 B           1.2 trial B
=================================  ==============  ==============  ==============  ==============
setup, worst corner and mode       +0.0516 ns      +0.0516 ns      +0.0268 ns      +0.0278 ns
hold, fast                         +0.0459 ns      +0.0459 ns      +0.0496 ns      +0.0496 ns
worst capacitance (limit 64 fF)    54.21 fF        54.21 fF        60.73 fF        60.73 fF
clock slew, typical                73.6 ps         73.6 ps         95.8 ps         95.8 ps
IR drop, VDD and VSS               0.039, 0.042%   0.039, 0.042%   0.054, 0.085%   0.054, 0.085%
power, workload                    41.89 mW        41.89 mW        43.89 mW        43.89 mW
DRC, main rules                    clean           0 markers       clean           0 markers
LVS, antennas                      clean           clean           clean           clean
=================================  ==============  ==============  ==============  ==============

With the flow's own timer, a guide only, the register's setup slack falls
from 2.11 to 1.98 ns (A) and from 1.94 to 1.63 ns (B), and the hold slack
of the new path through ``config_valid`` is 0.27 ns (A) and 0.33 ns (B).

4 Extra DRC rules and what was not run
======================================

The extra DRC rules of the trial runs did not finish: they were stopped
with the session that ran them after more than an hour each. They then ran
in a run of their own (``signoff run --only drc``) on revision B's last
stage run, the one that the committed stage builds, and passed with no
marker::

    PASS  drc          3 of 3 items passed, 4130 s        (B: 862 KLayout rules)

A's trial layout is not the one that the committed stage builds, which
holds the changed nets to Metal4 in both revisions: one tie net is routed
otherwise. Its trial sign-off stands for the method only. The layout that
``make`` builds for revision A was signed off in run rebuild_1, where DRC
with the extra rules passed too. The views, the record, the own scripts
other than the shift simulation, and a release run were not part of this
run. The stage does not check by itself that the changed nets stayed below
``METAL_ECO_TOP_LAYER``; sign-off's frozen check of the layers from Via4 up
does.
