..
   ============================================================================
   congestion.rst : global-route overflow of both levels
   ============================================================================

=======================================
Run: global-route overflow, both levels
=======================================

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
.. image:: ../doc/images/bayfield_txu_congestion_1_1.png

Every run in the following table went to global routing with the settings
of section 3 unless the row says otherwise. The counts are edges over
capacity after the first global route and after the last incremental
route. Rows 2 to 6 were run on the layouts of commit 51babb1, which differ
from the release layouts only in the ends of the scan chains.

===  ===========================================================  ==========  ==========
Run  Change                                                       Partition   Top
===  ===========================================================  ==========  ==========
1    release 1.0 layouts, 8,786 and 28,569 hold buffers            26 / 10     55 / 48
2    chains stitched by leaf, delay cells, margins of 4 and 3      27 / 20     60 / 50
3    run 2 with the SRAMs clocked higher in the tree               27 / 20     64 / 52
4    run 3, merger cells padded by two sites a side                64 / 30     .
5    run 3, output queue cells padded by four sites a side         .           55 / 48
6    run 3, partition area 28-48 x 84-110 um held to 45% full      52 / 42     .
7    run 3, a second full global route of 100 rounds at the end    . / 29      .
8    release 1.1 layouts                                           39 / 16     73 / 60
===  ===========================================================  ==========  ==========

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

6. Output queue read slices
===========================

The output queue reads each of its 640 filter bits from 16 entries under
the head, a one-hot register of 16 bits. In release 1.1 each head bit
reached the multiplexers of all 40 bits of all 16 slots through buffer
trees that ran across the whole queue, and section 5 placed the top's
remaining overflow there. Three forms of a read select kept beside each
slot were tried, first on the release 1.1 RTL and layout settings, with
the partition of the release run:

* slot copies: each slot (40 filter bits) reads through its own 16-bit
  copy of the head, which rotates with it, 256 flip-flops in all.
  Synthesis kept all 256, but as equal registers it shared their readers
  out among them, so most copies still drove other slots' multiplexers
  (one copy of slot 2 at x = 190 um reached loads at x = 377 um);
* copies marked: the head and the copies are marked so that each keeps
  its own readers, still with a reset and a load enable on every copy;
* copies on next head: as marked, and each copy loads a kept next-head
  net every cycle, reset included, so that neither the reset nor the load
  enable reaches the copies. This form is in the RTL since commit
  534801e.

The filter port sees the same beats in the same cycles in all three. The
sign-off bench passed with ``cycles_per_quad`` 1.921 on each, the
synthesized top was proved equal to its RTL (``make equiv-top``), and the
new ``txu_outq`` was proved equal at its ports to the release 1.1 module
after two cycles of reset, a check that fails on a copy that loads one
cycle late. The release 1.1 top built again the same way gave the release
figures and the same map as section 5.

Each trial then ran again on the release 1.2 RTL, with the SRAM clock
gates. The following table gives the edges over capacity in the first and
last congestion reports, the setup slack at SS on global routes, the hold
buffers inserted after the tree and after global routing (for runs 8, 14
and 15 the same count as ``make hold-buffers`` gives) and the standard-cell
area after the last repair. Slack is in ps and area in um2. Runs 9 to 11
were built with 4 threads and runs 12 to 15 with 8.

===  ======================================================  =======  =====  ============  ======
Run  Change                                                  Edges    Setup  Hold buffers  Area
===  ======================================================  =======  =====  ============  ======
8    release 1.1 layouts (3efa592)                           73 / 60  +49.3  6,457         14,976
9    slot copies                                             52 / 43  +83.3  6,985         14,874
10   copies marked                                           27 / 20  +17.6  4,564         14,885
11   copies on next head                                     23 / 13  +34.8  7,538         14,994
12   SRAM clock gates alone (6af852b)                        59 / 49  +16.3  5,879         14,818
13   SRAM clock gates and slot copies                        80 / 69  +36.3  5,231         14,838
14   SRAM clock gates and copies on next head (534801e)      32 / 26  +63.4  4,612         14,839
15   run 14, SRAM gate taps chosen by arrival (173fac4)      29 / 19  +26.2  4,553         14,845
===  ======================================================  =======  =====  ============  ======

The router's own log counts a few more edges than the reports (81 / 66
for run 8, 23 / 13 for run 11, 30 / 21 for run 15). Run 8 had nine edges
two tracks over and runs 10, 11, 14 and 15 none or one. Detailed routing
ended without a violation in every run. Run 15 is the release 1.2 layout.

.. image:: ../doc/images/bayfield_txu_congestion_slot_copies.png
.. image:: ../doc/images/bayfield_txu_congestion_copies_marked.png
.. image:: ../doc/images/bayfield_txu_congestion_next_head.png
.. image:: ../doc/images/bayfield_txu_congestion_gates_slot_copies.png
.. image:: ../doc/images/bayfield_txu_congestion.png

The maps above are those of runs 9, 10, 11, 13 and 15. Release 1.1's hot
spot over the read multiplexers (x = 246 to 321 um, y = 105 to 125 um,
section 5) shrank in run 9 to x = 245 to 283 um, y = 88 to 104 um, and in
runs 11 and 15 broke up into single edges one track over. In run 13 the
slot copies left a hot spot like release 1.1's, because synthesis again
shared the copies' readers out.

The nets that the reports list on each edge were traced back through
buffers to the cell that drives them. The select nets were not the main
users of the hot edges. Of the 1,227 nets on the 60 edges of run 8, 884
are the return crossbar's lane words (``u_return_xbar.g_lane[].word``)
and their buffers, 174 run between the queue's own gates, and only 6 are
the head's select trees. In run 11 the lane words still make 179 of the
257 nets on the 13 edges. Each lane word feeds all 16 slots, and this
fan-out sets the overflow that is left. The marked copies shortened the
select nets and let the placer keep each slot's registers together,
which left the lane words room to pass.

On the release 1.1 RTL the slot copies gained 34.0 ps of setup on global
routes and the copies on next head lost 14.5 ps, with the worst path inside
the tag unit (``u_tags.s1_line[45]`` to ``u_tags.valid_q[311]``). With
the SRAM gates the copies on next head gained 47.1 ps against the gates
alone (run 14 against run 12), and lowered the overflow from 49 to 26
edges, so they are kept. The slot copies raised it there to 69. Choosing
the SRAM gates' taps by arrival (run 15, power record) cost 37.2 ps of the
setup on global routes and left +51.6 ps at SS after the final stage.

The following items were not checked or did not pass:

* Each run was built once, and section 4 saw the count move by about ten
  edges with small netlist changes. Runs 9 and 13 lie within that spread
  of their bases, runs 10, 11, 14 and 15 well beyond it.
* Run 11 had 1,081 more hold buffers than run 8. With the SRAM gates the
  same RTL gave 4,612 (run 14).
* Runs 9 to 13 went no further than the final stage, so sign-off timing,
  the gate-level runs and the scan flush were not run on them.
* The overflow did not reach zero, so the ``global-route-overflow`` row
  stays in ``signoff/pending`` with the figures of the release 1.2 run.
