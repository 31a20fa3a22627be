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
outside. The outputs that a reset covers are low from the first edge of
its clock at which it is low. ``rst_n`` must stay low for at least 4
cycles of ``clk`` and ``axi_rst_n`` for at least 2 cycles of ``axi_clk``
(interface specification, section 4). The assertion of each reset is
timed from its port like any other input, against the budget of section
3, through the synchronizers' clears and the partition's reset flip-flop's
to the registers, clock-gate enables and outputs behind them (design
specification, section 9). Two paths have a later end, each with its reason
in the constraints: the AXI ready and valid outputs are low within their
output budget after the first edge of ``axi_clk`` at which ``axi_rst_n``
is low, and the core's copy of the AXI reset and the write strobe that it
masks see ``axi_rst_n`` by the edge of ``clk`` that falls on that edge of
``axi_clk``. The assertion of ``rst_n`` does not meet its budget at SS and
TT (section 7), so at those corners the logic behind it is not certain to
be in reset from the first edge at which it is low.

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
drop of revision A, from its release 1.3 sign-off, are given in the
following table.

==========================  ================================
Figure                      Value
==========================  ================================
power on the workload, TT   132.0 mW (revision B 132.5 mW), estimate
of which in the SRAMs       100.6 mW: 20.6 mW from their Liberty
                            views and 80.0 mW of added margin
static drop, VDD            1.23% (8.58 mV), estimate
static drop, VSS            1.14% (7.97 mV), estimate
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
1      collapse guard in ``txu_lod``          94       23       0.20%      none
2      age override in ``txu_sched``          169      18       0.32%      3, on existing
                                                                           leaves and chains
=====  =====================================  =======  =======  =========  =================

Pins, the outline and the clock tree are unchanged by both, and each
routed netlist is proved equal to its patched RTL. The select loop keeps
+124.5 ps at SS after ECO 2 with the sign-off's parasitics (+126.2 ps in
revision A). In the release 1.3 sign-off (commit 89b31c8) the partition of
each revision and revision A's top end ``SIGNOFF PASS`` with the release
bars, and revision B's top ends SIGNOFF PASS as well. Revision B's top has revision A's
top layout and gives the same setup and hold as revision A's top (+43.6 ps
at SS, +8.0 ps at FF, estimates). Scan chain 3 of the partition grows by
ECO 2's three flip-flops, to 1,371 (2,041 at the top).

7. Open items
=============

The figures of sections 4 to 6 are release 1.3's, from its sign-off on
commit 89b31c8 and the own checks of its layouts. The top's slack, power
and drop rest on the SRAM macros' typical views with the bound of the
design specification, section 9.3, and are estimates. In that sign-off
the assertion of the resets was not timed. Every item still open stands in
the project's pending list with its figure and cause: the assertion of
``rst_n``, the global-route overflow, the SRAM clock arrival and the
partition's hold buffers.

With the timer's clear arcs enabled (commit 1ac19b6), the assertion of
``rst_n`` misses its budget in ``func`` on the release 1.3 layouts: in the
partition by 651.5 ps at SS, 361.6 ps at TT and 197.1 ps at FF (revision B
657.7, 366.3 and 200.3 ps), at the top by 606.3, 280.0 and 99.5 ps (estimates), and in flat
timing of both levels by 1,023.0 ps at SS. Hold meets (+144.7 ps at FF in
the partition, +101.1 ps flat). The path passes the top synchronizer's
clear, the partition's reset flip-flop's clear and both reset trees before
the next-state logic of the registers and the enables of the clock gates.
The assertion of ``axi_rst_n`` meets (+68.5 ps setup at SS, +72.3 ps hold
at FF, flat). Every register path meets as given in sections 4 to 6.

The SS, TT and FF parasitics of the views are one file, since the
sign-off extraction has one process corner.
