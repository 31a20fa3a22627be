..
   ============================================================================
   release_1_2.rst : release 1.2 of revisions A and B
   ============================================================================

=======================================
Run: release 1.2, revisions A and B
=======================================

1. Run
======

Release 1.2 delivers the same two revisions as release 1.1 with a clock
gate in front of each of the 20 SRAM macros (specification, section 10.1;
power record of release 1.2) and the output queue read through a copy of
its head in each slot (congestion record, section 6). Function, ports,
cycle timing, pins, outline and die are those of release 1.1. Revision A
with ECO 1 alone is laid out and signed off whole as well, at both levels.

``make signoff RELEASE=1`` ran on commit 65a6a31 in a clone whose
``build/`` folder started empty, with ``SIGNOFF_JOBS=12``, on this machine
(15 cores), with other work on the machine for its first hour. It laid
out both revisions and ECO 1 alone (``layout_a`` in 538 s, ``layout_b`` in
425 s), counted the hold buffers and the clock trees, ran the project's
own checks, and ran the sign-off command on the configurations, the three
partitions side by side and then the tops one at a time. It was stopped
after 292 minutes, during revision B's top sign-off, because the
working session had to end; the tops took 72 and 84 minutes each, against
39 and 37 in release 1.1, most of it in the timing group. This is not yet
a release run: revision B's top and the steps after it did not finish,
and one own check failed (section 4). The figures of ``runs/signoff.csv`` that the
release bars compare were written before the run by partial runs with
``--record`` on layouts of the same commits' flow; the ``record`` check of
each release configuration found every figure within its bound.

2. Verdicts
===========

The verdicts are given in the following table. The four configurations
of the release were run with ``--release``. ECO 1's two were run whole
without it, because their testbench rows stand open (section 5).

=========================  ===============  =========  =====================  =======  =======  =======
Configuration              Revision         Level      Verdict                Passed   Open     Minutes
=========================  ===============  =========  =====================  =======  =======  =======
``txu_front``              A                partition  SIGNOFF PASS           27       0        55.9
``txu_front_eco1``         A with ECO 1     partition  SIGNOFF OPEN           24       4        53.8
``txu_front_rev_b``        B                partition  SIGNOFF PASS           28       0        56.3
``bayfield_txu``           A                top        SIGNOFF PASS           30       0        71.5
``bayfield_txu_rev_a1``    A with ECO 1     top        SIGNOFF OPEN           25       5        83.8
``bayfield_txu_rev_b``     B                top        not finished           .        .        .
=========================  ===============  =========  =====================  =======  =======  =======

The last line of each sign-off run, as the run printed it::

    SIGNOFF PASS txu_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN txu_front_eco1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS txu_front_rev_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bayfield_txu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN bayfield_txu_rev_a1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

Revision B's top was still in its sign-off when the run was stopped, so
its verdict, and the steps after it (revision B's power groups, flat
timing and views), are not in this run. Its figures in runs/signoff.csv
come from partial runs with ``--record`` on the same layout (commit
bb19c48): setup +62.0 ps at SS, hold +5.7 ps at worst, 132.40 mW.

3. Figures
==========

Slack is in ps, in mode ``func`` unless named. Power is on the sustained
workload at TT, and at the top it counts the SRAMs and the partition.

=================================  ===========  =============  =============  =============  =============  =============
Figure                             Limit        Front A        Front A1       Front B        Top A          Top B
=================================  ===========  =============  =============  =============  =============  =============
setup, SS                          at least 0   +33.1          +33.2          +33.2          +62.0          .
setup, TT                          at least 0   +211.5         +211.1         +211.6         +168.5         .
setup, FF                          at least 0   +264.2         +262.9         +263.4         +220.2         .
hold, SS                           at least 0   +24.5          +24.5          +24.5          +18.2          .
hold, TT                           at least 0   +12.9          +12.9          +12.9          +14.0          .
hold, FF                           at least 0   +7.0           +7.0           +7.0           +5.7           .
shift setup, SS                    at least 0   +5,542.3       +5,541.7       +5,542.6       +5,503.6       .
static IR drop, worst net          0.5%, 2.5%   0.082%         0.082%         0.082%         1.15%          .
power, TT, mW                      .            12.96          12.98          13.15          131.92         .
standard-cell area, um2            .            8,468          8,478          8,498          14,845         .
clock insertion / skew, SS, ps     .            234.5 / 19.4   234.6 / 19.3   234.7 / 19.3   414.0 / 56.1   .
sustained workload, cycles a quad  at most 2.0  1.921          1.921          1.895          1.921          .
DRC and router violations          none         0, 0           0, 0           0, 0           0, 0           .
=================================  ===========  =============  =============  =============  =============  =============

Revision B's top column is empty because its run did not finish; the top
with ECO 1 alone has the figures of the top of revision A, apart from its
power (131.94 mW).

The top with ECO 1 alone has the layout of revision A's top with ECO 1's
partition views and GDS, whose LEF is revision A's file. The top's clock
tree comes out 20.5 ps shorter than in release 1.1 at SS (414.0 against
434.5 ps) with more skew between registers (56.1 against 42.3 ps); the
port skew stays within its limit (27.9 ps against 50).

The partitions' layouts are those of release 1.1, and so are their
figures. The ECOs' size is counted by ``scripts/eco_count.py`` against
revision A's routed partition:

=====  ================================  ========  ========  ========  ===========
ECO    Change                            Added     Removed   Moved     Share
=====  ================================  ========  ========  ========  ===========
1      collapse guard in ``txu_lod``     121       28        0         0.26%
2      age override in the scheduler     214       8         2         0.40%
=====  ================================  ========  ========  ========  ===========

The limit is 1.5% of the instances for each ECO. Pins, outline, macros and
the clock tree are unchanged. ECO 2's three new flip-flops sit on an
existing clock leaf and on scan chain 2. Each routed netlist was proved
equal to its patched RTL by the equivalence checker, every point proved,
exit 0 (``equiv_eco1`` and ``equiv_eco2`` below). The select loop keeps
+127.0 ps at SS in revision A and +79.2 ps in revision B, as in release
1.1.

The SRAM gate enables are timed by the clock-gating check of each gate
(``gate_timing``): in ``func`` the data gates keep +122.4 ps of setup at
SS and +173.8 ps of hold at FF, and the tag gates +229.3 and +114.6 ps; in
``shift`` every enable is held low through ``scan_en`` and has no timed
path.

4. Own checks and step times
============================

Of the 39 steps that ended before the run was stopped, all but one passed. The ``floorplan_top`` step failed.
It ran ``scripts/check_floorplan.py`` on the top's placed DEF, and its
``scan_enable`` item failed on the 20 SRAM clock gates, whose test enables
are tied low by design (specification, section 10.1), where the check
asked every ``SE`` pin to hang on ``scan_en``; its other 13 items passed.
The check, written before the gates, was at fault, not the layout. Commit
d6a9312 makes it require the SRAM gates' test enables tied low instead,
adds ``tests/floorplan_gate_bad.sh``, which moves bank 6's gate onto a
flip-flop's scan enable net in a copy of the DEF and passes only when the
check fails and names that gate, and adds that case as a step of ``make
signoff``. After the run, the corrected check ran by itself on this run's
placed top DEF and passed all 14 items (``scan_enable``: 20,082 enable
pins on ``scan_en``, 20 SRAM gates' test enables tied low), and the bad
case failed the check as it should. ``make signoff`` itself therefore
ended with a failed step, and no release run has yet passed every own
check from one commit.

The ``hit_latency`` steps ran 36 runs each, with every timed beat at 6
cycles; most of their 59 and 48 minutes went into one compiler process
building the RTL bench (28 and 26 minutes in release 1.1). The
``views_bad`` steps saw every damaged copy of each revision's views
rejected. The ECO 1 sign-off steps pass as steps because an open verdict
exits 0. The steps are given in the following table, from the run's step
summary.

===============================  ======  =======
Step                             Result  Seconds
===============================  ======  =======
``layout_a``                     pass    538
``layout_b``                     pass    425
``hold_buffers``                 pass    4
``clock_report``                 pass    14
``equiv_eco1``                   pass    39
``equiv_eco2``                   pass    34
``scan_front_a``                 pass    14
``scan_top_a``                   pass    32
``scan_front_b``                 pass    13
``scan_top_b``                   pass    34
``reset_x_a``                    pass    1
``reset_x_b``                    pass    0
``reset_x_net_a``                pass    12
``reset_x_net_b``                pass    10
``sram_gates_a``                 pass    13
``sram_gates_b``                 pass    12
``sram_gates_bad``               pass    21
``gate_timing``                  pass    21
``gating_a``                     pass    3
``gating_b``                     pass    3
``gating_bad``                   pass    11
``gate_assert_bad``              pass    5
``signoff_txu_front_eco1``       pass    3,227
``signoff_txu_front``            pass    3,356
``signoff_txu_front_rev_b``      pass    3,380
``select_loop_a``                pass    3
``select_loop_b``                pass    2
``hit_latency_a``                pass    3,530
``hit_latency_b``                pass    2,897
``vt_front_a``                   pass    7
``vt_front_b``                   pass    7
``vt_top``                       pass    12
``floorplan_top``                fail    14
``signoff_bayfield_txu``         pass    4,287
``power_groups_a``               pass    17
``flat_timing_a``                pass    66
``views_a``                      pass    774
``views_bad_a``                  pass    141
``signoff_bayfield_txu_rev_a1``  pass    5,029
===============================  ======  =======

5. Open
=======

* Global-route overflow: 16 edges in the partition and 19 at the top (60
  in release 1.1), in ``signoff/pending`` (congestion record, section 6).
  Detailed routing is clean at both levels.
* SRAM clock arrival: 6 of the 20 macros are clocked within 10 ps of
  release 1.1 at SS, the others up to 32.1 ps earlier, in
  ``signoff/pending`` (power record, sections 5 to 7). Timing and the hold
  buffers are met.
* ECO 1 alone: the testbench is locked and knows revisions A and B only.
  Under ``+revision=b`` its directed run checks ECO 2's age override as
  well, and fails on the layout with ECO 1 alone (heads waited 15 cycles
  against the bound of 4). The coverage, mutant and gate-level runs repeat
  that run. These four checks of both ECO 1 configurations stand in
  ``signoff/pending``. Every other check of both passed.
* The top with ECO 1 alone also shows ``levels`` open, because its
  partition's run is open. That is the command's own rule for a level
  whose block is open.
* The top's mutant 104 survives the locked testbench; the directed gating
  bench catches it (``gating_bad``, testbench record, section 9).

6. Pictures
===========

``make images`` in this run drew the pictures in ``doc/images/``: the
routed top, the placed partition and top with their cells coloured by
unit, and the congestion maps of both levels.

.. image:: ../doc/images/bayfield_txu.png
