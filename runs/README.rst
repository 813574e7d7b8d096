====
Runs
====

Each run that decided something has a record in this folder. The table
below lists every run with the stage it reached. Times are at the slow
corner with 5% derates, in ns. Hold is the worst hold slack at that stage,
with ideal clocks before the clock tree. Overflow is the global-route
overflow and DRC the router's violation count. Area is the standard-cell
area.

==========  ========  ==========  ==========  ======  ======  ========  ===  ================  ==================
Run         Commit    Stage       Setup WNS   TNS     Hold    Overflow  DRC  Area (um2)        Record
==========  ========  ==========  ==========  ======  ======  ========  ===  ================  ==================
synth_0     (work)    synthesis   \-          \-      \-      \-        \-   80,072 cells      synth_1.rst
synth_1     5c3d1df   synthesis   \-          \-      \-      \-        \-   935,274           synth_1.rst
place_1     5c3d1df   placement   +0.470      0.000   -0.564  \-        \-   1,138,551         place_1.rst
place_2     2ffddde   placement   +0.031      0.000   -0.561  \-        \-   1,140,218         place_2.rst
route_1     (trial)   routed      -1.246      -6.095  -0.055  0         0    1,203,400         route_1.rst
route_2     7ca89a1   global rt   +0.012 cts  0.000   +0.050  3         \-   \-                route_2.rst
signoff_0   (trial)   sign-off    -2.079      -21.72  -0.020  0         0    1,204,400         signoff_0.rst
route_3 A   f12e890   routed      -1.240      -4.856  -0.156  0         0    1,211,486         route_3.rst
route_3 B   f12e890   routed      \-          \-      \-      0         0    1,209,827         route_3.rst
signoff_1   526f406   sign-off    -1.240      -4.079  -0.156  0         0    1,211,486         signoff_1.rst
signoff_b1  526f406   sign-off    -1.402      -4.867  -0.797  0         0    1,209,827         signoff_1.rst
route_4 A   dab2dda   routed      -1.478      -2.960  -0.089  0         0    \-                route_4.rst
signoff_2   bd46f16   sign-off    -1.478      -2.96   -0.089  0         0    1,214,300         signoff_2.rst
signoff_2B  bd46f16   sign-off    -0.465      -1.44   +0.004  0         0    1,212,100         signoff_2.rst
eco_1 A     7d652be   ECO         -0.761      -12.23  +0.081  0         0    \-                eco_1.rst
route_5 A   f36fc7c   routed      -0.102      -0.427  -0.020  0         0    \-                route_5.rst
eco_2 A     f36fc7c   ECO, GR     +0.083      0.000   +0.051  \-        0    \-                eco_2.rst
views_1 A   (work)    views       -1.240      \-      -0.156  \-        \-   \-                views_1.rst
eco_3 A     61f125a   ECO         +0.023      0.000   +0.032  \-        0    \-                eco_3.rst
mutants_2   (work)    mutants     \-          \-      \-      \-        \-   \-                mutants_2.rst
fence_1 A   a18dec2   CTS         -2.524      -54.8   +0.051  \-        \-   \-                fence_1.rst
fence_1 B   a18dec2   CTS         -3.891      -129    +0.042  \-        \-   \-                fence_1.rst
channels_1  d4006c1   CTS A       +0.011      0.000   +0.053  \-        \-   \-                channels_1.rst
channels_1  d4006c1   CTS B       +0.004      0.000   +0.051  \-        \-   \-                channels_1.rst
channels_1  ec15f33   sign-off A  -0.010      -0.020  +0.038  0         0    \-                channels_1.rst
channels_1  ec15f33   sign-off B  +0.078      0.000   +0.050  0         0    \-                channels_1.rst
mutants_3   (work)    bench       \-          \-      \-      \-        \-   \-                mutants_3.rst
rc_1 A      5e05615   routed      -0.791      -3.36   +0.007  0         0    \-                rc_1.rst
eco_4 A     b22b78d   ECO         +0.085      0.000   +0.037  \-        0    \-                eco_4.rst
signoff_3   9030ea6   sign-off A  -0.072      -0.072  +0.018  0         0    1,217,450         signoff_3.rst
signoff_3   9030ea6   sign-off B  +0.152      0.000   +0.049  0         0    1,219,320         signoff_3.rst
signoff_4   04b8902   global B    -0.314      -0.314  +0.050  0         \-   \-                signoff_4.rst
signoff_4   04b8902   sign-off A  +0.052      0.000   +0.046  0         0    1,214,679         signoff_4.rst
signoff_4   d6cb4bf   sign-off B  +0.017      0.000   +0.050  0         0    1,216,916         signoff_4.rst
eco_5 B     4e5212e   ECO         +0.017      0.000   +0.050  \-        0    \-                eco_5.rst
signoff_5   751d3d7   sign-off A  +0.052      0.000   +0.046  0         0    1,214,679         signoff_5.rst
signoff_5   751d3d7   sign-off B  +0.017      0.000   +0.050  0         0    1,216,936         signoff_5.rst
signoff_6   62cdf54   sign-off A  +0.052      0.000   +0.046  0         0    1,214,679         signoff_6.rst
signoff_6   62cdf54   sign-off B  +0.017      0.000   +0.050  0         0    1,216,936         signoff_6.rst
views_2 B   62cdf54   views       \-          \-      \-      \-        \-   \-                views_2.rst
trace_1 B   (work)    timing      +0.018      0.000   +0.050  \-        \-   \-                trace_1.rst
mutants_4   (work)    bench       \-          \-      \-      \-        \-   \-                mutants_4.rst
eco_chg1 B  (work)    ECO         +0.137      0.000   +0.050  \-        0    \-                eco_change_1.rst
eco_chg1 A  (work)    ECO         +0.052      0.000   +0.049  \-        0    \-                eco_change_1.rst
spares_1    (work)    placement   \-          \-      \-      \-        \-   5,116.6 spares    spares_1.rst
eco_chg2 A  336d743   sign-off    +0.052      0.000   +0.046  0         0    1,222,697         eco_change_2.rst
eco_chg2 B  336d743   sign-off    +0.027      0.000   +0.050  0         0    1,224,965         eco_change_2.rst
eco_metal1  (work)    metal ECO   +0.020      0.000   +0.050  \-        0    \-                eco_metal_1.rst
signoff_7   21ef740   sign-off A  +0.052      0.000   +0.046  0         0    1,222,697         signoff_7.rst
signoff_7   21ef740   sign-off B  +0.027      0.000   +0.050  0         0    1,224,965         signoff_7.rst
rr_1 A      (work)    sign-off    +0.052      0.000   +0.046  0         0    1,222,697         ready_reset_1.rst
rr_1 B      (work)    sign-off    +0.028      0.000   +0.050  0         0    1,224,965         ready_reset_1.rst
rebuild_1   5ea2e0d   final A     \-          \-      \-      \-        \-   \-                rebuild_1.rst
record_1 A  eef1541   sign-off    +0.052      0.000   +0.046  0         0    1,222,697         record_1.rst
record_1 B  eef1541   sign-off    +0.028      0.000   +0.050  0         0    1,224,965         record_1.rst
frozen_gl1  (work)    goals       \-          \-      \-      \-        \-   \-                frozen_goals_1.rst
signoff_8   166d6dd   sign-off A  +0.052      0.000   +0.046  0         0    1,222,697         signoff_8.rst
signoff_8   166d6dd   sign-off B  +0.028      0.000   +0.050  0         0    1,224,965         signoff_8.rst
rh_1 A      c1698fc   sign-off    +0.052      0.000   +0.046  0         0    1,222,697         report_hold_1.rst
rh_1 B      c1698fc   sign-off    +0.028      0.000   +0.050  0         0    1,224,965         report_hold_1.rst
mt_5 A      5e2641d   sign-off    +0.052      0.000   +0.046  0         0    1,222,697         mutants_5.rst
mt_5 B      5e2641d   sign-off    +0.028      0.000   +0.050  0         0    1,224,965         mutants_5.rst
==========  ========  ==========  ==========  ======  ======  ========  ===  ================  ==================

The setup and hold figures of route_3 A are the flow's, on the extracted
parasitics scaled as sign-off scales them. Those of signoff_0 and signoff_1
are sign-off's. Revision B was not extracted by the flow, since its ECO
stage stopped before extraction.
The figures of views_1 are those of the views' slow-corner session on the
database of route_3 A, from which its views were written.

RTL freeze
==========

The RTL was frozen at commit ``4c9dda1``, after the crossings check of run
``signoff_0`` called for a register on STATUS.SEARCHING. The outline was
frozen with it at 935,717 um^2 of synthesized cells (W 2739.84 um,
H 1712.34 um). Runs route_3 and later use that netlist.

The figures of eco_3 are sign-off's, on the ECO stage's database of route_5
A. Those of fence_1 are the flow's at the clock tree stage.

The figures of trace_1 are sign-off's on run signoff_5's database of
revision B, which the trace reproduced. The flow read +0.1895 ns on the same
path.

The figures of channels_1 are the flow's at the clock tree stage, and
sign-off's on each revision's final database (A after its fourth ECO
round, B after its third, both sizing only).

The figures of eco_chg2 are sign-off's on the change stage's databases of
release 1.1. Those of eco_metal1 are the flow's, read from the trial's
extracted parasitics on revision B.

The figures of rr_1 are sign-off's trial runs on the metal-only change's
databases of release 1.2 (revision A's first stage run, B's last). Run
rebuild_1 compares the rebuilt databases with the released ones and has
no figures of its own.

The figures of rh_1 are sign-off's, from the record runs on release 1.3's
layouts of both revisions. Those of mt_5 (run mutants_5) are sign-off's
release runs on the same layouts, rebuilt at that commit with the new
testbench.
