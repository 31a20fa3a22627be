..
   ============================================================================
   trial_placement.rst : first placement of both levels
   ============================================================================

====================================
Run: trial placement of both levels
====================================

1. Run
======

Both levels were synthesized at SS with LVT as the main flavour, floorplanned
from their synthesized areas, swapped to scan flops, placed, and stitched
into 16 chains (``make place-top``, 8 threads, commit 235abba). The top was
placed with stand-ins for the tag lookup and the miss and fill control, which
did not exist yet, so the top's figures from that run are not final. Timing is
at SS in mode ``func`` with ideal clocks, 5% derates (10% on the SRAMs) and
30 ps of setup uncertainty.

2. Size
=======

Synthesis gave the cell counts in the following table.

=================  ======  ======  ==========
Unit               Cells   Flops   Area, um2
=================  ======  ======  ==========
txu_sched          25,230  4,553   3,552.8
txu_merge          14,762  2,145   1,988.0
txu_addrgen        7,971   1,486   1,134.0
txu_lod            6,803   1,780   990.5
txu_regfile        1,544   908     344.1
txu_front          57,801  10,922  8,095.6
txu_outq           35,712  11,715  6,662.9
txu_return_xbar    4,970   690     801.7
=================  ======  ======  ==========

The scheduler, merger and output queue are far above their first
estimates. ASAP7 has no flip-flop with an enable, so every enabled register
costs a multiplexer, and the 16-entry output queue alone holds 11,715
flip-flops.

3. Timing
=========

The partition met timing by +8.4 ps. Its worst path was the scheduler's
select loop, ``u_sched.head_fetch_q[49]`` to ``u_sched.select_valid_q[1]``,
27 levels and 937.8 ps, against the 100 ps that the loop must keep for ECO 2.

The loop was then shortened (commit 769503c). The head group's pending count
is registered, the pairwise size compares and lookup-1 outcomes are formed
from registered state before the select, and the lookup-1 valid decision
moved into the lane stage. Window slots and merger stages went behind clock
gates.

The following table compares the partition before and after.

===========================  ==========  ==========
Figure                       235abba     769503c
===========================  ==========  ==========
partition WNS, ps            +8.4        +63.6
select loop slack, ps        +8.4        +78.9
txu_sched cells              25,230      18,066
txu_merge cells              14,762      12,848
===========================  ==========  ==========

The loop still misses its 100 ps by 21 ps. Synthesis spends spare time on
area and keeps no margin of its own, so a margin on the paths into the loop
registers is needed in synthesis, or the next group's size must be registered.

4. Not run
==========

Hold repair, the clock tree and routing were not run. Hold slack under the
placement wire estimate was -0.5 ps (partition) and -7.7 ps (top).
