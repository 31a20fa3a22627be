..
   ============================================================================
   release_1_1.rst : release 1.1 of revisions A and B
   ============================================================================

=======================================
Run: release 1.1, revisions A and B
=======================================

1. Run
======

Release 1.1 delivers the same two revisions as release 1.0, laid out with
the hold repair of the hold record: scan chains stitched again by clock
leaf after the tree, HB delay cells for hold repair, hold margins of 4 and
3 ps, and the SRAMs clocked higher in the register tree. Function, pins,
outline and die are those of release 1.0. Revision A with ECO 1 alone is
laid out and signed off whole as well, at both levels.

``make signoff RELEASE=1`` ran on commit 53619b3 with a ``build/`` folder
that started empty, with ``SIGNOFF_JOBS=12``, and took 191 minutes
on this machine (15 cores). It laid out both revisions and ECO 1 alone
(``layout_a`` in 263 s, ``layout_b`` in 230 s), counted the hold buffers
and the clock trees, ran the project's own checks, and ran the sign-off
command on the six configurations, partitions first. The figures of
``runs/signoff.csv`` that the release bars compare were written before
the run by partial runs with ``--record`` on the same layouts, except
revision B's top power, which needs revision B's partition run and was
recorded from this run's partition (commit 6cfeb11) before the top's run
began.

2. Verdicts
===========

The verdicts are given in the following table. The four configurations
of the release were run with ``--release``. ECO 1's two were run whole
without it, because their testbench rows stand open (section 5).

=========================  ===============  =========  =====================  =======  =======
Configuration              Revision         Level      Verdict                Passed   Minutes
=========================  ===============  =========  =====================  =======  =======
``txu_front``              A                partition  SIGNOFF PASS           27       10.7
``txu_front_eco1``         A with ECO 1     partition  SIGNOFF OPEN           24       10.1
``txu_front_rev_b``        B                partition  SIGNOFF PASS           28       9.6
``bayfield_txu``           A                top        SIGNOFF PASS           30       38.7
``bayfield_txu_rev_a1``    A with ECO 1     top        SIGNOFF OPEN           25       37.4
``bayfield_txu_rev_b``     B                top        SIGNOFF PASS           30       38.2
=========================  ===============  =========  =====================  =======  =======

3. Figures
==========

Slack is in ps, in mode ``func`` unless named. Power is on the sustained
workload at TT, and at the top it counts the SRAMs and the partition.

=================================  ===========  ==========  ==========  ==========  ==========  ==========
Figure                             Limit        Front A     Front A1    Front B     Top A       Top B
=================================  ===========  ==========  ==========  ==========  ==========  ==========
setup, SS                          at least 0   +33.1       +33.2       +33.2       +61.6       +61.6
setup, TT                          at least 0   +211.5      +211.1      +211.6      +175.9      +175.9
setup, FF                          at least 0   +264.2      +262.9      +263.4      +229.2      +229.2
hold, SS                           at least 0   +24.5       +24.5       +24.5       +14.7       +14.7
hold, TT                           at least 0   +12.9       +12.9       +12.9       +11.3       +11.3
hold, FF                           at least 0   +7.0        +7.0        +7.0        +6.0        +6.0
shift setup, SS                    at least 0   +5,542.3    +5,541.7    +5,542.6    +5,477.7    +5,477.7
static IR drop, worst net          0.5%, 2.5%   0.082%      0.082%      0.082%      1.41%       1.41%
power, TT, mW                      .            12.96       12.98       13.15       167.87      168.16
standard-cell area, um2            .            8,468       8,478       8,498       14,976      14,976
sustained workload, cycles a quad  at most 2.0  1.921       1.921       1.895       1.921       1.895
DRC and router violations          none         0, 0        0, 0        0, 0        0, 0        0, 0
=================================  ===========  ==========  ==========  ==========  ==========  ==========

The top with ECO 1 alone has the figures of the top of revision A, apart
from its power (167.88 mW). Its layout is revision A's top with ECO 1's
partition views and GDS, whose LEF is revision A's file.

The ECOs' size is counted by ``scripts/eco_count.py`` against revision
A's routed partition of this release:

=====  ================================  ========  ========  ========  ===========
ECO    Change                            Added     Removed   Moved     Share
=====  ================================  ========  ========  ========  ===========
1      collapse guard in ``txu_lod``     121       28        0         0.26%
2      age override in the scheduler     214       8         2         0.40%
=====  ================================  ========  ========  ========  ===========

The limit is 1.5% of the instances for each ECO. Pins, outline, macros and
the 521 clock-tree cells are unchanged. ECO 2's three new flip-flops sit
on an existing clock leaf (``clknet_leaf_35_clk``) and on scan chain 2,
which grows to 1,371 flip-flops. Each routed netlist was proved equal to
its patched RTL by the equivalence checker, every point proved, exit 0
(``equiv_eco1`` and ``equiv_eco2`` below).

The select loop keeps +127.0 ps at SS in revision A and +79.2 ps in
revision B (+128.4 and +90.5 ps in release 1.0).

4. Own checks and step times
============================

All 34 steps of the run passed. The ``hit_latency`` steps ran 36 runs
each, with every timed beat at 6 cycles. The ``views_bad`` steps saw every
damaged copy of each revision's views rejected. ``flat_timing_b`` found
setup +31.3 ps at SS and hold +6.0 ps at FF for revision B. The ECO 1
sign-off steps pass as steps because an open verdict exits 0. The steps
are given in the following table, from the run's step summary.

===============================  ======  =======
Step                             Result  Seconds
===============================  ======  =======
``layout_a``                     pass    263
``layout_b``                     pass    230
``hold_buffers``                 pass    2
``clock_report``                 pass    5
``equiv_eco1``                   pass    12
``equiv_eco2``                   pass    13
``scan_front_a``                 pass    4
``scan_top_a``                   pass    11
``scan_front_b``                 pass    6
``scan_top_b``                   pass    16
``reset_x_a``                    pass    0
``reset_x_b``                    pass    0
``reset_x_net_a``                pass    6
``reset_x_net_b``                pass    4
``signoff_txu_front``            pass    643
``signoff_txu_front_eco1``       pass    604
``hit_latency_a``                pass    1,687
``signoff_txu_front_rev_b``      pass    577
``select_loop_a``                pass    1
``select_loop_b``                pass    1
``hit_latency_b``                pass    1,569
``vt_front_a``                   pass    4
``vt_front_b``                   pass    4
``vt_top``                       pass    6
``floorplan_top``                pass    8
``signoff_bayfield_txu``         pass    2,321
``flat_timing_a``                pass    28
``views_a``                      pass    292
``views_bad_a``                  pass    59
``signoff_bayfield_txu_rev_a1``  pass    2,245
``signoff_bayfield_txu_rev_b``   pass    2,291
``flat_timing_b``                pass    27
``views_b``                      pass    288
``views_bad_b``                  pass    62
===============================  ======  =======

5. Open
=======

* Global-route overflow: 16 edges in the partition and 60 at the top, in
  ``signoff/pending`` (runs/congestion.rst, section 5).
* ECO 1 alone: the testbench is locked and knows revisions A and B only.
  Under ``+revision=b`` its directed run checks ECO 2's age override as
  well, and fails on the layout with ECO 1 alone (heads waited 15 cycles
  against the bound of 4). The coverage, mutant and gate-level runs repeat
  that run. These four checks of both ECO 1 configurations stand in
  ``signoff/pending``. Every other check of both passed.
* The top with ECO 1 alone also shows ``levels`` open, because its
  partition's run is open. That is the command's own rule for a level
  whose block is open.
* The top's clock tree is longer than in release 1.0 (the hold record,
  section 3).

6. Pictures
===========

``make images`` in this run drew ``doc/images/txu_front_units.png``, the
placed partition with its cells coloured by unit and wires hidden, beside
the top's ``doc/images/bayfield_txu_units.png``. The colours of the
partition's picture are given in the following table.

===============  ======
Unit             Colour
===============  ======
``u_addrgen``    red
``u_lod``        green
``u_merge``      yellow
``u_regfile``    blue
``u_sched``      orange
===============  ======

.. image:: ../doc/images/txu_front_units.png

The congestion maps of both levels are in the congestion record,
section 5.
