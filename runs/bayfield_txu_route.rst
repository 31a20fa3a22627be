..
   ============================================================================
   bayfield_txu_route.rst : top clock trees, routing and sign-off timing
   ============================================================================

==================================================
Run: bayfield_txu clock trees, routing and GDS
==================================================

1. Run
======

The top was taken from its placed database through the clock trees,
timing repair, global and detailed routing and fill to a final DEF and a
GDS with the partition's GDS merged (``make route-top final-top
NUM_CORES=8``, RTL of commit d278918, on the routed partition views of
commit 494588d, with the top's layout flow of commit bedbc60). Timing is repaired at SS and FF together with 10 ps of
hold margin, and the constraints are read again once the trees are built.
Signals route on M2 to M7 with clock trunks on M5 to M7, and M8 and M9
carry the supply alone.

The sign-off timing and electrical checks were then run on the final DEF::

  signoff run signoff/bayfield_txu.toml --only slack,electrical,clocks,sdc,
    constrained,exceptions,placement,macros,routing,antenna,grid
    --out build/signoff/top_timing

Two routed layouts were made. The following table names them.

=======  ===========================================================================
Layout   Change
=======  ===========================================================================
A        partition on the track grid, large clock gates split, first full route
B        M8 and M9 straps 1.0 um apart, SRAM pairs 0.54 um apart, SRAM hold reserve
=======  ===========================================================================

2. Flow
=======

2.1 Clock trees
---------------

The tree builder puts the SRAMs and the partition on one macro tree, so
the 20 SRAM clock pins are taken off ``clk`` before the tree is built.
Afterwards each SRAM gets a copy of the nearest leaf cell of the register
tree, driven from the same net, and the tree is evened out once more with
the SRAM pins among its sinks. The partition's clock pin is a sink with the
partition's own insertion delay (205 to 270 ps at SS), and the builder
drives it 211 ps ahead of the mean latency of the top's registers at SS.

``axi_clk`` has 156 registers and its tree came out at 91 ps against 373
ps for ``clk``. Its root is delayed by a chain of BUFx4 cells at the port
until the mean register latencies at SS agree within 10 ps, so that the
crossing paths see the skew of one tree and need no hold cells.

The fill buffer's two clock gates and the output register's gate drove 521
and 640 registers. They sat about 220 ps up the tree, and the fill gates
take their enables from ``fill_valid`` through three levels of logic
after a 550 ps input budget. Each such gate is split before the tree into four copies
that share its enable, cut along the wider side of its registers. On the
same placement this took the worst setup slack at SS from -98.0 ps to
-21.4 ps after the tree, and from -78.9 ps to +27.4 ps at global route.

2.2 Repair
----------

The flow's constraints leave ``scan_en`` free, so that the scan shift
paths get hold repair. Timed at 500 ps of ``clk``, its 19,000 enables held
setup repair on a path that sign-off never times, since both modes hold
``scan_en`` constant. In the flow alone its setup is given five cycles of
the capturing clock, and its hold check stays on the same edge. The
committed constraints are unchanged.

Hold into the SRAMs read about 20 ps worse on extracted wires than on
global routes in layout A. In layout B the SRAM clock pins carry 30 ps of
hold uncertainty up to global routing, in place of the SDC's 8 ps.

2.3 Floorplan and grid
----------------------

The partition's pins lie on its own M4 and M5 tracks, and at 7.56 um from
the core corner they fell between the top's tracks, so global routing
stopped::

  [ERROR DRT-0073] No access point for u_front/alloc_fetch[0] (txu_front).
  715 pins have none ...

The partition now stands at (6.912, 6.48), on the 0.048 um track pitch and
on the site and row grid.

Layout A left 35 router violations: the M8 and M9 straps stood 0.8 um
apart where the LEF wants 1.0 um beside 1.6 um wires over a long run, and
the back-to-back SRAM pairs stood 0.02 um apart, so the M4 supply pins of
one met the obstruction of the other (1,320 more markers that the router
did not count). Layout B has the straps 1.0 um apart and the pairs ten
sites apart.

2.4 Bumps
---------

Sign-off feeds the grid at bumps on a 40 um pitch in x, checkered VDD and
VSS, with two rows over each SRAM row and two over the channel: 30 bumps
of each net. Each 24 um pad is fed at three points along each M9 strap of
its net that it covers, 90 points a net, as the ``[power]`` sources of the
sign-off configuration. The flow's final report feeds its own drop
analysis at the same points.

3. Stage times
==============

The following table gives the wall time of each stage of layout B on 8
threads, while other runs shared the machine.

=====================================  =========
Stage                                  Time, s
=====================================  =========
floorplan and grid                     19
placement                              59
clock trees and repair                 83
global route and repair                58
detailed route                         34
fill cells and final report            34
GDS merge                              57
=====================================  =========

4. Results
==========

The following table gives the flow's slack by stage and corner for layout
B, in ps. The first row is taken with the SRAMs hung on the tree, before
the tree is evened out and ``axi_clk`` is balanced.

==================  ===========  ===========  ===========  ===========
Stage               setup, SS    hold, SS     setup, FF    hold, FF
==================  ===========  ===========  ===========  ===========
tree                -323.4       -272.7       -21.6        -172.1
tree balanced       -315.7       -55.3        +21.1        -50.2
repaired            +5.3         +17.1        +181.9       +10.0
global route        +44.7        +20.6        +204.1       +10.0
extracted           +57.6        +14.9        +210.8       +6.2
==================  ===========  ===========  ===========  ===========

TNS is 0 at both corners from the repaired tree on. The other figures of
layout B are given in the following table.

==========================================  ==============================
Figure                                      Layout B
==========================================  ==============================
global route, edges over adjusted capacity  21 (by 21 tracks, all free)
router violations                           0
placed cells                                107,481
cell area, um2                              16,540
utilization, cells, taps and macros         56.6% of 73,084 um2
hold buffers, tree and global route         23,039 and 4,431
buffers before SRAM inputs                  3,493 (2.4 an input, 12 most)
``clk`` mean register latency, SS and FF    368.8, 215.6 ps
``axi_clk`` mean register latency, SS, FF   388.6, 226.1 ps
``axi_clk`` latency range, SS               364.0 to 413.4 ps
partition clock pin, SS and FF              158.2, 88.2 ps
SRAM clock pins, late, SS                   390.8 to 430.8 ps
supply drop, VDD and VSS, SS                2.18%, 2.32%
==========================================  ==============================

The drop is analysed at SS with the flow's default activity, with the SRAM
powers of the limits (4.5 and 2.0 mW) and the partition's 47.3 mW from its
own report, 173 mW in all. Without those powers it was 2.02% and 2.04%.

The worst setup path at SS runs from the port ``fill_valid`` to the enable
of ``u_fill.u_next_gate.u_cell_copy3``, through an inverter, an AO331, an
AND2 and five repeaters, with 57.6 ps to spare. The worst hold paths at FF
are scan links into the output queue (+6.2 ps).

5. Sign-off
===========

The following table gives sign-off's slack of layout B in mode ``func``,
in ps. Mode ``shift`` has the same hold figures and over 5.4 ns of setup
slack at every corner.

========  ===========  ===========
Corner    setup WNS    hold WNS
========  ===========  ===========
SS        +61.7        +14.2
TT        +159.0       +8.0
FF        +213.0       +5.9
========  ===========  ===========

The worst setup path at SS is the one from ``fill_valid`` above, and the
worst hold path at FF runs from ``u_outq.filter_data[18]`` to the scan
input of ``u_outq.g_entry[2].fetch[6]``. The following lines are from the
report.

::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 104 s
  PASS  grid         7 of 7 items passed, 178 s
  PASS  macros       15 of 15 items passed, 1430 s
  PASS  electrical   13 of 13 items passed, 1757 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 1760 s
          note: paths that touch fakeram7_128x64, fakeram_256x64 are
          estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat:
          txu_front
  PASS  routing      6 of 6 items passed, 1984 s
          note: nets with a non-default rule were held to the LEF's
          spacing, not to that rule's

The checks exceptions, constrained, clocks and sdc audit each of the 1,646
ports in both modes, once before and once after the port budgets are
moved. After 70 minutes they had finished the first pass, so their lines
are not given here.

6. Before and after
===================

The following table compares the flow's figures of the trial route before
the gates were split (global route only), and of layouts A and B on
extracted wires. Slack is in ps.

==============================  ============  ============  ============
Figure                          trial         A             B
==============================  ============  ============  ============
setup WNS, SS                   -78.9         +42.0         +57.6
hold WNS, SS                    +19.3         +20.0         +14.9
hold WNS, FF                    +10.0         -11.2         +6.2
hold TNS, FF                    0             -31.2         0
global route, edges over        71            51            21
router violations               -             35            0
markers not counted             -             1,320         0
cell area, um2                  -             16,197        16,540
buffers before SRAM inputs      -             4,029         3,493
==============================  ============  ============  ============

In layout A four SRAM write-data inputs of bank 11 missed hold at FF by up
to 11.2 ps after extraction::

  u_banks.g_bank[11].u_bank.u_macro/wd_in[49] (fakeram_256x64)
    290.2  279.0  -11.2 (VIOLATED)

Layout B closed them with the SRAM hold reserve. Its placement differs
from A's by the wider gap between SRAM pairs, and it needed fewer buffers
before the SRAM inputs.

7. RTL
======

The fill buffer's clock gates take ``load_next`` and ``load_head`` from
``fill_valid`` through three levels of logic, after the port's 550 ps
budget, and the gates must be clocked ahead of their 521 registers. The
flow closes this only by splitting the gates, and it remains the worst
setup path of the top (+57.6 ps). Registering ``fill_valid`` before the
enables, or gating each 64-bit word of the line separately, would remove
it.

8. Not checked
==============

DRC, LVS, power, the drop judged by sign-off and the top's flat timing
were not run, and the audits of exceptions, constrained, clocks and sdc
had not finished. The SRAM and partition powers of the flow's drop figure are
estimates, not the workload's.
