===================================================
Run fence_1: bank pair fences at placement, A and B
===================================================

1 Cause
=======

The worst path of runs ``route_3``, ``route_4`` and ``signoff_2`` ran from
an o21ai_1 in the channel of bank pair 0 to its single load two pairs
further north. The placer had put the gates of the sweep return mux, which
combines the banks' sweep registers, in the channels of the west column. A
net from one channel to another can only run east round the banks, since
Metal5, the one signal layer over them, runs east to west. Only the router
saw the detour.

The floorplan check now lists every net with pins in two channels of the
west column and fails on each one driven from a channel. On the placement
of revision B in the narrowed outline without fences (commit ``07a9ff6``)
it gave::

    check_floorplan: 3 column channels: 74 nets driven across channels, 23 broadcasts into several, 4 scan hops
    check_floorplan: FAIL (74 misses)

Most of the 74 were mux gates of the sweep return path (``_0281xx_``, an
a21oi_1 in channel 0 driving a nor3_1 in channel 1), the rest placement
buffers and scan hops.

2 Fix
=====

Each facing pair's channel is an exclusive fence (``flow/bank_regions.tcl``).
Its members are the cells that the global placer put in the channel,
except those that connect to another pair's cells (a pair's cells being
those whose fan-out ends only at its banks, or that lie in its channel). The fences bind at legalization, and every later
legalization first lets new cells join the fence whose cells they alone
drive. Four attempts led there, as given in the table below.

==  ============================================  ===========================================================
No  Attempt                                       Outcome
==  ============================================  ===========================================================
1   fences as groups before global placement      the global placer took each fence's free area as negative
                                                  (GPL-0302, density -0.0200) and diverged (GPL-0307 in A,
                                                  GPL-0305 in B)
2   regions without groups, legalization only     the detailed placer ignored them: 2,285 members outside
                                                  their fence, 2,761 other cells inside, 78 crossing nets
3   groups after global placement, members by     0 crossing nets, but legalization added 27% to 32% of
    fan-out only (and a variant reaching 150 um   HPWL, and setup at the clock tree stage fell to -1.626 ns
    past the mouth)                               (TNS -158 ns) and -2.608 ns (TNS -470 ns) in A, -0.520 ns
                                                  in B with the reach past the mouth (B without fences:
                                                  +0.001 ns)
4   members by fan-out, plus cells placed in the  0 crossing nets, legalization added 21% of HPWL; setup at
    channel that connect to no other pair         the clock tree stage -1.815 ns (TNS -138 ns) in A and
                                                  -1.795 ns (TNS -94 ns) in B, after hold repair strung
                                                  chains of up to 25 buf_1 on setup paths (516 hold buffers)
5   members by position only: a cell stays in     212 cells move out on route_5's placement, 0 crossing nets
    the channel where the global placer put it    (figures in section 3)
    unless it connects to another pair
==  ============================================  ===========================================================

In attempt 3 a bank's logic, pulled into its fence, spread along the whole
800 um channel, and the cells that the placer had put in the channel for
their short nets to it (crossbar and sweep registers) were pushed out to
the mouth. A worst path of A then carried ``banks[2].accumulator.capture_ramp``
through five buf_1 in the channel (2.8 ns) before its adder.

The scan chains are now stitched after the fences bind. Stitched before,
the chains ran through cells that then moved out of the channels.

3 Results
=========

The placements of commit ``a18dec2`` (attempt 5) logged::

    bank_regions: 11312 cells stay in their fence, 207 that connect to another pair move out
    delta HPWL                   22 %
    check_floorplan: 3 column channels: 0 nets driven across channels, 0 broadcasts into several, 4 scan hops
    check_floorplan: PASS

and for revision B::

    bank_regions: 12508 cells stay in their fence, 210 that connect to another pair move out
    delta HPWL                   24 %
    check_floorplan: revision B strip 297.76 um, free area 88.9 % of revision A's
    check_floorplan: 3 column channels: 0 nets driven across channels, 0 broadcasts into several, 5 scan hops
    check_floorplan: PASS

The clock tree stage then gave the figures in the table below, against run
``route_5`` on the same netlist without fences.

=====================================  ==================  ==================  ==================
Item                                   route_5 A           fence_1 A           fence_1 B
=====================================  ==================  ==================  ==================
legalization after global placement    +5% HPWL            +22% HPWL           +24% HPWL
setup WNS / TNS before repair (ns)     -0.325 / -33.9      -4.806 / -380       -4.176 / -1,622
setup WNS / TNS after repair (ns)      +0.014 / 0.000      -2.524 / -54.8      -3.891 / -129
hold WNS after repair (ns)             +0.073              +0.051              +0.042
port registers, slow (ns of mean)      0.301               0.316               0.512 (1 over)
=====================================  ==================  ==================  ==================

4 Diagnosis and what is left
============================

The fences remove every net between channels, which is what the floorplan
check asks, but the placement around them is poor. The HPWL figure of the
unfenced placement is too small for the nets that it drew straight over
the banks, so the legalization's growth overstates the cost, but the clock
tree stage shows it: paths inside the fenced pairs (for example bank 6's
forwarding compare, with 0.6 to 0.9 ns on single gates) and the reset
distribution into the fences are far slower than before. The global placer
placed every cell without seeing the fences, because its region mode takes
each fence's free area as negative and diverges; the detailed placer alone
cannot rebuild the placement around them. The repair makes it worse: in revision B setup repair
reached -0.52 ns and the hold repair that follows in the same command left
-3.891 ns, as it did in attempt 4 with chains of buf_1 on setup paths. A
placer that sees the fences, or an incremental global placement after the
fences bind, is the next attempt, with hold repaired apart from setup. Revision A went on into the routing stage, where the first global route
was still removing overflow at extra iteration 44 of 50 after 40 minutes
(``GRT-0101 Running extra iterations to remove overflow``), against none
needed in ``route_5``. It was stopped there as not converging. Revision B
was stopped after the clock tree stage.

5 Not checked
=============

Neither revision with fences was routed, extracted or signed off in this
run.
