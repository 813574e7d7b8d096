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

The placements of commit ``0730da2`` (attempt 4) gave::

    bank_regions: 13015 cells by their fan-out, 1394 more where the global placer put them
    delta HPWL                   21 %
    check_floorplan: 3 column channels: 0 nets driven across channels, 19 broadcasts into several, 4 scan hops
    check_floorplan: PASS

and for revision B::

    bank_regions: 12994 cells by their fan-out, 1589 more where the global placer put them
    check_floorplan: revision B strip 297.76 um, free area 88.9 % of revision A's
    check_floorplan: 3 column channels: 0 nets driven across channels, 13 broadcasts into several, 4 scan hops
    check_floorplan: PASS
