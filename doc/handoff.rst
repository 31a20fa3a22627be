..
   ============================================================================
   handoff.rst : integration and test notes of the block
   ============================================================================

=====================================
Bayfield-TXU integration notes
=====================================

1. Deliverable
==============

The block ``bayfield_txu`` is delivered as a hard macro of 386.64 x 195.48
um in ASAP7, with its partition ``txu_front`` merged into its GDS. Revision
A is the RTL of section 15 of the design specification with the cache
invalidation. Revision B adds ECO 1 and ECO 2 (design specification,
section 14) and is delivered once its layout has been signed off. The
views are written by ``make views`` and listed with their checksums in the
views' manifest.

2. Clocks and resets
====================

``clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. Every rising edge of
``axi_clk`` must be aligned to a rising edge of ``clk`` at the block's
ports, because paths between the two domains are timed synchronously with
a period of 1 ns and carry no synchronizer (design specification, section
9). The constraints take both clocks from ideal sources at the ports, with
30 ps of setup and 8 ps of hold uncertainty. An integration that cannot
hold the two clocks aligned within that uncertainty must treat the block
as unsupported.

Each reset is active low and asynchronous to assert. The block releases
each through its own two-flop synchronizer (``u_core_reset`` on ``clk``,
``u_axi_reset`` on ``axi_clk``), so no reset needs to be synchronized
outside. ``rst_n`` must stay low for at least 4 cycles of ``clk`` and
``axi_rst_n`` for at least 2 cycles of ``axi_clk`` (interface
specification, section 4). The outputs that a reset covers are low within
their output budget after the first edge of its clock at which it is low,
and an AXI access in progress or arriving from the first edge of ``clk``
at which ``rst_n`` is low ends with SLVERR. Gates ahead of the reset trees
close those outputs, and the registers behind the core reset take it by
the third edge of ``clk``. The assertion of each reset is timed from its
port like any other input, against the budget of section 3, through the
synchronizers' clears and the partition's reset flip-flop's (design
specification, section 9).

3. Port budgets
===============

Budgets count from the mean clock arrival at the port registers, and
every input is taken as driven by a BUFx4 and every output as loading
4 fF. The following table gives the external delay that the block leaves
to the system, for setup, by interface. Hold needs 0 ps outside.

======================  =====  =======  =========================
Ports                   Edge   Clock    External delay, in and out
======================  =====  =======  =========================
``quad_*``              west   clk      400 ps
``filter_*``            east   clk      400 ps
``miss_*``, ``fill_*``  north  clk      550 ps
``s_axi_*``             south  axi_clk  900 ps
others in ``func``      south  own      50% of the period
every port, ``shift``   .      own      40% of the period
======================  =====  =======  =========================

The views' pin list gives each pin's edge, layer and place.

4. Floorplan and power
======================

A square keep-out of 38.34 x 38.34 um stands at the block's northeast
corner. It holds no cell, pin or wire on M1 to M7, and the system may
route through it on those layers. The block's supply straps on M8 and M9
run across it. The block routes signals on M1 to M7
and uses M8 and M9 for its supply mesh (2 um straps at a 10 um pitch a
net).

The drop analysis assumed 50 bumps of 24 um on a 40 um square pitch, 10
columns by 5 rows centred on the die (x from 13.3 um and y from 17.74 um),
checkered VDD and VSS, each fed onto the M9 straps of its net under the
pad. The package must land supply bumps there or closer. The power and
drop of revision A on the layouts of release 1.4, from the sign-off's
power and drop checks run on commit 63a49ac, are given in the following
table. The SRAMs' share is release 1.3's and was not measured again.

==========================  ================================
Figure                      Value
==========================  ================================
power on the workload, TT   132.0 mW, estimate
of which in the SRAMs       100.6 mW in release 1.3: 20.6 mW from their
                            Liberty views and 80.0 mW of added margin
static drop, VDD            1.22% (8.53 mV), estimate
static drop, VSS            1.14% (7.95 mV), estimate
==========================  ================================

Each SRAM macro is clocked through its own clock gate, which opens only
on the cycles that access the macro (design specification, section
10.1), so the SRAMs' own power follows the access rate. An idle block
clocks no macro.

5. Test
=======

The block has 16 scan chains, all inverting at every stage (ASAP7's scan
flip-flop has only an inverted output), shifted with ``scan_en`` high at
100 MHz on both clocks. ``scan_en`` is low in function. The chains are
given in the following table. The views' scan description lists the
order of the flip-flops in each chain.

=======  ===========  ===========  =============================================
Chains   Clock        Length       Path
=======  ===========  ===========  =============================================
0 to 7   ``clk``      2,038        the partition's chain (1,367 or 1,368), then
                                   670 or 671 flip-flops at the top
8 to 14  ``clk``      2,037-2,038  the top alone
15       ``axi_clk``  154          the AXI slave
=======  ===========  ===========  =============================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The clock gates
of the registers take ``scan_en`` as their test enable. The 20 SRAM macros
are not on a chain, and their own clock gates are shut while ``scan_en``
is high, so no macro is clocked or written during shift. The reset
synchronizers' flip-flops are not on a chain.

6. Revision B against revision A
================================

Revision B changes the partition alone, and its ports do not change, so
the top reaches it through the partition's new views and GDS. The
following table gives each ECO's change to the routed partition of
revision A (``scripts/eco_count.py``, run record of the ECO stages).

=====  =====================================  =======  =======  =========  =================
ECO    Change                                 Added    Removed  Share      New flip-flops
=====  =====================================  =======  =======  =========  =================
1      collapse guard in ``txu_lod``          122      23       0.26%      none
2      age override in ``txu_sched``          234      18       0.44%      3, on existing
                                                                           leaves and chains
=====  =====================================  =======  =======  =========  =================

Pins, the outline and the clock tree are unchanged by both, and each
routed netlist is proved equal to its patched RTL. The select loop keeps
+72.2 ps at SS after ECO 2 with the sign-off's parasitics (+120.7 ps in
revision A). In the release 1.4 sign-off both revisions' partitions end
``SIGNOFF PASS`` with the release bars, and the tops' release runs are
still to be made (section 7). Revision B's top has revision A's top
layout. Scan chains 2 and 3 of the partition grow by ECO 2's three
flip-flops, to 1,370 and 1,369 (2,040 and 2,039 at the top).

7. Open items
=============

The figures of sections 4 to 6 are release 1.4's, from its sign-off on
commit 63a49ac and the own checks of its layouts. The top's slack,
power and drop rest on the SRAM macros' typical views with the bound of
the design specification, section 9.3, and are estimates. Every item
still open stands in the project's pending list with its figure and
cause: the global-route overflow, the SRAM clock arrival and the
partition's hold buffers.

Revision A's top passed every check of its release run but gate-level
simulation, power and drop, whose simulator builds were stopped while it
ran, and revision B's top run was stopped when the machine ran out of
memory. Both tops' release runs are to be made again.

The SS, TT and FF parasitics of the views are one file, since the
sign-off extraction has one process corner.
