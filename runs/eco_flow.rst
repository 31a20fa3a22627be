..
   ============================================================================
   eco_flow.rst : ECO 1 and ECO 2 on the routed partition
   ============================================================================

==============================================
Run: ECO 1 and ECO 2 on the routed partition
==============================================

1. Run
======

Revision A's partition was laid out to GDS in a separate work tree from
the committed flow, and both functional ECOs were then applied to its
routed database as make stages, with 4 threads::

  make final-front NUM_CORES=4
  make eco1-front eco2-front NUM_CORES=4
  make equiv-eco1-front equiv-eco2-front
  signoff run signoff/txu_front_eco1.toml  --only frozen,equiv
  signoff run signoff/txu_front_rev_b.toml --only frozen,equiv

ECO 1 starts from revision A's ``6_final.odb`` and ECO 2 from ECO 1's,
which gives revision B. Each stage took about four minutes, of which the
patch search and its simulation took one and a half. The layout of
revision A used here is the committed flow's, so the stages must be run
again on the final revision A layout.

The first ECO 1 patch wanted 96 new flops and 48 gates besides the guard,
because the floorplan's dead logic removal had taken the stage 3 and stage
4 length registers of ``txu_lod`` (192 instances), which the RTL keeps for
the collapse guard. The flow now holds them through that step (commit
4836123), and revision A must be laid out with that change before it is
frozen, or ECO 1 is no longer a gate-only change.

2. Patches
==========

ECO 1 changes 10 registers of ``txu_lod`` (``out_double``, ``out_level``
and ``out_weight``). Their cones were copied from the synthesized revision
A1 down to the routed nets of the same function. ECO 2 changes 167
registers of the select loop and adds the three ``age_q`` flops. Copying
those cones would have added about 1,800 gates, so the patch first gates
eight of the routed size compares with the override, which carries the
age override to the compares as the specification places it, and moves the
loads of two more routed nets, with their buffered copies, onto copies of
revision B's gates. The patch
sizes are given in the following table.

=======================  ==========  ==========
Figure                   ECO 1       ECO 2
=======================  ==========  ==========
changed registers        10          167
new flops                0           3
patch gates              99          98
on spare gates           11          17
routed gates removed     22          4
repair cells             12          154
nets rerouted            179         305
router violations        0           0
=======================  ==========  ==========

The three new flops joined clock leaf nets ``clknet_leaf_42_clk`` (two)
and ``clknet_leaf_35_clk``, each after the nearest ``head_size_q`` flop of
its chain. The scan flush on revision B's routed netlist passed on all 8
chains, two of which are now 1,370 and 1,369 flops long.

3. Instance count and frozen parts
==================================

``scripts/eco_count.py`` compared each result with its start. Fill is
counted apart, because every ECO takes it out and places it again. The
counts are given in the following table.

=======================  ==========  ==========
Figure                   ECO 1       ECO 2
=======================  ==========  ==========
instances at start       63,423      63,501
added                    100         216
removed                  22          4
resized                  0           0
moved                    0           0
changed, share           0.19%       0.35%
limit                    1.5%        1.5%
=======================  ==========  ==========

Pins, the 487 clock cells with their places and sinks, and the chains
passed in both. The frozen check of sign-off agreed::

  PASS  frozen       5 of 5 items passed, 197 s          (ECO 1)
  PASS  frozen       6 of 6 items passed, 214 s          (ECO 2)
          pass clock_tree: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: clock_tree: frozen.except allows 3 changes
  figures: cells_added=216 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=626

The three allowed changes are the new ``age_q`` flops on the clock tree.
ECO 1 gave ``cells_added=100 cells_removed=22`` and no resized or moved
cell.

4. Equivalence and timing
=========================

Each routed netlist was proved equal to its patched RTL by the project's
equivalence recipe, with no difference on 560 compare points each, and
sign-off's ``equiv`` group passed on both (10,946 of 10,946 registers on
revision B).

The following table gives the ECOs' own timing on extracted wires at the
end of each stage. The select loop is the setup slack into the loop's
registers (``slack.txt``, ``reserve``). Slack is in ps.

=========================  ==========  ==========  ==========
Figure                     Revision A  ECO 1       ECO 2
=========================  ==========  ==========  ==========
setup WNS, SS              +16.2       +16.2       +16.1
hold WNS, SS               +16.9       +16.8       +16.8
hold WNS, FF               +7.7        +7.7        +7.7
select loop, SS            +97.4       +97.4       +87.0
=========================  ==========  ==========  ==========

ECO 2 costs the select loop 10.4 ps. Without repair against the loop's
reserve the gated compares cost it 50 ps, so the repair of the patch now
runs with the flow's 130 ps of reserve on the loop's registers.

5. On the final revision A layout
=================================

The same stages were run on the partition's final layout of revision A
(commit cb670a0, the layout that signed off whole), in the project's own
build, after the make stages had been merged::

  make eco1-front eco2-front NUM_CORES=4
  make equiv-eco1-front equiv-eco2-front

No earlier stage of the partition was redone. The following table gives
each ECO's count against its own start (``scripts/eco_count.py``), its
proof and its timing from the ECO stage's own extraction. Slack is in ps,
and the select loop is read by ``make select-loop`` on each netlist with
the stage's own SS parasitics (the same target gives +128.4 ps on revision
A with the sign-off's parasitics, and +121.2 ps with the flow's).

=============================  =================  =================
Figure                         ECO 1              ECO 2 (revision B)
=============================  =================  =================
instances after the ECO        63,535             63,630
added, removed                 122, 27            242, 4
resized, moved                 0, 0               0, 2 (spares used)
changed, limit 1.5%            149 (0.23%)        248 (0.39%)
pins, clock tree               820 and 521 cells  820 and 521 cells
                               unchanged          unchanged
new flip-flops                 0                  3, on existing leaves
scan chain lengths             1,367 to 1,368     chain 2 at 1,371
equivalence with patched RTL   proved, exit 0     proved, exit 0
setup WNS, SS / FF             +30.2 / +214.0     +28.6 / +213.8
hold WNS, SS / FF              +18.1 / +7.9       +18.1 / +7.9
select loop, SS                +121.2             +77.0
router violations              0                  0
=============================  =================  =================

ECO 2 costs the select loop 44 ps, from +121.2 to +77.0 ps on the flow's
parasitics, so the 10% that revision A kept (+128.4 ps at sign-off) is
what lets it close. Neither ECO had a whole sign-off run at this stage;
sections 6 and 7 give revision B's.

6. Revision B sign-off of the partition
=======================================

Revision B's partition (the ECO 2 result of section 5) was signed off
whole (``signoff run signoff/txu_front_rev_b.toml -j 6 --record``, 33
minutes, on commit ceb62b9), with its [frozen] table against the ECO 1
layout::

  SIGNOFF PASS txu_front_rev_b: 27 passed; not applicable: macros,
    antenna, rebuilt, levels, goals, faults, record
  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 3 changes

The frozen check counted 242 cells added, 4 removed, 2 moved (the spare
gates used) and none resized, with 486 nets rerouted, as the ECO count
did. The following table gives the run's slack against revision A's
whole run. Slack is in ps.

======  ==============  ==============  ==============  ==============
Corner  Setup, rev. A   Setup, rev. B   Hold, rev. A    Hold, rev. B
======  ==============  ==============  ==============  ==============
SS      +38.4           +38.3           +17.7           +17.4
TT      +268.3          +268.4          +12.7           +12.7
FF      +326.4          +325.2          +7.6            +7.1
======  ==============  ==============  ==============  ==============

Shift setup is +5,559.4 ps at SS. The drop is 0.078% at 13.6 mW, every
drawn mutant was caught, lines and branches are covered in full, and
gate-level simulation passed 22 of 22 runs. With this run's parasitics
(``make select-loop LOOP_RUN=build/signoff/txu_front_rev_b``) the select
loop has +90.5 ps at SS, against +128.4 ps in revision A, so ECO 2 costs
it 38 ps. ECO 1's own layout was not signed off whole; the top with
revision B's partition is in section 7.

7. Revision B at the top
========================

Revision B's partition views were written from the ECO 2 layout, one
session a corner (``make abstract-front-rev-b``). Its LEF equals revision
A's, since the ECO moves no pin and keeps the outline. Revision B's top
(``make final-top-rev-b``) is revision A's routed top with those views and
the new partition GDS merged in; the stage checks that the top's DEF is
revision A's file byte for byte, and continues the scan chains from the
partition's new ``scan_chains.txt`` (top chain 2 then holds 2,024
flip-flops). No top instance changes, so the top's share of either ECO is
zero.

The top was signed off whole with ``--release`` in the release run
(the release record), on commit 626d3aa: ``SIGNOFF PASS``, 30 checks passed in 40
minutes. Its figures were
recorded first by two partial runs with ``--record``. Setup and hold at
the top equal revision A's (+73.7 ps at SS, +8.4 ps at FF), since the
partition's interface timing moves by less than the report's rounding;
power on the workload rises from 169.7 to 170.0 mW.

Select loop at SS, from each whole sign-off's parasitics (``make
select-loop``): +128.4 ps in revision A, +90.5 ps in revision B, so ECO 2
costs the loop 38 ps, and revision B meets it with 90.5 ps to spare. Both runs were repeated in the release run with the same
figures.

8. Open points
==============

* In the trial of sections 1 to 4 the select loop of revision A had
  97.4 ps and revision B 87.0 ps. On the final revision A layout it has
  +128.4 ps at sign-off, and revision B +77.0 ps on the flow's parasitics
  (section 5).
* Hold at FF stays 2.3 ps short of the flow's 10 ps margin, as it was at
  the start.
* ECO 1's own layout (revision A with ECO 1 alone) is not a delivered
  revision and was not signed off whole; revision B, which contains it,
  was, at both levels.
* The patch search found the changed registers on 4,096 random patterns.
  Only the equivalence proof shows that the patch is complete.
