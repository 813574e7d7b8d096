==================================================
Run spares_1: spare-cell clusters, placement trial
==================================================

1 Setup
=======

Release 1.0 has no spare cells, so any later logic change needs new base
layers. Spare clusters are to be added to both revisions in the ECO of
release 1.1, without moving a release 1.0 cell. This trial placed them on
scratch copies of run ``signoff_5``'s final databases (the layouts of
release 1.0), with the fill removed, every release 1.0 cell locked, and one
``detailed_placement``, at one thread, on 2026-12-27. Nothing was routed or
written. The procedures are ``flow/spares.tcl``, and the sites come from
``scripts/spare_sites.py``.

2 Mix and sites
===============

A fix of this block is most likely a change of control: an enable, a held
or delayed register, a qualified condition or a corrected compare. Every
register of the block is a scan flop with an asynchronous reset, and the
library has no flop with an enable, so a held register needs a flop and a
multiplexer. Each cluster therefore holds the cells given in the table
below, with every input on a ``sg13g2_tielo`` and no tie cell driving more
than eight pins, the library's fanout limit.

==========================  =====  ==============
Cell                        Count  Area (um^2)
==========================  =====  ==============
``sg13g2_sdfrbpq_1``        2      127.01
``sg13g2_mux2_1``           1      18.14
``sg13g2_nand2_1``          2      14.52
``sg13g2_nor2_1``           2      14.52
``sg13g2_inv_1``            2      10.89
``sg13g2_xor2_1``           1      14.52
``sg13g2_a21oi_1``          1      9.07
``sg13g2_o21ai_1``          1      9.07
``sg13g2_buf_2``            1      9.07
``sg13g2_tielo``            4      29.03
cluster                     17     255.83
==========================  =====  ==============

The 20 sites of each revision are a k-centre cover of its logic cells:
every logic cell lies within the distance given below of a site, so every
unit's logic has a cluster within it.

==================================  ============  ============
Figure                              Revision A    Revision B
==================================  ============  ============
clusters                            20            20
spare cells                         340           340
spare area                          5,116.6 um^2  5,116.6 um^2
largest distance, cell to site      303 um        301 um
95th percentile of that distance    233 um        228 um
largest move of a spare from site   69.5 um       62.7 um
``check_placement``                 clean         clean
==================================  ============  ============

3 Budget
========

Revision B had 1,216,936 um^2 of cells at 55.02% in run ``signoff_5``, so
its band of 54.5% to 55.5% leaves about 10,600 um^2. The fix of release 1.1
adds 32 scan flops and 32 multiplexers (about 2,610 um^2 before any repair)
and the spares 5,117 um^2, which brings B to about 55.37%. Revision A would
reach about 49.14% of its band of 48.5% to 49.5%.

4 Not done
==========

The clusters were not routed, timed or checked by sign-off in this trial,
and the metal-only ECO stage that would use them is not written yet. The
sites were computed from the scratch databases, not yet from the archived
release databases that the ECO of release 1.1 will start from.
