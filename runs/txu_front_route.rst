..
   ============================================================================
   txu_front_route.rst : partition clock tree, routing and sign-off timing
   ============================================================================

=============================================
Run: txu_front clock tree, routing and views
=============================================

1. Run
======

The partition was taken from its placed database through the clock tree,
timing repair, global and detailed routing and fill to a GDS, a final DEF
and its abstract views (``make final-front abstract-front NUM_CORES=8``,
RTL of commit d278918, layout flow of commit 494588d).
Timing is repaired at SS and FF together with 10 ps of hold margin, and
the constraints are read again once the tree is built, so that the port
budgets count from the mean clock arrival. Signals route on M2 to M7 with
clock trunks on M5 to M7.

The sign-off timing and electrical checks were then run on the final DEF::

  signoff run signoff/txu_front.toml --only slack,electrical,clocks,sdc,
    constrained,exceptions,placement,routing,antenna,grid
    --out build/signoff/front_timing

Three layouts were made. The following table names them.

=======  ==================  =======================================================
Layout   Outline, um         Change
=======  ==================  =======================================================
A        68.904 x 172.260    first pass, platform grid (M5 and M6 at 5.4 um)
B        68.904 x 172.260    denser grid (M5 1.8 um, M6 2.7 um, M7 5.4 um)
C        65.880 x 180.360    M5 at 1.35 um, select loop reserve, new outline
=======  ==================  =======================================================

The outline of C changed because the top was synthesized again with its
tag, miss and fill units, and the partition's height follows the top's core
(``flow/outline.py``). Its cells are the same 47,967 of synthesis.

2. Stage times
==============

The following table gives the wall time of each stage of layout C on 8
threads.

=====================================  =========
Stage                                  Time, s
=====================================  =========
clock tree and repair                  24
global route and repair                18
detailed route                         14
fill cells                             1
final report and extraction            9
GDS merge                              19
three timing views and the LEF         about 20
=====================================  =========

From the floorplan to the views the chain takes about 3 minutes. Global and
detailed routing were run a second time from the same tree database in
another folder, and both wrote the same database to the byte (SHA-1
51d59567 and a4c7c9ff). A later rerun from the floorplan, after edits to
comments alone, gave the signed-off DEF and the three timing views to the
byte. The sign-off command took 19 minutes for each of
layouts B and C, most of it in the audits of the constraints, while another
sign-off ran on the machine.

3. Results
==========

The following table gives the flow's own figures of layout C on extracted
wires, and those of sign-off for layouts B and C. Slack is in ps.

==============================  ============  ============  ============
Figure                          C, flow       B, sign-off   C, sign-off
==============================  ============  ============  ============
setup WNS, SS                   +17.6         +34.6         +28.6
setup WNS, TT                   -             +291.1        +288.5
setup WNS, FF                   +186.8        +323.5        +324.3
hold WNS, SS                    +17.9         +22.6         +18.6
hold WNS, TT                    -             +14.3         +11.2
hold WNS, FF                    +5.9          +7.9          +6.3
TNS, setup and hold             0             0             0
select loop slack, SS           +108.6        -             +119.3
clock latency, SS               233 to 248    227.8 mean    227.3 mean
clock skew                      14.6          16.1          19.2
global route overflow           0             -             -
router violations               0             0             0
placed cells                    -             61,540        61,671
cell area, um2                  9,107         9,048         9,049
utilization                     80%           80.2%         80.2%
supply drop, VDD and VSS        0.40%, 0.45%  -             -
==============================  ============  ============  ============

The worst setup path at SS runs from ``u_lod.stage2_length_x[1]`` to
``u_lod.stage3_lod_raw[3]`` through 25 gates, and the worst hold path at FF
from ``u_addrgen.beat_weight[57]`` to ``u_merge.compare_weight_q[42]``.
The clock latency of the flow is the tree builder's range at SS (CTS-0901),
and sign-off's is the mean arrival at the registers. In layout C the mean
arrival is 168.2 ps at TT and 135.6 ps at FF. The flow's cell area counts
the tap cells, and sign-off's does not. Global routing left 14 gcell edges
over the adjusted capacity, all with free tracks.

4. Diagnosis and fixes
======================

4.1 Supply drop
---------------

Sign-off does not judge the drop in this set of checks, so the final report
analyses it, fed at the M7 straps as the top will feed them. Layout A, on
the platform's pitches, dropped 1.20% of VDD against the 0.5% limit::

  Net              : VDD
  Corner           : slow
  Total power      : 4.46e-02 W
  Worstcase IR drop: 7.59e-03 V
  Percentage drop  : 1.20 %

The current of each rail reaches M5 through one-cut stacks of V2 to V4,
about 46 ohms each, and these carried up to 0.11 mA. Grids were compared on
the routed database of A, with the following results.

==========  ==========  ==========  ==========
M5 pitch    M6 pitch    M7 pitch    Drop, %
==========  ==========  ==========  ==========
5.4         5.4         10.8        1.20
2.7         5.4         10.8        0.73
2.7         2.7         5.4         0.55
1.8         2.7         5.4         0.44
1.35        2.7         5.4         0.38
==========  ==========  ==========  ==========

Layout C uses the last row, with VDD and VSS at 0.40% and 0.45% after its
own placement. The grid still ends on M7, and its M7 straps (0.544 um at
5.4 um) are the partition's supply pins. Routing stayed clean.

4.2 Select loop
---------------

ECO 2 needs 100 ps of the period spare in the scheduler's select loop.
Layout B left 30.5 ps on the loop at SS, on this path of 27 cells::

  Startpoint: u_sched.head_q[12]$_SDFFE_PP0P_
  Endpoint:   u_sched.head_count_q[13]$_SDFFE_PP0P_
  1152.0   data arrival time
    30.5   slack (MET)

The loop's registers (``u_sched.head_*``, ``select_*``, ``pending_q*``,
``occupied_q*``) are now repaired against 130 ps of setup uncertainty up to
global routing, where the constraints return to the SDC's 30 ps before they
are written. On the outline of C with the 1.8 um grid, a reserve of 100 ps
took the loop only to +87.9 ps at global route. With 130 ps it reached +115.8 ps at global route
and +108.6 ps after extraction, for 0.35% more cell area than that run.
Read with sign-off's parasitics and constraints, the loop keeps +119.3 ps,
on a path of 16 cells from ``u_sched.head_fetch_q[52]`` to
``u_sched.head_fetch_q[62]``. The margin holds only while the flow keeps
the reserve, so the RTL should still register the next group's size, as
the trial placement found.

4.3 Hold
--------

In layout C the tree and repair added 8,750 hold buffers, and global
routing 807 more. In layout A, 5,660 of the 7,975 buffers after the tree
drove scan inputs, whose chain links have no logic between a flop's QN and
the next SI. The buffers brought the area from
73% to 80% of the core, which still routed with no violation.

5. Sign-off
===========

Layouts B and C passed every check that was run. The following lines are
from the report of C.

::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 31 s
  PASS  grid         7 of 7 items passed, 81 s
  PASS  electrical   13 of 13 items passed, 395 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        30 of 30 items passed, 397 s
  PASS  routing      6 of 6 items passed, 674 s
          note: nets with a non-default rule were held to the LEF's spacing,
          not to that rule's
  PASS  exceptions   3 of 3 items passed, 1125 s
  PASS  constrained  19 of 19 items passed, 1126 s
  PASS  clocks       10 of 10 items passed, 1126 s
  PASS  sdc          20 of 20 items passed, 1127 s

No line failed, so no constraint or limit was changed. The fanout note
stands because neither the libraries nor the SDC set a fanout limit.

6. Not checked
==============

The drop was not judged by sign-off (ir and power were not run), and the
drop figures above come from the flow's default activity at SS, not from
the workload. DRC, LVS, equivalence of the routed netlist and the top's
flat timing were not run. The abstract views were written but not yet read
by the top.
