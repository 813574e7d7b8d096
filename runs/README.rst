====
Runs
====

Each run that decided something has a record in this folder. The table
below lists every run with the stage it reached. Times are at the slow
corner with 5% derates, in ns. Hold is the worst hold slack at that stage,
with ideal clocks before the clock tree. Overflow is the global-route
overflow and DRC the router's violation count. Area is the standard-cell
area.

==========  ========  =========  ==========  ======  ======  ========  ===  ================  ==================
Run         Commit    Stage      Setup WNS   TNS     Hold    Overflow  DRC  Area (um2)        Record
==========  ========  =========  ==========  ======  ======  ========  ===  ================  ==================
synth_0     (work)    synthesis  \-          \-      \-      \-        \-   80,072 cells      synth_1.rst
synth_1     5c3d1df   synthesis  \-          \-      \-      \-        \-   935,274           synth_1.rst
place_1     5c3d1df   placement  +0.470      0.000   -0.564  \-        \-   1,138,551         place_1.rst
place_2     2ffddde   placement  +0.031      0.000   -0.561  \-        \-   1,140,218         place_2.rst
route_1     (trial)   routed     -1.246      -6.095  -0.055  0         0    1,203,400         route_1.rst
route_2     7ca89a1   global rt  +0.012 cts  0.000   +0.050  3         \-   \-                route_2.rst
==========  ========  =========  ==========  ======  ======  ========  ===  ================  ==================
