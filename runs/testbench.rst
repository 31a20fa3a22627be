..
   ============================================================================
   testbench.rst : first testbench pass on the integrated RTL
   ============================================================================

=====================================
Run: testbench on the integrated RTL
=====================================

1. Run
======

The testbench was built with Verilator from ``rtl/``, ``rtl/models/`` and
``tb/`` at commit bc5e38e, with a functional model of the clock gate cell,
and each of its ten runs was started from the repository root with
``+period_ns=1.0``. Building took about 140 s, and the runs together took
about 7 s.

2. Results
==========

Every run passed on the first integration of the cache control units. The
following table gives each run's traffic.

=========================  =====  =====  ======  =====  ======
Run                        Quads  Beats  Misses  Fills  Cycles
=========================  =====  =====  ======  =====  ======
directed                   194    199    215     210    6,814
registers                  163    163    126     126    12,364
random, seed 1             3,000  3,605  2,096   2,096  22,858
random, seed 2             3,000  3,674  2,484   2,484  26,518
random, seed 3             3,000  3,183  2,508   2,508  26,918
reset_core, seed 4         1,202  1,158  890     878    11,282
reset_axi, seed 5          1,600  1,813  1,146   1,146  16,474
peak                       4,343  4,343  343     343    7,007
workload                   3,343  4,843  343     343    8,752
golden, seed 6             195    276    233     233    3,200
=========================  =====  =====  ======  =====  ======

The figures were ``FIGURE cycles_per_quad 1.921`` on the sustained workload
(the cycle model gives 1.915) and ``FIGURE peak_cycles_per_quad 1.005`` on
the peak run.

3. Not checked
==============

These runs do not exercise the scan ports, and the four-state simulator was
not used here. Gate-level runs, coverage and mutants are left to the sign-off
command.

4. Surviving mutants
====================

The sign-off command draws 30 mutants over all modules and 20 in control
logic for each level, and each mutant changes one cell of the RTL as
synthesis reads it, so a line inside a loop stands for many cells. The
top's first whole sign-off run left three of its 30 mutants alive, and the
partition's whole runs three of 50. New cases of the ``directed`` run
(commits e3d05b6, ac55188, 21626ff and fbe268d) answer them. A mutant
applied by hand was edited into a copy of the RTL, and the bench built
against it. The following table gives each survivor and its state.

==========================================  =========  ================================================
Mutant                                      Level      State
==========================================  =========  ================================================
``txu_fill.sv`` 58, wait term at 0          top        caught (fill latency of lone misses), also in CI
``txu_sched.sv`` 312, bit 1 of the slot 6   top        not observable at the ports
term of a next group's size
``txu_outq.sv`` 124, bit 0 of               top        not observable at the ports
``entry_written`` set on a leave
``txu_sched.sv`` 404, ``window_b[0]`` at 0  txu_front  caught (window B in slot 0), also in CI
``txu_sched.sv`` 56, bit 3 of the word      txu_front  caught by hand for every window (groups of
overlap at 1 in ``self_rest``                          4, 4 and 4); the drawn cell survives in CI
``txu_merge.sv`` 117, one term of           txu_front  caught by hand for the term of slots 6 and 1
``line_seen`` at 0                                     (random lone windows), and caught in CI
==========================================  =========  ================================================

The fill mutant leaves the wait state after one cycle and enters it again
from idle, so the tag read still waits for the hold. It only adds a cycle
to a fill that arrives while issue is not held. The case sends eight lone
misses into an idle unit and requires each beat exactly 13 cycles after the
edge that samples ``fill_valid``. With the mutant every lone miss fails::

  lone miss 0: beat 14 cycles after its fill, expected 13

The scheduler's next-group mutant cannot change the size. ``next1_size`` is
the OR of ``size_q`` over every fetch leader of the next group, and every
fetched slot of a line holds that group's size. A group whose size has bit
1 set (2, 3, 6 or 7 fetches) has at least two leaders in different slots,
so the term of another slot restores the bit, and a lone fetch at slot 6
has size 1. A copy of the RTL that computed the mutated sum beside the real
one and printed any difference printed nothing in the eleven runs. That
probe was not itself seen to fire on a forced difference. Applied to every
slot, the mutant is caught by a case of 8 and 2 or 7 and 3 fetches (the
bench reports a hang).

The output queue mutant cannot be caught either. ``entry_written`` has one
reader, the next state of ``entry_complete`` for an entry that is neither
allocated nor leaving, where it is ANDed with ``entry_used``. The leave
clears ``entry_used`` at the same edge, and only an allocation sets it
again, which has priority over the leave and reloads ``entry_written`` with
zero. The register never leaves the module. In simulation the mutated RTL
gave the unmutated output in all eleven runs.

The partition's three survivors cost cycles without corrupting data, so the
new cases time lone windows from acceptance to beat against counts derived
from the select loop's rules in the specification (scheduler section): a
window of groups 4, 4 and 4, a two-group window admitted to slot 0 behind a
three-group window, which must issue beside its last group as window B, and
400 random lone windows over up to nine tiles, timed on their second pass
when every line hits. The failing lines with the mutants were::

  window behind an older one, gap 0: beat at cycle 23103, expected 23102
  groups of 4, 4 and 4: beat 22 cycles after acceptance, one group: 20
  lone window 224 of 2 issue cycles: beat 22 cycles after acceptance, expected 21

Which term of ``line_seen`` sign-off draws is not known. A model of the
merger estimates that the random windows reach about 103 of its 120 terms,
and some terms cannot make an extra line group at all (a pixel's four taps
form a 2 x 2 block, so when slots 0 and 3 share a line, slots 1 and 2 do
too, and the term of slots 3 and 0 is never the only one set). Two other terms were built by hand but not run against the final bench.

With the new cases the ``directed`` run takes about 3.0 s, and the eleven
runs take about 10.7 s together. In CI on a clean clone of commit a4e9b4b
the partition caught 29 of its 30 mutants and 20 of 20 in control logic,
and the top 28 of 30 and 20 of 20. The survivors were the scheduler's
``self_rest`` cell above, for which the window of the drawn cell is not
known, and the top's two mutants that cannot be observed.

With the later bench of commit 1780240, the gate-level runs were made
again on both levels' synthesized and final netlists (``signoff run
signoff/txu_front.toml --only gatesim`` and the same for the top), and all
22 passed on each level.

5. Revision B cases
===================

The ``eco`` run holds the directed cases of ECO 1 and ECO 2 (design
specification, sections 3.4, 5.2 and 14). It runs in both bench lists, as
``+test=eco`` for revision A and ``+test=eco +revision=b`` for revision B, and
each case checks the outcome of the revision that it runs on. The cases were
written from the specification before the patches were read.

5.1 Collapse guard
------------------

Each case sends one quad alone with pixel 1 at ``len_x`` from pixel 0 and
pixel 2 at ``len_y`` from it, so that the lengths, ``L`` and ``f`` are set
exactly. The expected levels and weights come from the collapse table of
the revision (guarded in revision B), and the case fails if the reference
model disagrees with that table, if the beat count differs, or if a beat is
not the table's level at the table's weight. A case also fails if the
guard outcome that it names does not follow from its lengths. The 40 cases
are given in the following table, with lengths in units of 1/256 texel at
``L = 2`` and ``f = 3`` unless stated.

=============================================  =====  ==================================
Cases                                          Count  Lengths or fractions
=============================================  =====  ==================================
ratio just under, at and over 2:1, each axis   6      1217 and 609, 1216 and 608,
                                                      1217 and 608
texture axes swapped (length from ``t``)       2      1217 and 608, 608 and 1216
equal lengths, ratio 3:2                       2      1216 and 1216, 1216 and 810
both zero, ``f = 4`` from the minimum LOD      1      0 and 0
one zero                                       4      0 and 1216, 0 and 1 (``f = 4``
                                                      from the minimum LOD), either axis
``d = 5``, ``f`` = 4, 5, 6, 10, 11 and 12      12     square and 3:1 each
``f = 0``, ``d = 0``, ``d = 8``, ``d = 15``    7      3:1, and square where ``f`` is not 0
fraction set by a bias of +3                   2      square and 3:1
largest lengths, ``L = 8``, ``f = 5``          4      2^24 - 1 against 2^23 and 2^23 - 1,
                                                      either axis
=============================================  =====  ==================================

Revision A gives one beat for 16 of the 40 quads that revision B samples
at both levels: every guard failure with ``f`` not 0 and ``f`` within ``d``
of a level. The other 24 agree. For example::

  collapse x larger, 2:1 and one LSB    x 4c1  y 260  d 4  f 3  guard 0: 1 beat, L2 at 16            (A)
  collapse x larger, 2:1 and one LSB    x 4c1  y 260  d 4  f 3  guard 0: 2 beats, L2 at 13, L3 at 3  (B)
  collapse largest, x 2^24-1, y 2^23-1  x ffffff y 7fffff d 5 f 5 guard 0: 2 beats, L8 at 11, L9 at 5 (B)

5.2 Age override
----------------

The bench may not look inside the unit, so the head group is seen at the
miss port. The timed window has groups of 2, 2, 1 and 1 fetches (the case
of review finding S1). Groups 1 and 3 lie on cold lines, groups 2 and 4 on
warm lines, and every younger window on warm lines. Fills are held while
the window is timed, so issue is never held and each cold group sends a
request in the cycle after it first takes a lookup. The wait of a head group
is the delay of its request against the same window alone, measured from
the request of the group before it. A head group that waits ``w`` cycles is
ready for ``w + 1`` cycles, so the starvation bound of revision B is a wait
of at most 4 cycles. Revision A prints its longest wait as the figure
``head_wait_max`` and is not failed on it.

The following table gives the timed cases.

=================================  ===========================================  ==========================
Case                               Younger windows and setting                  Check on revision B
=================================  ===========================================  ==========================
head loses every compare           20 windows of 3 and 3 fetches                head 3 waits exactly 4
restart after the override         the same, behind a window of groups 4, 4     heads 2 and 4 wait
                                   and 4, group 4 cold                          exactly 4 each
issue hold inside the wait         one fill let through at each of 14 cycles    4 fill cycles in a row
                                   around the wait of head 3                    give the same wait, above 4
random rounds                      16 rounds of 8 to 24 windows from a pool of  every head wait at most 4
                                   20 (groups 3 and 3, 8 and 2, 7 and 3, one
                                   group of 6), quads offered at 40 to 100%,
                                   filter ready 30 to 100%
random rounds behind older         16 rounds of 1 to 3 older windows (heads of  head 3 waits exactly 4
windows                            4 or more) and 8 to 24 windows of 3 and 3
review case S1                     40 windows of 3 and 3, fills served          drains, no hang
=================================  ===========================================  ==========================

Behind the window of groups 4, 4 and 4, group 1 takes lookup 1 in that
window's last cycle, so the waits are those of heads 2 and 4. Head 4 is
timed from the request of group 3, which takes lookup 1 beside head 2. A
counter that did not restart would force head 4 at once (a wait of 0).

The older windows of the second kind of random round put the timed window
into scheduler slots 1 to 3, which a window admitted into an empty
scheduler never reaches. That round is measured against the same older
windows without the younger ones, with quads offered every cycle. Older
heads of 4 or more never lose to heads of 3, so no older window waits and
delays the timed one.

A held cycle neither counts nor restarts, so a fill whose hold starts
anywhere inside the wait adds the same held cycles to the measured wait. A
counter that restarted on the hold, or counted held cycles, would give a
wait that grows with the fill's cycle. The counter's bound of 4 (the
saturation at 7 cannot be reached) is seen as the longest head wait in
every revision B run.

5.3 Results
-----------

Both revisions passed the ``eco`` run. The timed waits are given in the
following table, in cycles.

=================================  ==========  ==========
Case                               Revision A  Revision B
=================================  ==========  ==========
head 3, ahead of windows of 3, 3   15          4
heads 2 and 4, behind 4, 4, 4      15 and 0    4 and 4
head 3 with a fill in the wait     22          11
random rounds, longest wait        2           2
random rounds behind older         8 to 15     4 (all 16)
windows, head 3
review case S1, quad to last beat  124         111
``head_wait_max``                  15          4
=================================  ==========  ==========

In revision A the head waits until the 16 output entries are taken by
younger windows (15 cycles), as section 5.2 of the specification states. The
hold sweep of revision B gave a wait of 4 for fills that land before or
after the wait and 11 for the five fill cycles inside it::

  override: fill at 10, heads 1 and 3 request at 24 and 29, head 3 waited 4 cycles
  override: fill at 11, heads 1 and 3 request at 17 and 29, head 3 waited 11 cycles
  override: fill at 15, heads 1 and 3 request at 17 and 29, head 3 waited 11 cycles
  override: fill at 16, heads 1 and 3 request at 17 and 22, head 3 waited 4 cycles

5.4 Checks seen to fail
-----------------------

Revision A with ECO 1 alone (``make rev-a1``), run with ``+revision=b``,
passes the 40 collapse cases and fails the starvation bound (bench of
commit 12a3249)::

  BENCH FAIL 2770.5 ns cycle 2770 eco: ahead of windows of 3 and 3: heads waited 0, 15 and 0 cycles, bound 4
  BENCH FAIL 7840.5 ns cycle 7840 eco: random round 20: heads waited 0, 5 and 0 cycles, bound 4

A copy of revision B whose age counter also updated while issue was held
(so a hold restarted it) failed the hold case, with waits of 12, 13, 14 and
15 for four fill cycles in a row::

  BENCH FAIL 5095.5 ns cycle 5095 eco: no four fill cycles in a row gave head 3 the same wait above four cycles

Revision A run with ``+revision=b`` fails the first collapse case that the
guard changes, against the reference. The broken copy was not kept.

5.5 Runs, mutants and coverage
------------------------------

The ``eco`` run takes about 0.5 s on either revision. The following table
gives the sign-off runs of the final bench, each with ``-j 4``.

=====================================================  ========  ==========================================
Command                                                Result    Figures
=====================================================  ========  ==========================================
``bayfield_txu.toml --only bench``                     12 of 12  ``head_wait_max`` 15, ``cycles_per_quad``
                                                       passed    1.921, runs 9.8 s in all
``bayfield_txu_rev_b.toml``, bench, coverage and       12 of 12  ``head_wait_max`` 4, ``cycles_per_quad``
mutants                                                passed    1.895, runs 13.6 s in all
=====================================================  ========  ==========================================

The sign-off command cannot confine the mutants to the changed modules. It
draws 30 over all modules and 20 in control logic, and ``[[mutants.keep]]``
only removes a module from the draw. Its figures for revision B are given in
the following table.

==============================  ==============================  ==============================
Item                            First run (commit 12a3249)      Final run (commit 05704cf)
==============================  ==============================  ==============================
mutants over all modules        28 of 30                        28 of 30 (2 by a hang)
mutants in control logic        19 of 20                        20 of 20 (1 by a hang)
lines, branches                 not kept                        99.7%, 99.0%
==============================  ==============================  ==============================

Two mutants fell in the changed logic, both on the size compare that the
override gates (``txu_sched.sv`` line 421 of revision B). The inverted
compare was caught by the ``eco`` run in both runs. The inverted override
term survived the first run::

  survivor 100 (control): txu_sched.sv:421: u_front.u_sched.age_override inverted in '!age_override', in the logic of u_front.u_sched.smaller

The mutated cell is the compare of slot 2 as window A against slot 1 as
window B, and a timed window admitted into an empty scheduler always sits
in slot 0. The rounds behind older windows were added for it. Applied by
hand to a copy of revision B, it failed six of those rounds::

  BENCH FAIL 6930.5 ns cycle 6930 eco: random round 9: head 3 waited 1 cycles behind 2 older windows

It was caught by the ``eco`` run in the final sign-off run. No mutant was
drawn in the guard of ``txu_lod`` or in the age counter itself. The two
survivors of the final run lie outside the changes: the next-group size
term of ``txu_sched.sv`` line 312 (section 4, not observable at the ports)
and the term ``!inval_done`` of ``bayfield_txu.sv`` line 423. The coverage
check left 4 points unreached, all in ``txu_axi``, and every line and branch
of the changed code was reached. The first run's folder was emptied by the
final run, so its coverage figures were not kept.

5.6 Not checked
---------------

The miss port shows the first lookup of a cold head group but not which
lookup it took. A head that takes lookup 0 in its fifth ready cycle is
therefore seen as a request in that cycle, and a head that takes lookup 1
and leaves fetches pending is counted as issued.

The head-wait bound applies to the timed windows of the ``eco`` run only.
The ``random`` runs miss and fill on most lines, so the head group and the
held cycles cannot be told apart at the ports, and those runs carry no
head-wait check. The saturation of the counter at 7 cannot be reached and
no case drives it.

The cycle model's figures for case S1 (58 cycles against 69) are not
comparable with the bench's, whose window misses on two lines and whose
fills take 2 to 30 cycles.
