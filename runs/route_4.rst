=======================================================
Run route_4: global route on sign-off's wire model
=======================================================

1 Setup
=======

The routing stage of commit ``dab2dda`` on the clock tree database of run
``route_3`` (revision A), ``THREADS=8``, in a build folder of its own. Global
route estimated each corner with the technology LEF's cut resistances and
with capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off
extracts, and repaired with 20% slew and capacitance margins. The ECO
stage's report before repair gives the extracted figures. The ECO itself
was stopped, since its detailed route is known not to converge.

2 Results
=========

The table below compares the run with route_3. Extracted figures are the
flow's, on the scaled SPEF copies.

=====================================  ==============  ==============
Item                                   route_3         route_4
=====================================  ==============  ==============
global route, slow setup before repair -0.518 ns       -0.937 ns
repair at global route                 not counted     124 slew, 18 cap, 135 buffers
global route, slow setup / hold        +0.009 / +0.082 -0.032 / +0.088
global route, fast hold                +0.050          +0.031
detailed route, violations             0               0
antenna rounds after routing           1               1
extracted slow setup WNS / TNS         -1.240 / -4.856 -1.478 / -2.960
extracted slow hold WNS                -0.156          -0.089
extracted fast hold WNS                -0.021          -0.018
slew, cap and fanout violations        63              30
=====================================  ==============  ==============

3 Diagnosis
===========

The estimate before repair now reads much closer to extraction, and the
repair halved the electrical violations and the hold miss. The worst setup
path did not improve. In both runs it runs through the same group of cells,
where one gate (an a21oi_1 in route_3, an o21ai_1 here) drives a single load
over about 400 fF of wire and takes close to 4 ns. The driver and its load
are placed far apart, and the resizer reports that it could not buffer such
nets (RSZ-0075, makeBufferedNet failed). The next step is at placement: keep
that group of cells together or buffer its long nets there, and then repair
the remaining misses on the routed database once the ECO stage works. This
database was not signed off.
