..
   ============================================================================
   closure_layout.rst : revision A layouts of both levels
   ============================================================================

====================================
Run: revision A layouts, both levels
====================================

1. Run
======

Both levels were laid out from the RTL of revision A, which adds the cache
invalidation and the STATUS.BUSY hold to the frozen RTL (specification,
section 15), with the flow of commit cb670a0::

  make abstract-front NUM_CORES=8
  make final-top images NUM_CORES=8

Against the frozen layouts of commit d1de01f, the partition is drawn wider
(54% of its core), both levels place at a lower density with padding, the
top's pins alternate between two layers on each edge, the top's mesh on M8
and M9 is twice as dense, the bumps stand on a square array, chains 0 to 7
continue through top flip-flops, spare gates stand beside four units, and
the partition keeps the registered footprint lengths that ECO 1 reads.
The partition took 6 minutes from synthesis to its views and the top 12
minutes to its merged GDS, with other runs on the machine.

2. Results
==========

The following table gives the flow's own figures on the extracted wires of
the final databases (``slack.txt`` and the final report of each level).
Slack is in ps.

=====================================  ==============  ==============
Figure                                 ``txu_front``   top
=====================================  ==============  ==============
cells after synthesis                  48,080          69,080
standard cells after routing           61,553          110,622
standard-cell area, um2                9,101           16,776
utilization of the core                72%             59%
setup WNS, SS                          +30.4           +70.1
setup WNS, FF                          +214.0          +219.6
hold WNS, SS                           +18.2           +14.4
hold WNS, FF                           +7.9            +8.3
TNS, setup and hold                    0               0
select loop, SS, against 0             +117.0          .
global route overflow, first / last    26 / 10         55 / 48
router violations after detailed       0               0
flow drop estimate, VDD and VSS        0.37%, .        1.38%, 1.22%
=====================================  ==============  ==============

The top's utilization counts the SRAMs and the partition. The flow's drop estimate runs at
the slow corner, on the flow's own power. The sign-off figures of both
levels are in their sign-off records.

3. Hold buffers
===============

Hold is repaired to 10 ps at both corners in the flow, which leaves the
partition room for the 4 to 6 ps that flat timing loses against the
partition alone. The repair's buffers are named ``hold*``, and the
following table gives their cost in the final databases, against each
level's standard-cell area.

=========  =======  =======  =======  ==========  ============
Level      BUFx2    BUFx4    Other    Area, um2   Share of area
=========  =======  =======  =======  ==========  ============
partition  6,501    2,285    0        707         7.8%
top        18,875   9,688    6        2,365       14.1%
=========  =======  =======  =======  ==========  ============

Most of them sit on the scan paths, where each chain stage joins one
flip-flop's QN straight to the next one's SI, and on the SRAMs' inputs,
which need 50 ps of hold at every corner.

4. Spare gates
==============

Spares are made after global placement, beside the units that the ECOs
and later fixes touch (``flow/spares.tcl``). Each cluster holds 26 gates:
4 NAND2x1, 4 NOR2x1, 4 INVx2, 2 each of AOI22x1, OAI22x1, AO21x1, AND2x2,
OR2x2, XOR2x1 and BUFx2, with every input on one TIELOx1 of the cluster,
all dont_touch. No spare flip-flop is placed: one with its clock tied would
be an unclocked register, so the ECOs add their flip-flops as new cells on
existing clock leaves. The following table gives the clusters of this
layout, at the centre of the instances named.

=======  ===========  =============================  ==============
Level    Cluster      Beside                         Centre, um
=======  ===========  =============================  ==============
front    ``lod``      ``u_lod*`` (6,631 instances)   10.5, 130.2
front    ``sched``    ``u_sched.select_*`` (51)      48.5, 144.7
top      ``miss``     ``u_miss*`` (5,901)            124.2, 131.9
top      ``fill``     ``u_fill*`` (2,177)            223.4, 177.4
=======  ===========  =============================  ==============

5. Scan and placement checks
============================

The placement check of each level found no fault, and the floorplan check
(``scripts/check_floorplan.py`` on the placed DEFs) passed 11 of 11 checks
on the partition and 14 of 14 on the top: 16 chains, 8 of them through the
partition, one clock each, every scan flip-flop on a chain, and the 15
``clk`` chains at 2,020 to 2,021 flip-flops (0.0% spread) against 1,350 and
2,767 in the frozen layouts. Each of chains 0 to 7 holds 1,367 or 1,368
flip-flops in the partition and 653 at the top. The top's utilization at
placement is 49.4% of the core less the keep-out. SLVT is 2.0% of the
partition's standard cells and 4.1% of the top's after routing
(``scripts/vt_share.py``).

6. Own checks on the signed-off netlists
=========================================

The scan flush (``make scan-front`` and ``make scan-top`` with each
level's ``6_final.v``) passed 8 of 8 chains in the partition and 16 of 16
at the top, and the four-state reset simulation (``make reset-x`` and
``make reset-x-netlist``) found every control output known for 400 cycles
after reset on the RTL and on both final netlists.

Flat timing (``make flat-timing``, both levels' netlists and sign-off
parasitics in one session a mode and corner) passed in every mode and
corner. The following table gives its worst slack against each level's
own sign-off. Slack is in ps.

=====  ======  ==========  ==========  =========  =========
Mode   Corner  Flat setup  Top setup   Flat hold  Top hold
=====  ======  ==========  ==========  =========  =========
func   SS      +36.6       +73.7       +16.9      +16.9
func   TT      +163.8      +166.5      +12.7      +13.7
func   FF      +218.5      +220.3      +7.6       +8.4
shift  SS      +5,513.1    +5,515.3    +16.9      +16.9
shift  FF      +5,713.7    +5,715.4    +7.6       +8.4
=====  ======  ==========  ==========  =========  =========

The worst flat paths lie inside the partition, where flat timing equals the
partition's own sign-off in hold (+17.7, +12.7 and +7.6 ps at SS, TT and
FF) and is within 2 ps in setup at SS (+36.6 against +38.4 ps). Across the
boundary the worst setup is +198.7 ps (``u_sched.alloc_valid`` to the
output queue) and the worst hold +12.6 ps (``quad_data[269]`` into the
LOD unit's skid register), both at the corners named.

7. Pictures
===========

``doc/images/bayfield_txu.png`` shows the routed top and
``doc/images/txu_front.png`` the placed partition.
``doc/images/bayfield_txu_units.png`` shows both levels' placed cells by
unit, with wires hidden, the partition at the west edge. The following
table gives the colours.

=================  ===============  =================  ===============
Partition unit     Colour           Top unit           Colour
=================  ===============  =================  ===============
``u_lod``          brown            ``u_tags``         pale pink
``u_addrgen``      teal             ``u_miss``         cyan
``u_merge``        dark red         ``u_fill``         purple
``u_sched``        olive            ``u_return_xbar``  lime
``u_regfile``      mint             ``u_bank_xbar``    yellow
.                  .                ``u_outq``         magenta
.                  .                ``u_axi``          red
=================  ===============  =================  ===============

SRAMs are grey, and taps and buffers outside a unit dark grey. The quad
enters the partition's LOD at its west edge and leaves the scheduler at
its east edge, the tag lookups stand beside the tag column, the return
crossbar in the middle of the channel, and the output queue fills the
channel's east half up to the filter pins.
