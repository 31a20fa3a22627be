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

``make signoff RELEASE=1`` ran on commit baa733e in a clone whose
``build/`` folder started empty, with ``SIGNOFF_JOBS=12``, on this machine
(15 cores), and took 322 minutes of wall time. It laid out both revisions
and ECO 1 alone (``layout_a`` in 525 s, ``layout_b`` in 423
s), counted the hold buffers and the clock trees, ran the project's own
checks, and ran the sign-off command on the configurations, the three
partitions side by side and then the tops one at a time. The machine
also ran other work beside it: in its first hour a layout of the top (4
threads, 8 minutes), three flow trials (2 threads, 5 minutes each) and a
partial sign-off of that layout (3 jobs, 22 minutes), and in its third
hour the CI script (27 minutes). Commit baa733e differs from
the run of 65a6a31 (stopped after 292 minutes) in the
floorplan check, corrected in d6a9312 (section 4), and in the order of
the steps: the own checks on the layouts, the hit-latency bench among
them, now run beside the tops' sign-off rather than before it. The
layouts are those of 65a6a31 (their final DEFs are the same files), and
so is every figure that both runs gave.

Every step passed: 45 steps, no failure. This is release 1.2's
release run. The figures of ``runs/signoff.csv`` that the release bars
compare were written before by partial runs with ``--record`` on layouts
of the same flow; the ``record`` check of each release configuration
found every figure within its bound.

2. Verdicts
===========

The verdicts are given in the following table. The four configurations
of the release were run with ``--release``. ECO 1's two were run whole
without it, because their testbench rows stand open (section 5).

=========================  ===============  =========  =====================  =======  =======  =======
Configuration              Revision         Level      Verdict                Passed   Open     Minutes
=========================  ===============  =========  =====================  =======  =======  =======
``txu_front``              A                partition  SIGNOFF PASS           27       0        49.9
``txu_front_eco1``         A with ECO 1     partition  SIGNOFF OPEN           24       4        48.6
``txu_front_rev_b``        B                partition  SIGNOFF PASS           28       0        47.0
``bayfield_txu``           A                top        SIGNOFF PASS           30       0        90.2
``bayfield_txu_rev_a1``    A with ECO 1     top        SIGNOFF OPEN           25       5        80.0
``bayfield_txu_rev_b``     B                top        SIGNOFF PASS           30       0        73.5
=========================  ===============  =========  =====================  =======  =======  =======

The last line of each sign-off run, as the run printed it::

    SIGNOFF PASS txu_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN txu_front_eco1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS txu_front_rev_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bayfield_txu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN bayfield_txu_rev_a1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bayfield_txu_rev_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Figures
==========

Slack is in ps, in mode ``func`` unless named. Power is on the sustained
workload at TT, and at the top it counts the SRAMs and the partition.

=================================  ===========  =============  =============  =============  =============  =============
Figure                             Limit        Front A        Front A1       Front B        Top A          Top B
=================================  ===========  =============  =============  =============  =============  =============
setup, SS                          at least 0   +33.1          +33.2          +33.2          +62.0          +62.0
setup, TT                          at least 0   +211.5         +211.1         +211.6         +168.5         +168.5
setup, FF                          at least 0   +264.2         +262.9         +263.4         +220.2         +220.2
hold, SS                           at least 0   +24.5          +24.5          +24.5          +18.2          +18.2
hold, TT                           at least 0   +12.9          +12.9          +12.9          +14.0          +14.0
hold, FF                           at least 0   +7.0           +7.0           +7.0           +5.7           +5.7
shift setup, SS                    at least 0   +5,542.3       +5,541.7       +5,542.6       +5,503.6       +5,503.7
static IR drop, worst net          0.5%, 2.5%   0.082%         0.082%         0.082%         1.15%          1.15%
power, TT, mW                      .            12.96          12.98          13.15          131.92         132.40
standard-cell area, um2            .            8,468          8,478          8,498          14,845         14,845
clock insertion / skew, SS, ps     .            234.5 / 19.4   234.6 / 19.3   234.7 / 19.3   414.0 / 56.1   414.0 / 56.1
sustained workload, cycles a quad  at most 2.0  1.921          1.921          1.895          1.921          1.895
DRC and router violations          none         0, 0           0, 0           0, 0           0, 0           0, 0
=================================  ===========  =============  =============  =============  =============  =============

The top with ECO 1 alone has the layout of revision A's top with ECO 1's
partition views and GDS, and its figures are those of revision A's top
apart from its power (131.94 mW). The top's clock tree comes out
20.5 ps shorter than in release 1.1 at SS (414.0 against 434.5 ps) with
more skew between registers (56.1 against 42.3 ps).

Flat timing across both levels (``make flat-timing``, the partition's
netlist and parasitics inside the top) gave +32.1 / +5.7 in revision A and
+31.3 / +5.7 in revision B, setup at SS and hold at FF, in ps.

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
path. The hold buffers number 1,866 in the partition and 4,553 at the top
(``hold_buffers``; limits 2,053 and 7,103).

Power by group (``make power-groups`` on each top's sign-off run, power
record section 3) gave 131.923 mW in revision A and 132.399 mW in revision B, each reconciled with the run's power figure to 0.0001 mW; the data macros' own Liberty power is 12.627 mW (27.8% of release 1.1's 45.36) in A and 12.722 mW (28.0%) in B.

4. Own checks and step times
============================

All 45 steps passed. The ``floorplan_top`` step ran the corrected
``scripts/check_floorplan.py`` on the top's placed DEF and passed all 14
items (``scan_enable``: 20,082 enable pins on ``scan_en``, the 20 SRAM
gates' test enables tied low), and ``floorplan_gate_bad``, which moves
bank 6's gate onto a flip-flop's scan enable net in a copy of that DEF,
saw the check fail and name that gate. The ``hit_latency`` steps ran 36
runs each, with every timed beat at 6 cycles; most of their time goes
into one compiler process building the RTL bench. The ``views_bad`` steps
saw every damaged copy of each revision's views rejected. The ECO 1
sign-off steps pass as steps because an open verdict exits 0. The steps
are given in the following table, from the run's step summary, in the
order they ended.

===============================  ======  =======
Step                             Result  Seconds
===============================  ======  =======
``layout_a``                     pass    525
``layout_b``                     pass    423
``hold_buffers``                 pass    5
``clock_report``                 pass    13
``equiv_eco1``                   pass    41
``equiv_eco2``                   pass    32
``scan_front_a``                 pass    11
``scan_top_a``                   pass    44
``scan_front_b``                 pass    15
``scan_top_b``                   pass    33
``reset_x_a``                    pass    1
``reset_x_b``                    pass    0
``reset_x_net_a``                pass    17
``reset_x_net_b``                pass    19
``sram_gates_a``                 pass    15
``sram_gates_b``                 pass    16
``sram_gates_bad``               pass    19
``gate_timing``                  pass    26
``gating_a``                     pass    3
``gating_b``                     pass    3
``gating_bad``                   pass    13
``gate_assert_bad``              pass    5
``signoff_txu_front_rev_b``      pass    2,821
``signoff_txu_front_eco1``       pass    2,916
``signoff_txu_front``            pass    2,996
``select_loop_a``                pass    4
``select_loop_b``                pass    3
``hit_latency_a``                pass    3,365
``hit_latency_b``                pass    2,813
``vt_front_a``                   pass    7
``vt_front_b``                   pass    8
``vt_top``                       pass    13
``floorplan_top``                pass    14
``floorplan_gate_bad``           pass    19
``signoff_bayfield_txu``         pass    5,410
``power_groups_a``               pass    18
``flat_timing_a``                pass    69
``views_a``                      pass    731
``views_bad_a``                  pass    124
``signoff_bayfield_txu_rev_a1``  pass    4,799
``signoff_bayfield_txu_rev_b``   pass    4,411
``power_groups_b``               pass    12
``flat_timing_b``                pass    64
``views_b``                      pass    573
``views_bad_b``                  pass    90
===============================  ======  =======

5. Open
=======

* SRAM clock arrival: in this run's layout 6 of the 20 macros are clocked
  within 10 ps of release 1.1 at SS, the others up to 32.1 ps earlier, in
  ``signoff/pending`` (power record, sections 5 to 8). Timing and the hold
  buffers are met. The delay step that the top's route stage runs since
  commit 4598ae7 brings all 20 within 10 ps (worst 8.1 ps) and passed
  sign-off's timing and electrical checks on its layout (+50.8 ps setup
  at SS, +5.7 ps hold at FF), but it is not in this run, and no whole
  sign-off of a layout with it has been made.
* Global-route overflow: 16 edges in the partition and 19 at the top (60
  in release 1.1), in ``signoff/pending`` (congestion record, section 6).
  Detailed routing is clean at both levels.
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
