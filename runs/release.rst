..
   ============================================================================
   release.rst : release 1.0 of revisions A and B
   ============================================================================

=======================================
Run: release 1.0, revisions A and B
=======================================

1. Run
======

Release 1.0 delivers two revisions of the block from one commit:

* revision A, the RTL in ``rtl/``, laid out by ``make final-front
  abstract-front final-top``;
* revision B, revision A with ECO 1 (the collapse guard in ``txu_lod``)
  and ECO 2 (the scheduler's age override), made by ``make rev-b`` from
  the patches in ``eco/`` and laid out as scripted ECO stages on revision
  A's routed partition (``make eco1-front eco2-front abstract-front-rev-b
  final-top-rev-b``). Its top is revision A's routed top with revision B's
  partition views and GDS; the partition's pins do not change.

Every figure below comes from one run on commit 626d3aa, on a machine whose
``build/`` folder started empty:

1. the layouts of both revisions from the committed files::

     make final-front abstract-front NUM_CORES=8
     make final-top images NUM_CORES=8            # beside the next line
     make eco1-front eco2-front abstract-front-rev-b NUM_CORES=8
     make final-top-rev-b NUM_CORES=8

   in 562 s in all. The layout pictures in ``doc/images/`` came out equal
   to the committed ones, and ``make final-top-rev-b`` found revision B's
   top DEF equal to revision A's byte for byte, as it requires;

2. ``make signoff RELEASE=1``, which found the layouts current and ran the
   sign-off command with ``--release`` on each of the four levels, the
   project's own checks on both revisions, flat timing and the hand-off
   views (step times in section 4).

The release runs cannot also record figures, so revision B's top, whose
figures were not yet in ``runs/signoff.csv``, had them written first by
two partial runs of the same configuration with ``--record``
(``--only bench,size,placement,exceptions,slack,power,routing,constrained``,
then ``--only power`` once the partition's run existed for it to read).

2. Verdicts
===========

Each level was run whole with ``--release`` (``signoff run
signoff/NAME.toml -j 8 --release``, out ``build/signoff/NAME``), partitions
first, since each top's ``levels`` check reads its partition's run. The
verdicts are given in the following table.

======================  ========  =========  ==========================  =======  =======
Configuration           Revision  Level      Verdict                     Passed   Minutes
======================  ========  =========  ==========================  =======  =======
``txu_front``           A         partition  SIGNOFF PASS                27       15.3
``txu_front_rev_b``     B         partition  SIGNOFF PASS                28       13.8
``bayfield_txu``        A         top        SIGNOFF PASS                30       39.3
``bayfield_txu_rev_b``  B         top        SIGNOFF PASS                30       40.3
======================  ========  =========  ==========================  =======  =======

Not applicable, by the command's own reasons: ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is listed), ``faults`` (no
fault is listed), ``frozen`` at revision A's levels and at revision B's top
(the configuration freezes nothing; revision B's top DEF is revision A's
file), and ``macros``, ``levels`` and ``goals`` at the partitions (no
macro, no hardened block, no bounded goal). Revision B's partition passed
``frozen`` against the ECO 1 layout. The
project's pending list holds one row, the global-route overflow of section
5, which no release run failed on.

3. Figures against the targets
==============================

Slack is in ps, at the corner named, in mode ``func``; hold is the worst
over SS, TT and FF. Throughput is the sign-off bench's sustained all-hit
workload.

=================================  ==============  ==========  ==========  ==========  ==========
Target                             Limit           Front A     Front B     Top A       Top B
=================================  ==============  ==========  ==========  ==========  ==========
setup, SS                          at least 0      +38.4       +38.3       +73.7       +73.7
setup, TT                          at least 0      +268.3      +268.4      +166.5      +166.5
setup, FF                          at least 0      +326.4      +325.2      +220.3      +220.3
hold, worst corner (FF)            at least 0      +7.6        +7.1        +8.4        +8.4
shift setup, SS                    at least 0      +5,560.1    +5,559.4    +5,515.3    +5,515.3
static IR drop, worst net          0.5% / 2.5%     0.078%      0.078%      1.42%       1.42%
power on the workload, TT (mW)     -               13.4        13.6        169.7       170.0
sustained workload, cycles a quad  at most 2.0     1.921       1.895       1.921       1.895
synthesized cells                  -               48,080      48,253      69,059      69,059
DRC and router violations          none            0, 0        0, 0        0, 0        0, 0
=================================  ==============  ==========  ==========  ==========  ==========

The drop limit is 0.5% in the partition and 2.5% at the top. The top's
cell count is its own level's: ``txu_front`` is a hardened block there.
The top's slack is timed with the partition's Liberty views; flat timing
across both levels (``make flat-timing``, on this run's exports) passed in
every mode and corner for revision A, and for revision B (worst setup +35.1 ps at SS and hold +7.0 ps at FF, both inside the partition, against +36.6 and +7.6 ps in revision A).

The ECOs' size is counted by ``scripts/eco_count.py`` against revision A's
routed partition (section 5 of the ECO flow run):

=====  ================================  ========  ========  ========  ===========
ECO    Change                            Added     Removed   Moved     Share
=====  ================================  ========  ========  ========  ===========
1      collapse guard in ``txu_lod``     122       27        0         0.23%
2      age override in the scheduler     242       4         2         0.39%
=====  ================================  ========  ========  ========  ===========

The limit is 1.5% of the instances for each ECO. Both change the partition
alone. Pins, outline, macros and the 521 clock-tree cells are unchanged,
and ECO 2's three new flip-flops sit on existing clock leaves and on scan
chain 2, which grows to 1,371 flip-flops. Each routed netlist is proved
equal to its patched RTL by the equivalence checker, every point proved,
exit 0 (``make equiv-eco1-front``, ``make equiv-eco2-front``, in this
run).

4. Own checks and step times
============================

``make signoff RELEASE=1`` took 148 minutes (148 min 19 s of wall time,
894 minutes of CPU) after the 562 s of layout, so 158 minutes from an
empty ``build/`` folder on this machine. Its own checks, from the step
summary, are given in the following table; every one passed.

=====================================  ===============================================  ============
Step                                   Result                                           Seconds
=====================================  ===============================================  ============
``equiv_eco1``, ``equiv_eco2``         ECO 1 and revision B routed netlists equal to    16, 14
                                       their patched RTL, exit 0
``scan_front_a``, ``scan_top_a``       scan flush, 8 of 8 partition and 16 of 16 top    4, 10
                                       chains, revision A
``scan_front_b``, ``scan_top_b``       the same on revision B (partition chain 2 at     4, 10
                                       1,371, top chain 2 at 2,024)
``reset_x_a``, ``reset_x_b``           four-state reset, RTL                            1, 0
``reset_x_net_a``, ``reset_x_net_b``   four-state reset, both final netlists            5, 6
``select_loop_a``, ``select_loop_b``   select loop at SS: +128.4 and +90.5 ps           1, 1
``hit_latency_a``, ``hit_latency_b``   36 of 36 runs each, every timed beat 6 cycles    1,732, 1,623
``vt_front_a``, ``vt_front_b``,        SLVT share 2.0%, 2.4% and 4.1% (limit 32%)       4, 3, 8
``vt_top``
``floorplan_top``                      starting utilization and scan balance            6
``flat_timing_a``, ``flat_timing_b``   flat timing of both levels, every mode and       29, 31
                                       corner passed
``views_a``, ``views_b``               hand-off views of each revision, every           304, 311
                                       read-back passed
=====================================  ===============================================  ============

The select-loop, flat-timing and views steps read the exports of the
sign-off runs just made. ``make views-bad`` (the read-back's damaged-copy
cases) was not part of this run; it was run on revision A's views (the
views record).

5. What was not run, and what stays open
========================================

* Global routing of both revision A layouts, and so of revision B's top,
  ends with edges over capacity: 10 in the partition and 48 at the top,
  one track each, while detailed routing is clean (the congestion record).
  It stands in the pending list; no sign-off check fails on it.
* Two mutants survive at the top in both revisions (the ``mutants`` check
  passes above its bar), argued unobservable at the ports without a
  complete proof (the testbench record, section 4).
* The hold slack inside the partition at FF is +7.6 ps in revision A and
  +7.1 ps in revision B, under the flow's own 10 ps margin; sign-off's bar
  is 0.
* ECO 1 alone (revision A with ECO 1) is not a delivered revision: its
  layout was proved equal to its RTL but not signed off whole.
* The sign-off's SPEF has one process corner, so the SS, TT and FF
  parasitics in the views are one file.
* The rebuild here started from an empty ``build/`` folder in a checkout
  that held the commits of this release, not in a fresh clone; a fresh
  clone of commit 2178efe earlier gave the same layouts.
