..
   ============================================================================
   specification.rst : Bayfield-TXU design specification
   ============================================================================

=====================================
Bayfield-TXU design specification
=====================================

1. Design
=========

Bayfield-TXU is the trilinear optimization and texel cache unit of a
texture sampler. It accepts one quad of four pixels a cycle, computes one
level of detail (LOD) for the quad, forms the bilinear tap addresses at one
or two mip levels, folds taps that share a 64-bit bank word into one fetch,
and reads up to eight words a cycle from a 32 KB, 16-bank, four-way texel
cache. Texels leave towards the filter with their weights, one beat of 16
taps for each mip level that the quad samples. Misses go to the L1 as
48-bit line requests, and 512-bit lines return under credits. Configuration
is written over AXI4-Lite.

The block is built in ASAP7 for a core clock of 1.0 GHz. Timing is signed
off at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF.
The ports, fields and registers are specified in the Bayfield-TXU interface
specification. This document gives the function, the pipeline and the
physical plan.

1.1 Levels
----------

The block has two levels. The front end ``txu_front`` is a hardened
partition. The top ``bayfield_txu`` holds the partition, the 20 SRAM
macros and the cache back end.

The following table lists the units.

=====================  ===================  =======  ==================================================
Unit                   Module               Level    Function
=====================  ===================  =======  ==================================================
LOD                    ``txu_lod``          front    derivatives, log2, bias and clamp, collapse test
Address generator      ``txu_addrgen``      front    texel coordinates, wrap, tile and word, weights
Footprint merger       ``txu_merge``        front    all-pairs compare, fetches, line groups by size
Tap scheduler          ``txu_sched``        front    4 window slots, select loop, entry allocation
Configuration          ``txu_regfile``      front    descriptors, control and status
Tag lookup             ``txu_tags``         top      two lookups a cycle, hit, victim, tag write
Bank crossbar          ``txu_bank_xbar``    top      8 lanes to 16 banks, fill writes
Data banks             ``txu_banks``        top      16 ``fakeram_256x64`` behind ``txu_sram_data``
Return crossbar        ``txu_return_xbar``  top      16 banks to 8 lanes, two lane-to-slot sets
Output queue           ``txu_outq``         top      16 beat entries, in order to the filter port
Miss control           ``txu_miss``         top      miss table, replay buffer, request port
Fill control           ``txu_fill``         top      2-entry fill buffer, credits, issue hold, write
AXI4-Lite slave        ``txu_axi``          top      ``axi_clk`` domain, register access
=====================  ===================  =======  ==================================================

Cells that are not inferred stand behind wrappers: ``txu_sram_data``,
``txu_sram_tag``, ``txu_clock_gate`` and ``txu_reset_sync``.

2. Cache organization
=====================

A line is one 4x4 tile of RGBA8 texels, 64 bytes, held as eight 64-bit
words. Byte addresses are 45 bits wide, so a line address has 39 bits.
Word ``w`` of a line holds texel row ``w[2:1]`` of the tile, columns
``2*w[0]`` (bits 31:0) and ``2*w[0]+1`` (bits 63:32).

The cache has 128 sets of four ways. The mapping is given in the following
table.

=============================  ==========================================
Item                           Rule
=============================  ==========================================
set                            line address bits 6:0
tag                            line address bits 38:7 (32 bits)
data bank of word ``w``        ``{set[0], w}``, one of 16
entry in that bank             ``{set[6:1], way}``, one of 256
tag macro of a way             ways 0 and 1 in macro A, ways 2 and 3 in B
tag word                       ``{tag of odd way, tag of even way}``
valid, pending, pseudo-LRU     flip-flops
=============================  ==========================================

Tags are held twice, in copies 0 and 1, so that two lookups can be made a
cycle. Lookup 0 reads copy 0 and lookup 1 reads copy 1. Each copy is two
``fakeram7_128x64`` macros, addressed by set.

Tiles are stored row-major within a mip level. Horizontally adjacent
tiles therefore fall into opposite bank halves.

3. Texture arithmetic
=====================

This section defines every value bit for bit. The reference model in
``model/`` follows it, and the testbench checks it.

3.1 Descriptor
--------------

A descriptor holds the line address ``base`` of level 0 (39 bits), the
base-2 logarithms ``wl`` and ``hl`` of the level-0 width and height in
texels (0 to 15 each), and the index ``last`` of the last mip level (0 to
15). Level ``m`` has the sizes ``wl(m) = max(wl - m, 0)`` and
``hl(m) = max(hl - m, 0)``, and ``tx(m) = max(wl - m - 2, 0)`` and
``ty(m) = max(hl - m - 2, 0)`` are the logarithms of its size in tiles. A
level smaller than a tile occupies the top left of one tile.

Levels are stored one after another::

   level_base(m) = base + sum over i < m of 2^(tx(i) + ty(i))      (mod 2^39)

3.2 Coordinates
---------------

Each of ``u`` and ``v`` is converted to a level-0 texel coordinate ``s``
(``u`` times ``2^wl``) or ``t`` (``v`` times ``2^hl``) in signed fixed
point with 16 integer and 8 fraction bits (24 bits, two's complement). The
conversion is exact and rounds towards minus infinity. A value below
``-2^15`` saturates to ``-2^15``, and one at or above ``2^15`` to
``2^15 - 2^-8``. Zero, denormals, infinities and NaN are handled as
follows: an exponent field of 0 gives 0, and an exponent field of 255
saturates by sign (NaN included).

3.3 Level of detail
-------------------

The derivatives are taken between pixels 0 and 1 (x) and 0 and 2 (y),
whatever the pixel mask::

   len_x = max(|s1 - s0|, |t1 - t0|)
   len_y = max(|s2 - s0|, |t2 - t0|)
   rho   = max(len_x, len_y)

Differences and absolute values are exact, in 25 bits with 8 fraction
bits. The LOD is kept in sixteenths. With ``p`` the position of the
leading one of ``rho`` (0 to 23) and ``mant`` the four bits below it
(bits ``p-1`` to ``p-4``, with zeros below bit 0)::

   lod_raw = 16*(p - 8) + mant        if rho > 0
   lod_raw = -512                     if rho = 0

The bias (signed 4.4) is added, the quad's bounds are applied, and the
result is held to the descriptor's levels::

   l1  = lod_raw + bias
   l2  = min(max(l1, 4*min_lod), 4*max_lod)
   lod = min(max(l2, 0), 16*last)
   L   = lod >> 4
   f   = lod & 15

A minimum above the maximum therefore gives the maximum.

3.4 Trilinear collapse
----------------------

The collapse distance ``d`` is CTRL.COLLAPSE (0 to 15). The quad samples
one or two levels as given in the following table, in which the first
matching row applies.

=============================  =====================  ====================
Condition                      Levels and weights     Beats
=============================  =====================  ====================
``f = 0``                      ``L`` at 16            1
``f <= d``                     ``L`` at 16            1
``f >= 16 - d``                ``L+1`` at 16          1
otherwise                      ``L`` at ``16 - f``,   2 (fine first)
                               ``L+1`` at ``f``
=============================  =====================  ====================

Rows two and three are a collapse. ``len_x`` and ``len_y`` are kept
registered next to this decision for the collapse guard of ECO 1 (section
14).

3.5 Taps and wrap
-----------------

At level ``m`` each pixel's sample point is::

   sx = (s >>> m) - 128          (arithmetic shift, then half a texel)
   sy = (t >>> m) - 128
   x0 = sx >>> 8                 fx = sx[7:0]
   y0 = sy >>> 8                 fy = sy[7:0]

Tap ``k`` of a pixel has the coordinates (x0, y0), (x0+1, y0), (x0, y0+1)
and (x0+1, y0+1) for ``k`` = 0 to 3. Each coordinate is wrapped with the
quad's mode for its axis against the level's size ``2^n`` (``n`` is
``wl(m)`` or ``hl(m)``).

=====  ================  ===========================================================
Code   Mode              Result for an integer coordinate ``c``
=====  ================  ===========================================================
0      repeat            ``c mod 2^n``
1      mirror            ``r = c mod 2^(n+1)``; ``r`` if ``r < 2^n``, else ``2^(n+1) - 1 - r``
2      clamp to edge     ``c`` held to ``[0, 2^n - 1]``
3      border            ``c`` if inside ``[0, 2^n - 1]``, else the tap is a border tap
=====  ================  ===========================================================

A tap is fetched when its pixel is in the mask and it is not a border tap.
The line and word of a tap that is not fetched are not used.
A border tap leaves with texel 0 and its weight. A masked pixel's four
taps leave with texel 0 and weight 0.

3.6 Weights
-----------

With ``ax0 = 16 - fx[7:4]``, ``ax1 = fx[7:4]`` and ``ay`` likewise, and
``lw`` the level weight of section 3.4, tap (i, j) has::

   weight = (ax_i * ay_j * lw) >> 5        (unsigned 1.7, at most 128)

3.7 Address of a tap
--------------------

For wrapped coordinates (x, y) at level ``m``::

   line = level_base(m) + (y >> 2) * 2^tx(m) + (x >> 2)     (mod 2^39)
   word = {y[1:0], x[1]}
   half = x[0]

The tap's texel is bits 31:0 of the word for ``half = 0`` and bits 63:32
for ``half = 1``.

4. Beats, windows and fetches
=============================

A beat is the 16 taps of one quad at one level. Tap slot ``4*p + k`` is
pixel ``p``, tap ``k``. A quad gives one beat, or two with the fine level
first, and its last beat carries ``filter_last``.

A window is ``MERGE_WINDOW`` consecutive taps. The window is 16 taps
(section 11), so each window is exactly one beat.

The merger compares every pair of fetched taps of a window on
``{line, word}``. Each distinct pair becomes one fetch, which serves the
mask of slots that share it. Fetches of one line form a line group. The
merger orders a window's groups by their number of fetches, largest first,
and on a tie by the lowest slot of the group. Within a group, fetches are
ordered by their lowest slot. A window holds at most 16 fetches and 16
groups, and a group at most 8 fetches, which lie on 8 distinct banks.

5. Tap scheduler
================

The scheduler holds 4 window slots, admitted in order. Each cycle it
issues up to two line groups, one to each tag lookup, and up to 8 of their
fetches on distinct banks.

5.1 Output entries
------------------

Each beat needs one of the 16 output queue entries before any of its
fetches issues. Entries are allocated in beat order, at most one a cycle,
to the oldest admitted window without one, while an entry is free. The
allocation record carries the beat's weights, texel halves, the mask of
slots that fetches will write, and ``filter_last``. A window is eligible
to issue when it holds an entry or receives one in the same cycle.
Eligibility is formed from registered state before the select loop.

Because entries go in beat order and only eligible windows issue, a
window that waits always holds an entry ahead of every younger window, so
the oldest beat can always make progress.

5.2 Select loop
---------------

Among the eligible windows with pending fetches, A is the oldest and B the
next. ``a1`` and ``a2`` are the first two groups of A, in the merger's
order, that have pending fetches, and ``b1`` and ``b2`` those of B. One
compare of the heads' sizes decides:

================================  ===============  ===============
Condition                         Lookup 0         Lookup 1
================================  ===============  ===============
no B, or size(a1) >= size(b1)     ``a1``           ``a2``, else ``b1``
size(a1) < size(b1)               ``b1``           ``b2``, else ``a1``
================================  ===============  ===============

Size is the group's count of fetches when the window was built, not its
pending count, so that no counting lies inside the loop. All pending
fetches of the lookup 0 group issue. Of the lookup 1 group, the pending
fetches whose banks lookup 0 does not use issue, in group order, up to 8
fetches in all. Issued fetches clear their pending bits in the same cycle.
A window slot is freed in the cycle in which its last pending fetch
issues, or, for a window without fetches, once it holds an entry.

This policy can leave a small group of an older window waiting while
larger groups of newer windows issue. The wait ends at the latest when the
output queue is full, because younger windows then hold no entry. ECO 2
bounds it to four cycles.

5.3 Issue record
----------------

The issue register holds two lookups and 8 lanes. Each lookup gives a line
and an output entry. Each lane gives its lookup, its word and the mask of
slots that it serves. The issue register is loaded at edge 0 of the hit
pipeline.

6. Hit pipeline
===============

The hit latency is 6 cycles, counted from the edge that loads the issue
register with a beat's last fetch to the edge that presents the beat on
the filter port, for a beat at the head of the output queue with
``filter_ready`` high.

======  =================  ==================================================================
Edge    Stage              Work
======  =================  ==================================================================
0       issue              scheduler issue register (partition output)
1       tag read           tag macros sample the set of each lookup
2       compare            both lookups compared, way selected, hit vector and bank entry registered
3       bank select        bank crossbar routes each lane, data macros sample address
4       data read          macro output, bank-to-lane level of the return crossbar registered
5       return crossbar    two lane-to-slot sets write up to two beats into their entries
6       output register    queue head drives the filter port
======  =================  ==================================================================

A beat whose entry becomes complete at edge 5 and stands at the head of
the queue with ``filter_ready`` high is loaded into the output register at
edge 6. A beat that is complete earlier than an older beat waits for it.

6.1 Output queue
----------------

Entries are used in ring order and beats leave in that order. An entry is
loaded with the allocation record, and is complete when every slot in its
mask has been written. Slots outside the mask hold texel 0. A slot is
written with the half of the lane's word that the allocation record names.
An entry is freed when its beat is loaded into the output register, and
the free is signalled to the scheduler, which counts it two cycles later.

The queue depth follows from the whole loop, not from the hit latency
alone. An entry is held from allocation until its beat is loaded into the
output register, and then for the two cycles of the free. Because line
groups issue largest first, a beat that completes ahead of an older beat
waits for it in the queue. The cycle model gives the rates on the sustained
workload in the following table (4,000 quads, seeds 1 and 2, entry freed
when the beat is loaded into the output register).

===============  ==========  ==========  ==========  ==========
Select policy    10 entries  12 entries  14 entries  16 entries
===============  ==========  ==========  ==========  ==========
base             2.17-2.18   2.02-2.04   1.94-1.96   1.89-1.92
with ECO 2       2.09-2.10   1.94-1.96   1.88-1.91   1.87-1.89
===============  ==========  ==========  ==========  ==========

Ten entries, sized from the hit latency alone, miss the 2.0 cycles a quad
of the base revision. The queue has 16 entries.

7. Misses, fills and replay
===========================

The scheduler never waits for a hit. A lookup that misses at edge 2 is
parked, with its line, entry and lanes, in the replay buffer, and its lanes
are not sent to the banks.

7.1 Miss table
--------------

The miss table holds 8 outstanding lines. At most one new line is
allocated a cycle. A parked lookup whose line is already in the table is
joined to it and sends no request. A lookup that cannot allocate (a second
new line in one cycle, a full table, or a set whose four ways are all
pending) is parked without a line and looks up again after the next fill.

The victim is the lowest invalid way without a pending fill, or else the
pseudo-LRU way among those without a pending fill. The victim's valid bit
is cleared and its pending bit set when it is reserved. The request carries
``miss_id = {set, way}``.

Each set keeps three pseudo-LRU bits ``b0``, ``b1`` and ``b2``, all 0 after
reset. ``b0`` names the pair of ways to replace next (0 for ways 0 and 1, 1
for ways 2 and 3), ``b1`` the way within the low pair and ``b2`` the way
within the high pair. A use of way ``w`` sets ``b0 = ~w[1]``, and sets
``b1 = ~w[0]`` if ``w[1]`` is 0 or ``b2 = ~w[0]`` if it is 1. A fill uses
the way it writes, and each hit at edge 2 uses its way, lookup 0 before
lookup 1. A fill in the same cycle as a hit in its set takes the fill's use
alone. The pseudo-LRU way is ``{b0, b1}`` or ``{b0, b2}`` as ``b0`` names.
When both ways of the named pair have pending fills the other pair is taken,
and the way within the pair taken is then named by that pair's own bit.
When the named way has a pending fill the other way of its pair is taken.
The victim is chosen from the state before the uses of the same cycle.

7.2 Fill
--------

A fill is taken into a free entry of the 2-entry fill buffer. Its id names
a set and way. If that way has no pending fill, the fill is dropped and its
credit returned. Otherwise the top holds issue and waits until no tag or
data read is in flight. In the held cycles it reads the set's tag word from
copy 0, replaces the victim's half with the new tag, and then writes in one
cycle the merged word to both copies and the line's eight words to banks
``{set[0], w}`` at entry ``{set[6:1], way}``. The way becomes valid and its
pending bit is cleared. The fill buffer entry is then free and a credit is
returned.

7.3 Replay
----------

After a fill is written, the parked lookups of its line are replayed into
stage 1, and then every lookup parked without a line, before issue resumes.
Replays take lookup 0, one a cycle, with their own lanes. The lookups of the
filled line hit. A lookup without a line may miss again and is parked
again. The line's own lookups go first because a lookup without a line
could otherwise take the way just filled, and a later lookup of the filled
line would then miss (a counterexample of the pipeline model).

The replay buffer has 16 entries. A decision not to hold in cycle ``t``
still lets an issue load at edge ``t+3``, so up to five cycles of two
lookups can park after the decision. The top therefore holds issue while
more than 6 lookups are parked (10 free entries or fewer).

7.4 Fill timing
---------------

The tag read of copy 0 waits until issue has been held for one full cycle,
which covers the partition's own register of the hold. A cycle between the
tag read and the write keeps stage 2 empty in the write cycle. A core reset
empties the fill buffer, the miss table and the replay buffer, and the unit
ignores ``fill_valid`` while in reset, so a fill that crosses the reset is
dropped by the unit and must be dropped by the L1.

7.5 Ordering rules
------------------

The following table gives the outcome wherever requests meet on one
resource.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
two lookups in one set, one cycle                both compared against the same tags, both hit or miss alike
two misses to one line, one cycle                one miss table entry, one request
two misses to two lines of one set, one cycle    lookup 0 allocates, lookup 1 parks without a line
fill into a set with a live partner way          the partner's tag and valid bit are unchanged
fill id with no pending way                      dropped, credit returned
lookup of a line whose way is pending            miss, joined to the table entry
===============================================  ==============================================================

8. Partition boundary
=====================

Every partition port is registered inside the partition. Outputs leave
from a flip-flop, and inputs reach a flip-flop through at most two gates.
The partition's ports are listed in the interface specification.

The invalidation's pair ``inval_request`` and ``inval_done`` is also
registered on the top's side, so each is a one-cycle path from flip-flop
to flip-flop across the boundary, timed against the same 550 ps budget as
the other ports that face top logic. The drain waits for an empty unit, so
it does not change the fill and replay order of section 7, and the
pipeline model of that order is not extended.

9. Clocks, resets and modes
===========================

``clk`` is the 1.0 GHz core clock. ``axi_clk`` is a 500 MHz clock divided
from the same source, with every rising edge aligned to a rising edge of
``clk``. Paths between the two domains are timed synchronously with a
period of 1 ns, and no synchronizer sits on them.

Each clock has an active-low reset with a two-flop synchronizer
(``txu_reset_sync``). Both flip-flops of the synchronizer clear
asynchronously when the reset falls, and the release passes through the
two of them. The partition registers its reset input once more, in a
flip-flop that also clears asynchronously and releases one edge later.
Every other functional flip-flop resets synchronously. The synchronized
reset is ORed into the enable of every clock gate whose registers have a
reset value. The synchronizers and the partition's reset flip-flop are on
no scan chain.

The ports close from the first edge of each clock at which its reset is
low, through gates ahead of the reset trees. The AXI synchronizer's output
gates the AXI ready and valid outputs. The core synchronizer's output
gates ``filter_valid``, ``miss_valid`` and ``fill_credit``, and the
partition's ``rst_n`` input gates ``quad_ready``. The AXI slave refuses
accesses when either the ``rst_n`` port or the core synchronizer's output
is low. The port's rise cannot move that refusal, because the
synchronizer's output is still low then, so only the port's fall reaches
the slave unsynchronized, within its budget. Behind the gates, every
register takes the assertion of ``rst_n`` by the third edge of ``clk`` at
which it is low. Because ``rst_n`` stays low for at least four cycles and
the synchronizer releases two edges after it rises, each register then
holds its reset value for at least two more edges before the release.

The constraints of both modes enable the timer's preset and clear arcs at
both levels, so the assertion is timed from each reset port through the
clears like any other input. In ``func`` its paths end as given in the
following table, each exception with its reason in the constraints.

=============================================  ==============================================
Assertion path                                 Ends at
=============================================  ==============================================
``rst_n`` to the four gated core outputs       output budget after the first edge of ``clk``
``rst_n`` to every other register and enable   the third edge of ``clk``
``rst_n`` port to the AXI slave                the next edge of ``axi_clk``
``rst_n`` through the synchronizer, AXI slave  the edge of ``axi_clk`` after that
``axi_rst_n`` to the AXI ready and valid       output budget after the first edge of ``axi_clk``
``axi_rst_n`` to the AXI slave's registers     the next edge of ``axi_clk``
``axi_rst_n`` to the core's copy of it         the edge of ``clk`` on the next edge of ``axi_clk``
=============================================  ==============================================

The core's copy of the AXI reset and the write strobe that it masks are
the two core-domain flip-flops that sample the AXI reset. The rise of the
core synchronizer's output reaches the four gated outputs within two
cycles, since the registers behind the gates leave reset one edge later at
the earliest, and a clock edge launches no fall of that output, which
falls only through its clear. The layout flow's constraints leave the arcs
off, and the partition's timing views carry no path through its reset
flip-flop's clear, so the assertion into the partition is judged at the
partition and in flat timing of both levels.

A write crosses to the core domain as a toggle, which the core domain
compares with its own delayed copy. While either domain is in reset, that
copy follows the toggle and the strobe is masked, so that no write is
repeated or invented. The effect of each reset alone is given in the
interface specification.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both clocks run at 100 MHz.

9.1 Port budgets
----------------

Budgets count from the mean clock arrival at the port registers. Every top
port is driven by a BUFx4 cell and loaded with 4 fF. The top's budgets are
given in the following table.

======================  =====  =======  ==========================
Ports                   Edge   Clock    External delay, in and out
======================  =====  =======  ==========================
``quad_*``              west   clk      400 ps
``filter_*``            east   clk      400 ps
``miss_*``, ``fill_*``  north  clk      550 ps
``s_axi_*``             south  axi_clk  900 ps
others in ``func``      south  own      50% of the period
every port, ``shift``   .      own      40% of the period
======================  =====  =======  ==========================

Every partition port is registered inside the partition, ``quad_ready``
behind its gate from ``rst_n``, so the top adds one wire segment to each
partition path. The segment is taken as 50 ps (about 100 um of buffered M4
and M5 wire with one BUFx4 stage). The partition's budgets are the top's
budget for the same signal plus that segment: 450 ps for ``quad_*``, 550
ps for the ports that face top logic (half the period plus the segment),
and 40% of the period plus the segment in ``shift``. The assertion of
``rst_n`` reaches the partition through the top port's 500 ps, the port's
input and hold buffers, the clear of the top synchronizer and the top's
reset net, so its partition budget for the fall in ``func`` is 1,000 ps.
The release comes from the synchronizer's flip-flop within the half-period
budget, which the layout flow also uses for the fall.

9.2 Clock trees and hold
------------------------

Each level's register tree is built by the layout tool with a skew bound
of 30 ps. At the top, each SRAM's clock gate (section 10.1) is kept out of
the tree builder, placed beside its macro's clock pin, and then driven
from higher in the register tree than the leaf nearest to its macro, so
that the SRAMs are clocked ahead of the registers that launch into them
and the 50 ps hold of their inputs needs fewer delay cells. The net from
the gate to the macro is not buffered, and the clock stage stops if a
macro clock pin is driven by anything but its own gate.

The tag macros are clocked later than the data macros, because their
input paths had only 50 ps of setup slack at SS, against 125 ps or more
into the data macros. The read paths, and with them the hit pipeline, gain
what the input paths give. The arrival of each macro's clock at SS is set
against the mean register latency of ``clk``, at the offsets that release
1.1's layout had on average, given in the following table. The clock stage
tries each gate on the tree nets up to four levels above its leaf and
keeps the one that comes closest on its estimated wires. Since the
arrivals on extracted wires differ from those estimates by up to about
20 ps, the route stage then times the routed and extracted top at SS and
puts a buffer in front of each gate whose macro is clocked more than 6 ps
before its own release 1.1 arrival: one of BUFx2, x3, x4 or x6f, in LVT
or SLVT, whichever brings the arrival closest, beside the gate, with a
second one where the first falls short, before fill. The tap and the
gate-to-macro net stay as they are.

==================  ===========================  =====================
Macros              Offset from mean latency     Release 1.1 range
==================  ===========================  =====================
data (16)           -19.5 ps                     -29.6 to -10.1 ps
tag (4)             +26.8 ps                     +23.3 to +29.9 ps
==================  ===========================  =====================

Hold is repaired in the layout flow to ``HOLD_SLACK_MARGIN`` above the
8 ps hold uncertainty, at both corners. The margin of each level is the
hold that is lost between the flow's repair and the checks that judge the
level, as measured on the release 1.0 layouts at FF. The measured losses
are given in the following table, in ps.

===========================================  =========  =====
Loss                                         Partition  Top
===========================================  =========  =====
global routes to the flow's extracted wires  2.1        1.7
flow to sign-off, extracted                  0.3        0
partition alone to flat timing               0.6        .
sum                                          3.0        1.7
``HOLD_SLACK_MARGIN``                        4          3
===========================================  =========  =====

Each margin is the sum rounded up to the next picosecond, with one more
picosecond in hand, because the losses come from single layouts. Up to
global routing the SRAM clock pins carry 30 ps of hold uncertainty in
place of 8, because hold into the SRAMs read up to 20 ps worse on
extracted wires than on global routes.

9.3 SRAM timing at SS and FF
----------------------------

The SRAM macros have typical views only (0.7 V, 25 C), with a clock to
``rd_out`` delay of 218 ps and 50 ps of setup and hold on every input. At
SS and FF their delays and checks are bounded by the way the kit's own
cells move between its TT view and its SS and FF views. The cells compared
are the registers (clock to output, setup and hold) and the buffers and
inverters of every size, in LVT, RVT and SLVT, at every table point of
40 ps or more at TT, since the macros' smallest figure is 50 ps. The
ratios to TT are given in the following table (``scripts/sram_bound.py``).

==========================  ==========  ==========  ==========
Cells                       Points      SS / TT     FF / TT
==========================  ==========  ==========  ==========
register clock to output    843         1.32-1.59   0.67-0.81
register setup and hold     18          1.37-1.59   0.64-0.72
buffers and inverters       3,200       1.16-1.61   0.61-0.87
all                         4,061       1.16-1.61   0.61-0.87
==========================  ==========  ==========  ==========

Each corner takes the pessimistic end of its bound for the macros, with
the typical view's own 10% on the other side, as given in the following
table. The checks at FF stay at their typical values, which lie above
the kit's FF range. The constraints of both modes apply these factors as
derates on the macro cells. The flow times its slow and fast corners in
one session, so it takes the late delay and setup factors of SS and the
early delay factor of FF, and it keeps the hold check at its typical
value, which is the one that binds at FF.

=========  ===========  ==========  ===========  ==========
Corner     Delay early  Delay late  Setup check  Hold check
=========  ===========  ==========  ===========  ==========
SS         0.90         1.62        1.62         1.62
TT         0.90         1.10        1.00         1.00
FF         0.61         1.10        1.00         1.00
flow       0.61         1.62        1.62         1.00
=========  ===========  ==========  ===========  ==========

A read at SS is thus timed at 353 ps and a read at FF at 133 ps. These
factors are a bound and not a characterization, so every figure that rests
on the SRAM views (slack of paths into or out of a macro, and the macros'
power) is an estimate.

10. Scan and clock gating
=========================

Scan uses 16 chains of flip-flops of one clock each. Chains 0 to 7 begin
inside ``txu_front`` and continue through a segment of the top's core
flip-flops to the top's ``scan_out`` pins, chains 8 to 14 lie in the top's
core domain alone, and chain 15 holds the ``axi_clk`` domain. The segments
make the 15 ``clk`` chains equal in length: with ``P`` flip-flops in each
partition chain and ``T`` core flip-flops at the top, every chain holds
``(8P + T) / 15`` flip-flops, about 2,014 at the freeze (8 chains of 1,355
in the partition and 19,368 at the top), so the shift time is that of the
average chain. Flip-flops are swapped to scan cells after the floorplan and
stitched by location after global placement, which gives each chain its
length. Once the clock tree is built, each clock's flip-flops are stitched
again in the same chains and lengths, leaf by leaf: the leaves follow a
serpentine over the core and the flip-flops of a leaf follow each other
by nearest neighbour, so that consecutive flip-flops share a leaf, or sit
on neighbouring leaves where a leaf ends. A link then needs no delay cell
for skew between leaves. ASAP7's scan flip-flop has
only an inverted output, so every chain inverts at each stage. Clock gates
sit on the output queue entries, fill buffer entries, descriptors and wide
stage registers, with their test enable on ``scan_en``.

10.1 SRAM clock gates
---------------------

Each SRAM macro is clocked through a clock gate of its own, inside its
wrapper (``txu_sram_data``, ``txu_sram_tag``). The macro's Liberty view
charges 1.345 pJ on every clock edge whether or not ``ce_in`` is high, so
an idle macro draws 2.69 mW at 1 GHz unless its clock stops. The gate is
an ICGx4DC cell (``txu_sram_clock_gate``), sized for the macro's 25 fF
clock pin, which it drives alone from beside the pin. An ICGx1 would give
291 ps of slew at SS.

Each gate's enable is a superset of its macro's ``ce_in``, so that no
access is lost. The enables are given in the following table.

=============  ==============================================================
Macro          Gate enable
=============  ==============================================================
data bank b    the bank's select from the stage-2 registers, which carry
               issued and replayed fetches alike, or the fill write of its
               half (the macro's own ``ce_in``)
tag, copy 0    the issue register's lookup 0 valid, the replay enable, or the
               fill's tag read or tag write of the pair
tag, copy 1    the issue register's lookup 1 valid, or the fill's tag write of
               the pair
=============  ==============================================================

The tag gates take flip-flop outputs alone. A flag registered at the tag
macros' own edge would miss the first lookup after an idle cycle, and the
stage-1 select that drives ``ce_in`` arrives too late for the gate's
earlier clock. A tag gate therefore also opens for a lookup whose lanes
all lost their banks, which reads the macro for nothing.

``scan_en`` masks every enable, and the gates' test enable is tied low,
so no macro is clocked or written during shift. No reset writes a macro,
and a shut gate is the macro's idle state, so the gates have no reset
term. Each wrapper asserts at every edge of ``clk`` in function that
``ce_in`` is never high while its gate's enable is low. The assertion runs
in every simulation of the RTL and fails the run.

On the sustained workload at TT the gates bring the top's power from
167.9 to 131.9 mW in revision A and from 168.2 to 132.4 mW in revision B,
and the 16 data macros' own Liberty power (without the fixed figure that
the drop analysis adds to each macro) from 45.36 to 12.63 mW. The data
gates open only on the cycles in which their macro is enabled, and the
tag gates on 60 to 80% of the cycles. These figures come from the sign-off
runs of release 1.2, split by group in the power record of that release,
and rest on the SRAM views, so they are estimates (section 9.3).

11. Throughput and size
=======================

The front end sustains one beat a cycle, so a quad of one beat can be
accepted every cycle and a quad of two beats every other cycle. The output
port alone needs 1.5 cycles a quad on a workload in which half of the
quads collapse. The sustained all-hit workload must average at most 2.0
cycles a quad.

``MERGE_WINDOW`` is 16 (section 11.3).

11.1 Size
---------

The plan estimated 66,000 cells with storage counted. The first synthesis
of the complete RTL (commit bc5e38e, area at SS) gives the counts in the
following table, and the planned size is corrected to them. The output
queue, the scheduler and the merger hold most of the excess, because ASAP7
has no flip-flop with an enable and their storage is wide.

=================  ======  ==========  =================  ======  ==========
Partition unit     Cells   Area, um2   Top unit           Cells   Area, um2
=================  ======  ==========  =================  ======  ==========
txu_sched          18,066  2,840       txu_outq           36,961  6,732
txu_merge          12,848  1,740       txu_tags           11,705  1,565
txu_addrgen        8,013   1,132       txu_miss           5,892   1,325
txu_lod            6,862   1,002       txu_return_xbar    4,977   804
txu_regfile        1,582   347         txu_fill           2,181   401
glue, clock gates  596     49          other              7,346   839
total              47,967  7,110       total              69,062  11,666
=================  ======  ==========  =================  ======  ==========

The sign-off size bar of each level is 66,000 cells, twice the 33,000
cells first planned for each level. The counts above stand as the planned
sizes.

A merge window of 8 taps would not reduce the scheduler, which holds four
windows of fetch records either way, and misses the rate (section 11.3).

11.2 Workloads
--------------

The sustained all-hit workload uses one 64x64 texture (``wl = hl = 6``,
``last = 6``) at line address 0, whose 343 lines fit the cache with at most
three lines a set, and a collapse distance of 4. Each quad has all four
pixels, repeat wrap, zero bias and bounds 0 and 6. Its pixels stand at
``(X, Y)``, ``(X + D, Y)``, ``(X, Y + D)`` and ``(X + D, Y + D)`` in level-0
texels, with ``X`` and ``Y`` uniform over the texture in steps of 1/256 and
``D = 2^L * (16 + f) / 16``, so that the LOD is exactly ``16*L + f``. ``L``
is uniform over 0 to 2. Half of the quads
take ``f`` uniform over the collapsing fractions 1 to 4 and 12 to 15, and the
other half over 5 to 11. A first pass over every line warms the cache, and
the figure counts the cycles from the first measured quad's acceptance to
the last measured beat, divided by the number of measured quads.

The peak workload uses the same texture with pixels one texel apart
(``D = 1``) and ``(X, Y)`` chosen so that the whole footprint lies in one
tile. Each quad then gives one beat of one line, and the unit must accept
one quad a cycle. The same holds when each footprint spans two
horizontally adjacent tiles, because the two line groups of its beat take
the two lookups of one cycle. When each footprint spans the corner of four
tiles, its four line groups take two cycles, and the unit accepts one quad
every two cycles.

11.3 Merge window
-----------------

The cycle model gives the rates in the following table on the sustained
and peak workloads (16 output entries, base select policy, 4,000 quads).

======  ===============  ==========
Window  Sustained        Peak
======  ===============  ==========
8       3.003            1.365
16      1.915            1.003
24      2.356            1.099
======  ===============  ==========

Only 16 taps meets 2.0 cycles a quad, with a margin of 4%. At 8 taps a beat
is two windows with their own lookups, and at 24 taps a window spans beats
and holds up to 18 fetches. The testbench measures 1.921 on the RTL.

12. Floorplan
=============

The block is a rectangle of about 2:1 with its long edges north and south,
at a starting utilization of 44%, counted as the standard cells of both
levels and the SRAMs against the core less the keep-out. A square keep-out
of one fifth of the short edge stands at the northeast corner.

=====================================  ==================================================
Region                                 Place
=====================================  ==================================================
``txu_front``                          along the west edge, quad pins facing west
tag macros                             a column of four just east of the partition
data macros                            rows of eight along the north and south edges
crossbars and fill buffer              the channel between the two rows
output queue                           east end of that channel, beside the filter pins
miss table and fill control            north of the channel, below the miss and fill pins
AXI slave, reset synchronizers         south edge
=====================================  ==================================================

The outline follows from the synthesized areas. With ``S`` the standard
cell area of both levels and the SRAMs, a core of width ``2H`` and height
``H``, and a keep-out of ``(H/5)^2``, the starting utilization of 44% gives::

   S          = 7,114 + 11,666 + 12,680 um2 = 31,460 um2
   H          = sqrt(S / (0.44 * (2 - 0.04))) = 191.0 um, rounded to rows
   core       = 382.32 x 191.16 um
   keep-out   = 38.34 x 38.34 um
   die        = core plus 2.16 um on each side = 386.64 x 195.48 um
   die area   = 75,580 um2

The die is fixed at these figures, which ``flow/outline.py`` derived from
the synthesis of the frozen RTL (commit d1de01f, 48,098 cells in the
partition and 69,062 in the top without it). Only the partition's outline
follows later synthesis. The partition holds no macros and is drawn at 54%
of its own core, because at 60% its merger and scheduler overflowed global
routing. For the RTL of revision A (48,080 cells) its outline is 73.224 x
180.36 um, with a core inside a margin of 1.08 um, 5.4 um inside the top's
core at both ends. The SRAM pin channels are then 23.54 um wide.

The top's supply mesh is M8 and M9 at 2 um and a 10 um pitch a net. Bumps
of 24 um stand on a 40 um square pitch, 10 columns by 5 rows centred on
the die, checkered VDD and VSS, so that the outer rows lie over the SRAM
rows.

Signals route on M1 to M7. M8 and M9 carry power only. The partition's
grid ends on M7 and the top joins it from M8.

13. Hit pipeline budget
=======================

The 6-cycle latency leaves no spare stage. Any stage that cannot close in
one cycle must be split by moving work to the front end, which has no
latency limit, never by adding a stage between issue and the filter port.

14. Revision B
==============

Revision A is the RTL frozen in section 15. Revision B carries ECO 1 and
ECO 2, which are applied as functional ECOs to the routed database of
``txu_front``. ECO 1 changes ``txu_lod`` and ECO 2 changes ``txu_sched``,
and no other unit or port changes. The base keeps both derivative lengths
registered and closes the select loop with at least 10% of the period to
spare. The layout flow repairs the loop's registers against a 130 ps
reserve up to global routing, and the loop has +136.1 ps at SS in the
partition's sign-off timing (plan review findings, section 1.1).

14.1 ECO 1, collapse guard
--------------------------

A quad collapses only when its footprint is close to square. The guard
compares the two derivative lengths of section 3.3::

   guard = max(len_x, len_y) <= 2 * min(len_x, len_y)

``len_x`` is taken between pixels 0 and 1 and ``len_y`` between pixels 0
and 2, so the guard compares the two screen axes of the quad. Each length is
already the larger of its ``s`` and ``t`` differences, and the texture axes
are not compared with each other. The lengths are the values registered
beside the collapse decision (``stage4_length_x`` and ``stage4_length_y``),
which are those of section 3.3 before bias, bounds and the descriptor clamp.
Each is unsigned, 24 bits wide with 8 fraction bits, and at most
``2^24 - 1``. Twice the smaller length is formed in 25 bits, so the compare
is exact and nothing saturates. The guard is equivalent to
``len_x <= 2*len_y`` and ``len_y <= 2*len_x`` together.

In revision B the collapse table of section 3.4 reads as given in the
following table, in which the first matching row applies.

=========================================  =====================  ====================
Condition                                  Levels and weights     Beats
=========================================  =====================  ====================
``f = 0``                                  ``L`` at 16            1
``guard`` and ``f <= d``                   ``L`` at 16            1
``guard`` and ``f >= 16 - d``              ``L+1`` at 16          1
otherwise                                  ``L`` at ``16 - f``,   2 (fine first)
                                           ``L+1`` at ``f``
=========================================  =====================  ====================

A quad with ``f = 0`` gives one beat whatever the guard. A quad that fails
the guard with ``f`` not 0 is sampled at both levels even where ``f`` lies
within ``d`` of a level, with the weights of the last row. The guard reads
only the lengths, so a fraction that the bias or the bounds set is guarded
by the same lengths, and with ``d = 0`` the guard changes nothing.

The guard's outcome at the edges of its range is given in the following
table, with lengths in units of 1/256 texel.

===================  ===================  =======  ========================================
``len_x``            ``len_y``            Guard    Note
===================  ===================  =======  ========================================
0                    0                    pass     0 <= 0, as for equal pixels (``rho = 0``)
0                    1 or more            fail     one axis zero, the other not
1 or more            0                    fail     one axis zero, the other not
``n``                ``n``                pass     equal lengths
``n``                ``2n``               pass     ratio of exactly 2, either axis larger
``n``                ``2n + 1``           fail     ratio above 2 by one LSB
``2^24 - 1``         ``2^23``             pass     largest lengths, 25-bit compare
===================  ===================  =======  ========================================

14.2 ECO 2, age override
------------------------

ECO 2 bounds the wait of section 5.2. A 3-bit counter ``age`` follows the
head group ``a1`` of window A, the oldest eligible window with pending
fetches. A cycle is a waiting cycle when A exists (so issue is not held)
and ``a1`` still has pending fetches at the end of the cycle. That is the
case when B takes lookup 0 and ``a1`` takes no lookup, or takes lookup 1
and leaves fetches pending because of banks or the 8-lane limit. The
counter is updated at every clock edge as given in the following table, in
which the first matching row applies.

=======================================  =========================================
Cycle                                    ``age`` at the next edge
=======================================  =========================================
core reset                               0
issue held (sections 7.2 and 7.3)        unchanged
waiting cycle                            ``age + 1``, held at 7
any other cycle                          0
=======================================  =========================================

The counter therefore restarts in the cycle in which ``a1`` issues its last
pending fetch, whether on lookup 0 or on lookup 1, and also when no window
is ready. It never counts cycles of another group: when ``a1`` is done,
the next head group of A, or the head group of the next oldest window,
starts from 0.

The override is bit 2 of the counter, a flip-flop. In a cycle in which it
is set (``age`` of 4 or more), the first row of the select table of section
5.2 applies whatever the sizes: ``a1`` takes lookup 0 and issues every
pending fetch, and lookup 1 goes to ``a2``, else ``b1``. After four waiting
cycles ``a1`` therefore takes lookup 0 in the fifth cycle in which it is
ready, and the counter restarts. The counter reaches 4 at most, and the
saturation at 7 is kept only as a bound on the state.

Issue hold stops the count. While issue is held no window is a
candidate, the counter keeps its value, and an override that was set stays
set, so ``a1`` takes lookup 0 in the first cycle after the hold. A held
cycle is neither a waiting cycle nor a restart.

The override does not change eligibility or the order of entry allocation
(section 5.1). The output-queue deadlock rule of the second review (case S1)
therefore holds unchanged: a window issues only while it holds an entry,
and entries are allocated in beat order. The override only ever gives
lookup 0 to the oldest window, which holds the entry of the oldest beat
that is still waiting for fetches, so it cannot keep a younger beat from
an entry that it needs. In revision A the wait of ``a1`` ends at the latest
when the output queue is full. In revision B it lasts at most four cycles
in which ``a1`` is ready.

The override gates the size compare (``smaller``), which is formed from the
head sizes in registers beside the window order, and not the compare's
result. It therefore adds no gate on the path from the slot state through
the window order to ``b_wins`` and the next loop state.

14.3 Implementation
-------------------

Both ECOs are kept as patches of revision A's RTL, ECO 1 on ``txu_lod``
and ECO 2 on ``txu_sched``, in ``eco/``. ``make rev-b`` copies the RTL and
applies both in order without fuzz (``make rev-a1`` applies ECO 1 alone),
and the testbench runs revision B with ``+revision=b``, which makes its
reference apply the guard.

The following table gives the cells of each change. The counts come from
synthesis of the partition at SS with the flow's settings, revision A from
the unchanged RTL and the changed unit from revision B. The same ``txu_lod``
gave 6,929 cells in a synthesis of revision A with ECO 1 alone, so the
guard costs 69 to 99 cells by synthesis, against the ECO budget of about 60
gates.

=====  =============  ==========  ==========  =====  ===========
ECO    Unit           Cells, A    Cells, B    Added  Added flops
=====  =============  ==========  ==========  =====  ===========
1      ``txu_lod``    6,830       6,899       69     0
2      ``txu_sched``  18,142      18,219      77     3
=====  =============  ==========  ==========  =====  ===========

Before the cache invalidation was added, the partition had 48,098 cells
(10,938 registers) in revision A and 48,232 (10,941 registers) in revision
B. The difference of 134 cells includes the
restructuring of other units from one synthesis to the next.

The select loop is timed on the synthesized netlists at SS with ideal
clocks and no wires. Its worst path has 132.1 ps of slack in revision A and
133.4 ps in revision B, so ECO 2 costs the loop nothing. The worst path from
the override flip-flop has 257.9 ps and the counter's input 252.3 ps, both
outside the loop's critical paths. The guard of ECO 1 lies outside the loop
in stage 5 of ``txu_lod``, whose worst output path falls from 616.4 ps to
171.8 ps of slack, because synthesis builds the two compares as slow
ripple chains where the slack allows.

The throughput of revision B is given in the following table (4,000 quads,
16 taps, 16 output entries).

=========================  ============  ============
Source                     Revision A    Revision B
=========================  ============  ============
cycle model, seed 1        1.915         1.889
cycle model, seed 2        1.889         1.865
cycle model, peak          1.003         1.003
testbench, ``workload``    1.921         1.895
=========================  ============  ============

The sustained workload is isotropic, so ECO 1 does not change its beats and
the gain is ECO 2's alone. Both revisions meet 2.0 cycles a quad. In the
cycle model's case of review finding S1 (groups 2, 2, 1 and 1 ahead of 40
windows of 3 and 3), revision B completes in 58 cycles against 69, and no
group waits more than four cycles.

15. RTL freeze
==============

The RTL is frozen at commit d1de01f. The last changes before the freeze
were the STATUS.BUSY count of the merger's compare stage (commit eb8ec02)
and the arming of the assertions at the first core reset (commit d1de01f),
which synthesis removes. A later RTL change needs a reason from a report, a
review finding or a failing test, and is named here with that reason.

The following table lists the changes after the freeze.

==========================  ==========================================================
Change                      Reason
==========================  ==========================================================
cache invalidation          second design review, case S5: cached texels could not be
                            invalidated without a core reset. CTRL.INVALIDATE,
                            STATUS.INVALIDATING and the partition pair
                            ``inval_request`` and ``inval_done`` (interface
                            specification, sections 3.2 and 5)
STATUS.BUSY                 found while the invalidation was added: the scheduler's
                            busy flag is registered, so BUSY read 0 for the cycle
                            in which a window passed from the merger into an empty
                            scheduler. BUSY now also holds for the cycle after the
                            unit's busy terms fall, and the invalidation's request
                            waits for two drained cycles in a row
collapse guard, age         revision B carries ECO 1 and ECO 2 (section 14). Both are
override                    kept as patches, and the RTL itself stays revision A
reset assertion             failing test: the testbench judges the ports from the
                            first edge at which each reset is low, and
                            ``quad_ready``, ``miss_valid`` and ``s_axi_rvalid``
                            were still high after that edge, because both
                            synchronizers and the partition's reset register also
                            sampled the assertion. Their flip-flops now clear
                            asynchronously (section 9)
==========================  ==========================================================
