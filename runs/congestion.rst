..
   ============================================================================
   congestion.rst : global-route overflow of both levels
   ============================================================================

=====================================
Run: global-route overflow, both levels
=====================================

1. Problem
==========

The frozen layouts (commit d1de01f) ended global routing with 51 gcell
edges over capacity in the partition and 32 at the top, each at most one
or two tracks over, and were detail-routed without a violation. With the
cache invalidation, the balanced scan chains and the spare gates added,
the same settings gave 86 in the partition and 94 at the top.

2. Hot spots
============

The global router's congestion reports name the nets on each edge over
capacity. In the partition they were the merger's compare nets and the
scheduler's select logic (around x = 40 um, y = 80 to 150 um), both placed
at the flow's density of 0.70, which packs them well above the partition's
average. At the top they were the output queue's nets and ``filter_data``
at the east end of the channel (x = 240 to 320 um, y = 60 to 120 um). The
643 filter pins stood on M4 alone, the platform's only layer for pins on
an east or west edge, so the last horizontal stretch of every filter net
competed for M4 with the output queue's own wiring.

3. Runs
=======

Each run went to global routing on the RTL of commit eeafc4f. The
following table gives the edges over capacity after the first global route
and after the last incremental route (after timing repair), with the setup
slack at SS and the select loop's slack against its 130 ps reserve, both
on global routes. Slack is in ps.

=========  ===================================================  =====  =====  ======  =======
Level      Settings                                             First  Last   Setup   Loop
=========  ===================================================  =====  =====  ======  =======
partition  54% of the core, density 0.70                        86     .      +14.7   115.0
partition  54%, density 0.60                                    13     7      +24.7   129.2
partition  54%, density 0.60, one site of padding               6      2      +27.1   124.5
partition  54%, density 0.60, two sites                         11     4      +16.4   112.5
partition  54%, density 0.60, one site, two on the scheduler    2      1      +14.1   116.8
partition  50%, density 0.60, one site                          2      2      +12.1   113.9
top        density 0.55, pins on M4 and M5                      94     .      +36.5   .
top        density 0.55, one site                               69     57     .       .
top        density 0.50, one site, spares off the output queue  37     35     +66.4   .
top        density 0.50, two sites                              31     27     +61.7   .
top        density 0.50, two sites, pins on two layers an edge  5      4      +68.6   .
top        density 0.50, three sites, pins on two layers        39     35     +51.1   .
=========  ===================================================  =====  =====  ======  =======

The partition is drawn at 54% of its core (73.22 um wide in place of
65.88), placed at a density of 0.60 with one site of padding, which gave
the fewest edges with the best slack. The top places at 0.50 with two
sites of padding, its spare clusters stand beside the miss table and the
fill control rather than in the output queue, and the pins of each edge
alternate between two layers (M4 and M6 on the east and west, M5 and M7 on
the north and south).

4. What remains
===============

The best runs above kept 2 edges in the partition and 4 at the top, each
one track over. The signed-off layouts of revision A (commit cb670a0),
made with the same settings after the footprint lengths were kept for
ECO 1 and the invalidation's clear was changed, end global routing with
10 edges in the partition and 48 at the top, each one track over, in the
scheduler's select logic and in the output queue, with 0.0% of either die
above what detailed routing can fill. The count swings that much with
small netlist changes at fixed settings, so it is read as the router's
noise around a layout that is close to its capacity in those two places.
Padding the scheduler alone, a wider partition and more padding at the top
each moved it by a few edges or made it worse, and cost slack. Detailed
routing of every layout ended without a violation. The overflow stands in
``signoff/pending`` with these figures.

5. Release 1.1
==============

Release 1.1 takes about 22,000 hold buffers out of the two levels (the
hold record), which the records of release 1.0 had named as part of what
filled the hot spots. The maps below were drawn by
``scripts/congestion_map.py`` from the last congestion report of global
routing, with each edge over capacity as a red square. The maps of release
1.0 come from its layouts rebuilt on commit d8634b2, those of release 1.1
from the release run.

.. image:: ../doc/images/txu_front_congestion_1_0.png
.. image:: ../doc/images/txu_front_congestion.png
.. image:: ../doc/images/bayfield_txu_congestion_1_0.png
.. image:: ../doc/images/bayfield_txu_congestion.png

Every run in the following table went to global routing with the settings
of section 3 unless the row says otherwise. The counts are edges over
capacity after the first global route and after the last incremental
route. Rows 2 to 6 were run on the layouts of commit 51babb1, which differ
from the release layouts only in the ends of the scan chains.

===  =========================================================  ==========  ==========
Run  Change                                                     Partition   Top
===  =========================================================  ==========  ==========
1    release 1.0 layouts, 8,786 and 28,569 hold buffers          26 / 10     55 / 48
2    chains stitched by leaf, delay cells, margins of 4 and 3    27 / 20     60 / 50
3    run 2 with the SRAMs clocked higher in the tree             27 / 20     64 / 52
4    run 3, merger cells padded by two sites a side              64 / 30     .
5    run 3, output queue cells padded by four sites a side       .           55 / 48
6    run 3, partition area 28-48 x 84-110 um held to 45% full    52 / 42     .
7    run 3, a second full global route of 100 rounds at the end  . / 29      .
8    release 1.1 layouts                                         39 / 16     73 / 60
===  =========================================================  ==========  ==========

With the buffers gone, the hot spots stayed where they were. In the
partition they lie in the merger's compare logic where it meets the
scheduler (x = 33 to 42 um, y = 90 to 104 um), and most of their nets are
the merger's own or its repair buffers. At the top they lie over the output
queue's read multiplexers (x = 245 to 315 um, y = 60 to 75 um and 110 to
122 um), on horizontal edges, where the buffered select nets of the
multiplexers run across the whole queue. Padding the merger made the rest
of the partition denser and doubled the count. Padding the output queue
cleared a few edges and left setup at -7.0 ps at SS. Holding the
partition's hot spot to 45% moved it to the blockage's western edge
(x = 21 to 30 um). A second full global route after the repairs ended
with more edges than the incremental route. The overflow is set by the
wiring that these two units need in their own area, and none of these
changes lowered it.

The layouts of both releases were detail-routed without a violation. Runs
2 to 7 were judged at global routing. The ``global-route-overflow`` row
stays in ``signoff/pending`` with the figures of run 8.
