..
   ============================================================================
   revision_b.rst : testbench, synthesis and loop timing of revision B
   ============================================================================

==================================
Run: revision B, ECO 1 and ECO 2
==================================

1. Purpose
==========

Revision B carries ECO 1 (collapse guard in ``txu_lod``) and ECO 2 (age
override in ``txu_sched``), kept as patches of revision A's RTL. These runs
check that the testbench passes on both revisions, that both meet 2.0
cycles a quad, what the ECOs cost in cells and whether ECO 2 lengthens the
select loop. Sources of revision B come from ``make rev-b``.

2. Testbench
============

The testbench was run on each revision with the sign-off command's bench
group alone (``signoff run signoff/bayfield_txu.toml --only bench -j 4``
and the same with ``signoff/bayfield_txu_rev_b.toml``). The following table
gives the results.

==========  =============  ==============  ===============  ===============
Revision    Runs passed    Cycles a quad   Peak, a quad     Peak 4, a quad
==========  =============  ==============  ===============  ===============
A           15 of 15       1.921           1.005            2.010
B           15 of 15       1.895           1.005            2.010
==========  =============  ==============  ===============  ===============

On revision B the golden run reads the model's ``golden_beats_b.hex``, in
which 13 of the 195 golden quads lose their collapse to the guard. As a
check of the switch itself, each revision's bench was also run with the
other revision's reference. The golden run and ``random +seed=1`` then
failed on quad 2 and quad 7 with a beat of the wrong level count, as
expected::

   BENCH FAIL 1110.5 ns cycle 1110 golden: quad 2: beat differs from the reference: last 0 seen 1; ...
   BENCH FAIL 577.5 ns cycle 577 random: quad 7: beat differs from the reference: last 1 seen 0; ...

3. Synthesis
============

The partition was synthesized three times in one build folder with the
flow's settings, on the RTL of commit 8ecc624, before the cache
invalidation: revision A from ``rtl/``, revision A with ECO 1 alone
(``make synth-front-rev-a1``) and revision B (``make synth-front-rev-b``).

==================  ==========  ==========  ==========
Cells               A           A + ECO 1   B
==================  ==========  ==========  ==========
``txu_lod``         6,830       6,929       6,899
``txu_sched``       18,142      18,143      18,219
partition           48,098      48,296      48,232
registers           10,938      10,938      10,941
==================  ==========  ==========  ==========

The same ``txu_lod`` RTL gave 6,929 and 6,899 cells in two runs, so the
guard costs 69 to 99 cells. ECO 2 adds 77 cells to the scheduler, 3 of
them the counter's flip-flops. Partition totals move by more than the two
units together, because other units are restructured from run to run.

4. Select loop
==============

The synthesized netlists were timed with OpenSTA at SS, with the
partition's constraints, ideal clocks and no wires. The worst path to the
loop's registers (``pending_q``, ``head_*_q`` and the select register) had
132.1 ps of slack on revision A and 133.4 ps on revision B. On revision B
the worst path from the override bit ``age_q[2]`` has 257.9 ps, and the
counter's own input 252.3 ps::

   u_sched.head_count_q[6]$_SDFFE_PP0P_/D    962.2  828.9  133.4 (MET)
   u_sched.age_q[0]$_SDFFE_PP0P_/D           962.61 710.31 252.30 (MET)

The guard of ECO 1 lies outside the loop. Its stage-5 output path in
``txu_lod`` fell from 616.4 ps to 171.8 ps of slack, because synthesis
builds the two 25-bit compares as ripple chains where slack allows.

5. Not checked
==============

The ECOs were not applied to the routed database here, so the routed loop
margin (+136.1 ps at sign-off on revision A) was not measured on revision
B, and no equivalence check of revision B's netlist was run. Directed tests
of the guard's edge cases and of the override's fifth-cycle issue are not
part of these runs.
