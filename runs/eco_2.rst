=======================================================
Run eco_2: ECO stage on a fresh global route
=======================================================

1 Setup
=======

The ECO stage of commit ``f36fc7c`` on the routed database of run
``route_5`` (revision A, ``THREADS=6``) and, as a second case, on revision
B's routed database of run ``signoff_2`` (``THREADS=4``), each in a build
folder of its own. The flow's figures are on the scaled SPEF copies, as
sign-off scales them.

2 Attempts
==========

Run ``eco_1`` timed the nets that the repair changed as bare pins. Two
attempts to keep the extracted SPEF for the other nets both stopped at the
start of the repair::

    [ERROR EST-0104] inconsistent parasitics state

The first read the SPEF over a global-route estimate, the second made the
global route on the routed database with its wires in place. That second
session also showed that a global route made with the detailed wires in
place detours round them: it timed the worst net of ``route_4`` at 0.26 pF
and -0.77 ns, while the same route with the wires removed read -0.23 ns.
The stage therefore removes every signal wire and the fill first, and then
runs the same sequence as the routing stage: global route, estimate,
repair with 20% slew and capacitance margins, 0.1 ns of setup margin and
0.05 ns of hold margin, incremental global route, detailed route, antenna
rounds, extraction.

3 Results
=========

On revision A (``route_5``) the repair changed 157 cells and the global
route after it met timing with margin::

    eco: wires of 75394 nets removed
    7_eco_global_before: slow setup WNS  -0.233 ns  TNS    -1.972 ns  hold WNS   0.083 ns
    7_eco_global_before: fast setup WNS   1.314 ns  TNS     0.000 ns  hold WNS  -0.005 ns
    eco: before repair, 4 slew, cap and fanout violations on the global route
    eco: 157 cells added or resized
    7_eco_global: slow setup WNS   0.083 ns  TNS     0.000 ns  hold WNS   0.122 ns
    7_eco_global: fast setup WNS   1.314 ns  TNS     0.000 ns  hold WNS   0.051 ns

The detailed route converged to 0 violations in 45 minutes of a loaded
machine. The antenna check then found 30 violations, and three antenna
rounds followed (30, 3 and 1 violations before each). The run was still in
its third round when this record was written, so its extracted timing, its
sign-off and whether an antenna violation is left after the third round
(the stage does not stop on one, and sign-off's antenna check would show
it) are not known. The database is not signed off.

On revision B (``signoff_2``'s routed database) the repair changed 262
cells and met timing at global route (slow setup +0.063 ns, hold +0.114 ns
slow and +0.035 ns fast, from -0.217 ns of setup before). Its detailed route
was stopped after two iterations (4,585 violations left) to free the
machine for revision A, so it gave no routed result.

4 Status
========

The stage has not yet produced an extracted or signed-off result. It costs
about an hour of detailed routing and up to three antenna rounds on top of
the routing stage. Whether the detailed route holds the margins seen at
global route is the open question for the next ``make signoff``.
