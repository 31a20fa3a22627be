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
(commits e3d05b6, ac55188, 21626ff and fbe268d) and the ``mutants``
cases (commit 574aaa7), answer them. A mutant applied by hand was
edited into a copy of the RTL, and the bench built against it. The
following table gives each survivor and its state.

==========================================  =========  ================================================
Mutant                                      Level      State
==========================================  =========  ================================================
``txu_fill.sv`` 58, wait term at 0          top        caught (fill latency of lone misses), also in CI
``txu_sched.sv`` 312, bit 1 of the slot 6   top        survives, unchanged output in every run, no
term of window slot 1's next-group size                complete proof
at 0
``txu_outq.sv`` 124, bit 0 of entry 7's     top        caught (slot 0 written last, ``mutants`` run)
``entry_written`` at 1 outside allocation
``txu_sched.sv`` 404, ``window_b[0]`` at 0  txu_front  caught (window B in slot 0), also in CI
``txu_sched.sv`` 56, bit 3 of the word      txu_front  caught (groups of 4, 4 and 4 in window slot 3,
overlap at 1 in ``self_rest`` of window                ``mutants`` run)
slot 3
``txu_merge.sv`` 117, one term of           txu_front  caught by hand for the term of slots 6 and 1
``line_seen`` at 0                                     (random lone windows), and caught in CI
==========================================  =========  ================================================

The sign-off command writes each level's mutants into one netlist behind a
select input, with the names of the RTL removed, so the drawn cells were
found by their connections in the netlists of the CI run of commit a4e9b4b.
The next-group mutant's stuck bit lies in the OR chain that starts from
bits 7 to 4 of the head register (``head_q[1]``), on the term whose fetch
test reads leader bit 6. The output queue mutant is the multiplexer whose
select is bit 7 of ``entry_leave`` and whose output feeds bits 127 to 112
of ``entry_written``. The ``self_rest`` mutant adds to the count beside the
total that reads ``head_count_q[3]``. Each was then edited into a copy of
the RTL at that window, slot or entry alone.

The fill mutant leaves the wait state after one cycle and enters it again
from idle, so the tag read still waits for the hold. It only adds a cycle
to a fill that arrives while issue is not held. The case sends eight lone
misses into an idle unit and requires each beat exactly 13 cycles after the
edge that samples ``fill_valid``. With the mutant every lone miss fails::

  lone miss 0: beat 14 cycles after its fill, expected 13

The output queue mutant was misread before. The multiplexer lies below the
allocation branch, so the stuck bit marks slot 0 of entry 7 as written in
every cycle in which the entry is not being allocated, not only on a leave.
From the second cycle after allocation slot 0 counts as written, and the
beat can leave before its texel arrives. The earlier runs missed it because
slot 0 nearly always shares its fetch or its line with another slot, so it
is not the last slot written. The new case warms the three lines to the
right of and below the last texel of 16 tiles, and then sends one quad for
each tile with only pixel 0, placed on that texel. Slot 0 then misses while
slots 1 to 3 hit, and the 16 quads pass through all 16 entries in turn. The
case requires one request for each quad and a beat after the fill. With the
mutant the seventh quad fails::

  quad 23: beat differs from the reference: slot 0 w24 t0101414f seen w24 t0101415c
  corner quad 6: beat at cycle 1000, before the fill of slot 0 at 1021

The queue's own assertion that a written entry is in use fires first when
the RTL assertions are built in. Sign-off removes assertions before it
draws, so the mutant was also run on a copy without them, where the two
lines above are the bench's own.

The partition's ``self_rest`` mutant was caught by hand on every window at
once, but the drawn cell is in window slot 3, and every lone window of the
``directed`` run lands in slot 0. Windows take the lowest free slot, and an
empty window frees its slot three cycles after admission. The new case
sends the window of groups 4, 4 and 4 behind none, one and two empty
windows, and for slot 3 behind a window of two issue cycles and two empty
windows. Each beat must come one cycle later than that of a lone single
group. With the mutant::

  groups of 4, 4 and 4 in window slot 3: beat 22 cycles after acceptance, one group: 20

The scheduler's next-group mutant still cannot change the size.
``next1_size`` is the OR of ``size_q`` over every fetch leader of the next
group, and every fetched slot of a line holds that group's size. A group
whose size has bit 1 set (2, 3, 6 or 7 fetches) has at least two leaders in
different slots, so the term of another slot restores the bit, and a lone
fetch at slot 6 has size 1. Window slot 1 is read only after it has loaded
a record at admission, because an unoccupied slot is never a candidate.
With the mutant all twelve runs pass in the sign-off command's mutants
check below.
The argument rests on the merger and not on the scheduler, whose window
ports take any sizes, so no proof at the scheduler's ports can hold. A
proof at the partition's ports needs the merger's rules as invariants of
its compare and rank registers (the stored line compares are transitive,
and no two groups share a rank), and none was completed. A sequential
equivalence check of the partition with the mutant against the partition
RTL, both from reset, found no relation between the registers and no
differing run before its search budget ran out after 1,124 s, so it gave
no answer. The same check on the ``self_rest`` mutant of window slot 3,
which the bench shows to change the outputs, gave no answer after 552 s
either, so the check cannot tell the two apart at this depth and was not
kept.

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
``self_rest`` cell of window slot 3 and the top's next-group and output
queue mutants.

With the later bench of commit 1780240, the gate-level runs were made
again on both levels' synthesized and final netlists (``signoff run
signoff/txu_front.toml --only gatesim`` and the same for the top), and all
22 passed on each level.

The ``mutants`` cases were first a twelfth run of both levels' benches.
The sign-off command allows 12 runs, so the directed run now ends with
them (``+test=mutants`` still runs them alone). On commit 574aaa7, ``signoff run signoff/bayfield_txu.toml --only
bench -j 4`` passed all 12 runs in 79 s, most of it spent building. The
``mutants`` run takes 0.11 s and 1,832 cycles, and the twelve runs take
10.5 s together. The mutated copies were built with Verilator as in
section 1, with the three mutants behind run-time switches and the
output queue's assertions removed, and the
``mutants`` run gave the results in the following table.

=================================  ======  ======  ====================================
Copy of the RTL                    Result  Errors  Run time
=================================  ======  ======  ====================================
unchanged                          pass    0       0.09 s
output queue, entry 7, slot 0      fail    2       0.09 s, first failure at cycle 1000
``self_rest``, window slot 3       fail    1       0.09 s, failure at cycle 1817
next-group size, window slot 1     pass    0       0.10 s
=================================  ======  ======  ====================================

``signoff run signoff/bayfield_txu.toml --only mutants -j 4`` on the same
commit took 594 s. The top caught 29 of its 30 mutants (one more proved
equivalent and one set aside by the sign-off command's rule for RAM pins)
and 20 of 20 in control logic. The output queue mutant was caught by the
``mutants`` run, and the only survivor is the next-group mutant::

  survivor 20 (all): rtl/txu_sched.sv:312: bit 1 of 'next1_fetch[i][s] ? size_q[i][s] : 4'd0' stuck at 0

The partition's mutants were not run through sign-off again, and neither
were coverage and the gate-level runs with the new run.

With the cache invalidation in the RTL, the draw changes. In CI on a clean
clone of commit 3d70846 (``signoff run ... --only
lock,design,bench,coverage,mutants``), the partition caught every drawn
mutant, and the top 28 of 30 (one proved equivalent, one set aside) and 20
of 20 in control logic. The two survivors are the next-group mutant above
and a new one in the invalidation::

  survived: rtl/bayfield_txu.sv:425: '!inval_done' stuck at 1 in
    'inval_request_q && !inval_done', in the logic of cache_clear

With ``!inval_done`` held at 1 the top clears the valid bits again at
every edge until its registered request falls. The first clear sets
``inval_done`` at edge E0, the partition registers it at E1, lowers its
request and STATUS.INVALIDATING at E2, and the top's registered request
falls at E3, so the extra clears fall at E1 to E3. Nothing can set a valid
bit in that window: every lookup has drained, the miss table and fill
buffer are empty, and a quad accepted after E2 reaches the tag lookup
more than ten cycles later, after the LOD, address, merger and scheduler
stages. The extra clears therefore leave the same state, and no port can
show them. This is an argument, not a proof, and the mutant stays listed
as a survivor that no test can catch.

5. Hit latency
==============

The design specification fixes the hit latency at 6 cycles, from the edge
that loads the issue register with a beat's last fetch to the edge that
presents the beat on the filter port (hit pipeline section). The check is
a checker module bound to the top (``tests/hit_latency/``), not part of
the testbench, because the design check of the sign-off command fails a
testbench that names a net inside the design. The checker sees the top's
ports and the allocation and issue ports of the partition instance
(``u_front``), which keep their names in the synthesized netlists and in
the final layout, so one checker serves every level. It samples all of
them at the rising edge of ``clk``.

A beat is followed from the allocation of its output entry, and beats
leave in allocation order. The terms of the check are defined in the
following table, with I the cycle of the last fetch issued.

======================  =====================================================================
Term                    Definition
======================  =====================================================================
beat's entry            ``alloc_entry`` in the cycle in which ``alloc_valid`` opens the beat
last fetch issued, I    the last cycle with ``issue_valid`` high and a lookup ``k`` with
                        ``issue_lookup_valid[k]`` high whose ``issue_entry[4*k+3:4*k]``
                        names the beat's entry
hit beat                a beat with at least one issue and no ``fill_valid`` from 64 cycles
                        before its first issue until the beat was taken
due cycle               I + 6
head                    the previous beat was taken before the due cycle or, where the
                        previous beat was timed, its own due cycle lies before this one
timed beat              a hit beat at the head with ``filter_ready`` high in its due cycle
latency                 the cycle in which the beat is taken, less I
======================  =====================================================================

A lookup that misses is parked until a fill is written and its replay has
served it, so a beat that saw no fill cannot have missed. The 64 cycles
ahead of the first issue cover a fill that was taken just before the issue
and written after it, behind the other fill buffer entry and its replays.
Every timed beat must take exactly 6 cycles, or the run stops with
``$error``. At the end of a run the checker prints the number of timed
beats and ``FIGURE hit_latency_cycles`` with the longest latency.

The head rule takes a timed beat's due cycle rather than the cycle in
which it was taken. Where every beat of a back-to-back stream is late by
one cycle, each previous beat is still at the port in the next beat's due
cycle, and the earlier rule, which compared with the cycle taken, timed no
beat of the stream. A stream that follows the warm-up fills without a gap
is still not timed, so a ``directed``, ``workload``, ``peak`` or ``peak2``
run that times no beat fails.

``make hit-latency`` (``tests/hit_latency.sh``) builds the testbench with
the checker in Verilator (``--binary --timing``, as the sign-off command
builds it) on three levels and runs each entry of the design's bench
plusargs. The levels are given in the following table.

=========  ===================================================================================
Level      Sources
=========  ===================================================================================
rtl        the RTL, the SRAM models and the flop and clock gate models
synth      the top's synthesized netlist with the partition's synthesized netlist under
           ``u_front``, and cell models made from the SS Liberty as for the scan flush
final      the final netlists of both levels from the layout flow, with the same models
=========  ===================================================================================

A run fails on a nonzero exit, an ``%Error`` line, a missing ``BENCH
PASS``, or timed beats without the figure. ``make hit-latency-bad``
(``tests/hit_latency_bad.sh``) adds a register stage between the output
queue and the filter port in a copy of the RTL and passes only when the
RTL level fails with a 7-cycle beat.

The following table gives the timed beats of each run on the RTL, with
the checker of commit 903e7a4 and the design description's thirteen runs
(``mutants`` included). Every run passed, and every timed beat took
exactly 6 cycles, so each run that timed a beat printed
``FIGURE hit_latency_cycles 6``. The counts equal those of the earlier
check inside the testbench, so the new head rule times no beat on the RTL
that the old rule left out.

=========================  ============  =======
Run                        Timed beats   Longest
=========================  ============  =======
directed                   616           6
registers                  0             .
random, seed 1             11            6
random, seed 2             7             6
random, seed 3             3             6
reset_core, seed 4         1             6
reset_axi, seed 5          0             .
peak                       3,976         6
peak2                      5,976         6
workload                   563           6
golden, seed 6             0             .
invalidate, seed 7         4             6
mutants                    4             6
=========================  ============  =======

The RTL level took 9 minutes to build, most of it in the compiler on the
testbench's long initial process, and its runs took seconds.

The gate levels first ran in Verilator too, but its compiler took over
10 GB and was stopped after 40 minutes on the two final netlists, so the
synthesized and final levels now run in the four-state simulator named in
the tools' notes, from all X, with the cell models of the scan flush. A
run there takes 30 seconds to a few minutes. The netlist levels pass or
fail on the same terms, and an ``ERROR:`` line of that simulator counts
as ``%Error`` does.

The check was seen to fail once. With a register stage between the output
queue and the filter port in a copy of the RTL (``make hit-latency-bad``),
eleven of the thirteen runs failed. The directed run stopped at its first
timed beat, and the peak run timed no beat, as described above::

  [1631000] %Error: txu_hit_latency_check.sv:76: Assertion failed in txu_tb.dut.u_hit_latency_check.judge:
    hit latency: beat 90 taken in cycle 1630, 7 cycles after its last issue, expected 6
  [7010000] %Error: txu_hit_latency_check.sv:138: Assertion failed in txu_tb.dut.u_hit_latency_check:
    hit latency: the peak run timed no hit beat

The second message comes from a ``final`` block, after which Verilator
still exits with 0, so the script also fails a run on an ``%Error`` line
in its log. The ``registers`` and ``golden`` runs time no beat on either
copy and passed.

On the bench of commit 1720ab8, with the mutant and ECO cases in the
directed run, ``make hit-latency HIT_LATENCY_LEVELS="rtl final"`` passed
all 12 runs on the RTL: 647 beats timed in the directed run, 563 in the
workload run, 3,976 and 5,976 in the peak runs, 1 to 11 in the random,
reset and invalidation runs, and none in the registers, AXI reset and
golden runs, every one at 6 cycles. The RTL build took about 45 minutes
on one compiler process beside the sign-off runs.

On commit ea11c57, ``make hit-latency HIT_LATENCY_LEVELS="synth final"``
passed all 24 runs on the revision A netlists (the synthesized pair and
the final pair of the layouts of cb670a0). The following table gives the
timed beats, which are equal at both levels. Every timed beat took
exactly 6 cycles.

=========================  ============  =======
Run                        Timed beats   Longest
=========================  ============  =======
directed                   676           6
registers                  0             .
random, seed 1             1             6
random, seed 2             0             .
random, seed 3             0             .
reset_core, seed 4         2             6
reset_axi, seed 5          6             6
peak                       3,974         6
peak2                      5,974         6
workload                   582           6
golden, seed 6             0             .
invalidate, seed 7         4             6
=========================  ============  =======

The counts differ from the RTL's in Verilator because the testbench's
random choices follow the simulator's own generator. The RTL copy with
the extra register stage of ``make hit-latency-bad`` was also run once
in the four-state simulator by hand (``+test=directed``). It stopped
with exit code 1 at the first late beat::

  ERROR: tests/hit_latency/txu_hit_latency_check.sv:76: hit latency: beat 90 taken
    in cycle 1627, 7 cycles after its last issue, expected 6

``make hit-latency-bad`` itself still runs the RTL level in Verilator
only.

In the release run on commit 626d3aa (the release record),
``make hit-latency`` passed its 36 runs on revision A (the RTL in
Verilator, both netlist levels in the four-state simulator), with the
counts of the tables above, and ``make hit-latency-rev-b`` passed its 36
runs on revision B's RTL and netlists (the ECO 2 partition under revision
B's top). Revision B's timed beats are given in the following table; every
one took exactly 6 cycles.

=========================  ============  ============  ============
Run                        RTL           Synthesized   Final
=========================  ============  ============  ============
directed                   693           665           665
registers                  0             0             0
random, seed 1             2             3             3
random, seed 2             9             2             2
random, seed 3             3             1             1
reset_core, seed 4         0             0             0
reset_axi, seed 5          6             1             1
peak                       3,976         3,974         3,974
peak2                      5,976         5,974         5,974
workload                   714           691           691
golden, seed 6             0             0             0
invalidate, seed 7         4             4             4
=========================  ============  ============  ============

The revision A and B runs took 29 and 27 minutes, beside the partitions'
sign-off.

6. Cache invalidation
=====================

The ``invalidate`` run (seed 7) checks CTRL.INVALIDATE and
STATUS.INVALIDATING against the interface specification (cache
invalidation and resets sections) from the top's ports alone. A change of
texture memory is made by a key that is XORed into every texel of the L1
model and of the reference, so both see the new memory at once. A line
counts as cleared when a quad that hit on it before is answered by a new
miss request for it. The run's cases are listed in the following table.

==============================  ==================================================================
Case                            Checked
==============================  ==================================================================
new texels                      a warm line, memory changed, invalidated and polled to 0. The same
                                quad misses on the line and returns the new texels
misses outstanding              four cold quads with fills held, then ``filter_ready`` low for
                                300 cycles. INVALIDATING stays 1 while beats remain, falls after
                                ``filter_ready`` rises, and every line misses afterwards
core reset                      a core reset while INVALIDATING is 1. STATUS reads 0 after it and
                                a warm line misses
AXI reset                       an AXI reset while the invalidation waits. INVALIDATING still 1,
                                registers unchanged, the clear comes once (the refill then hits)
quad during the drain           ``quad_ready`` stays low for 200 cycles with a quad offered. The
                                quad is taken after the older beats and misses
writes to CTRL                  a second write joins (one clear), a write of 0 neither starts
                                nor stops one, strobe 0 low writes nothing, COLLAPSE is written
                                with bit 4 and bit 4 reads 0
==============================  ==================================================================

The run takes about 0.2 s. On the RTL with the invalidation merged
(commit 63e6d4c, bench of commit 4c6417f) it fails with 7 errors, and
stays in the bench as a listed miss. Every failure has one cause. When the
only beat left in the unit stands at the filter port with ``filter_ready``
low, the clear is made and INVALIDATING falls at once, and STATUS reads 0
although the beat is not taken::

  before the core reset: STATUS reads 00000000 with 1 beats outstanding, INVALIDATING expected 1
  after the AXI reset: STATUS reads 00000000 with 1 beats outstanding, INVALIDATING expected 1
  quad_ready high during the drain, 1 beats outstanding
  held quad accepted with 1 earlier beats still in the unit
  second write of INVALIDATE: STATUS reads 00000000 with 1 beats outstanding, INVALIDATING expected 1
  write of 0 while one waits: STATUS reads 00000000 with 1 beats outstanding, INVALIDATING expected 1

The cache invalidation section requires the drain to wait while
``filter_ready`` is low. The partition's handshake in the partition ports
section lets the partition raise ``inval_request`` once every output entry
is freed, and an entry is freed when its beat is loaded into the output
register (output queue section), so the clear must also wait for the
output register to empty. STATUS.BUSY reads 0 in the same state. The held
beat is taken with the correct texels once ``filter_ready`` rises. The
cases with several beats outstanding, the memory change, the core reset
and the CTRL writes pass. An AXI reset that cuts the CTRL write itself is
not exercised.

The top's clear now also waits for ``filter_valid`` to be low (commit
dcb0c47), as the partition ports section of the interface specification
now states, and the run passes with the other runs of the top's bench step
(``signoff run signoff/bayfield_txu.toml --only bench``).

7. Revision B cases
===================

The ``eco`` cases hold the directed cases of ECO 1 and ECO 2 (design
specification, sections 3.4, 5.2 and 14). They end the directed run of
both bench lists, which holds 12 runs at most, with ``+revision=b`` for
revision B (``+test=eco`` runs them alone), and each case checks the
outcome of the revision that it runs on. The cases were
written from the specification before the patches were read.

7.1 Collapse guard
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

7.2 Age override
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

7.3 Results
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

7.4 Checks seen to fail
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

7.5 Runs, mutants and coverage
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

7.6 Not checked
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

8. Mutant proofs
================

The two survivors of section 4, the scheduler's next-group mutant and the
top's cache clear mutant, were compared formally with the RTL. Both were
proved equal to it at the top's ports for every input sequence, in runs
where both copies start from the same state with the reset low in the
first cycle. ``tests/formal/mutants.sh`` runs every proof with Yosys and
SymbiYosys (``smtbmc`` with yices or z3) into the folder given as its
argument, ``build/formal`` by default, and fails unless each proof ends in
PASS. It writes the mutated copies from ``rtl/`` at run time. With
``--bad`` it runs the same proofs on two mutants that do change the
outputs, and passes only when both end in a counterexample::

  tests/formal/mutants.sh build/formal
  tests/formal/mutants.sh build/formal_bad --bad

Each miter holds the RTL and the mutated copy with shared inputs. The
mutated copy reads the registers of the RTL copy, and besides the outputs
the next state of every register must agree between the copies. When that
holds in every state the RTL copy can reach, two copies started from the
same state never part, so a proof of these assertions by induction proves
the copies equal. Registers behind a clock gate are read as registers with
an enable, from a model of the gate cell whose latch is open while the
clock is low. ``scan_en`` is a free input. Units that the mutant cannot
reach are cut. Their outputs become inputs that both copies share, and
their inputs must agree between the copies. The RTL's own assertions are
left out of the models.

The scheduler alone does not hold the next-group mutant equal, since its
window port takes any sizes. Its miter therefore assumes a rule of the
merger's windows. A fetch leader in slot 6 whose size has bit 1 set has
another such leader in its group. This rule was proved on ``txu_merge``
from reset, for any input. The merger's proof first shows 32 facts that
hold for every input and register value. They are the transitivity of the
line compares through slot 6, the size and outranking groups of each slot
on the line of slot 6, a second leader on that line, and equal group
numbers for alike outranking groups. With these facts the rule holds at
the window port by induction of length 1. The scheduler miter starts with
the partition's internal reset low and is proved by induction of length
1. Its strengthening says that a pending window slot 1 is occupied, and
that an occupied window slot 1 holds a window that obeys the rule.

The cache clear mutant needs the partition's handshake and the fill
unit's sequence. On ``txu_front``, ``inval_request`` is low two cycles
after ``inval_done`` was high. On ``txu_fill``, the fill buffer is not
empty in the cycle of a fill write and in the cycle before it, and outside
reset in the cycle after it. Both hold from any power-up state. The top's
miter cuts the partition, the register access unit, the miss table, the
fill unit, both crossbars, the data banks, the output queue and the tag
macros, and keeps the tag unit and the invalidation registers of both
copies. It starts with the core reset low, assumes the two guarantees and
is proved by induction of length 4. This proof replaces the argument of
section 4.

The following table gives each proof of one run of the script on this
machine with four threads. The scheduler's 34 proofs took 53 s together
and the top's three took 3 min 52 s, 4 min 48 s in all.

===========  ==========================================  ==============  =========  ==========  ============
Mutant       Proof                                       Engine          Length     Run time    Result
===========  ==========================================  ==============  =========  ==========  ============
next-group   32 facts of the merger's registers          smtbmc yices,   1 cycle    13 to 20 s  proved
                                                         z3 for one      each       each
next-group   rule at the merger's window port            smtbmc z3       induction  53 s        proved
                                                                         of 1
next-group   scheduler miter                             smtbmc yices    induction  22 s        proved equal
                                                                         of 1
cache clear  ``inval_request`` after ``inval_done``      smtbmc yices    induction  4 s         proved
                                                                         of 3
cache clear  fill buffer around a fill write             smtbmc yices    induction  under 1 s   proved
                                                                         of 1
cache clear  top miter                                   smtbmc yices    induction  232 s       proved equal
                                                                         of 4
===========  ==========================================  ==============  =========  ==========  ============

The bad mutants hold bit 0 of the same scheduler term at 0, which drops
the size of a lone fetch in slot 6, and hold ``inval_request_q`` at 1 in
the clear, which clears the valid bits in every quiet cycle while
``inval_done`` is low. The same miters with a base case of 12 cycles ended
in a counterexample for both, in 9 s and 30 s. The scheduler's fails at
step 3, when window slot 1 holds a window whose group after the head is a
lone fetch leader in slot 6 and the next head size of that slot differs.
The top's fails at step 1, the first cycle after the core reset, when the
mutant clears without a request and sets ``inval_done``. Each trace is
written as ``trace.vcd`` under its proof in the build folder.

These proofs do not cover the cycles before the first reset, in which
both copies run from their power-up state and may differ. They rest on
the model of the clock gate cell and on the RTL of the cut units and the
merger. The reset synchronizer of the register access unit runs on
``axi_clk`` but is modelled on the core clock, and it feeds only the cut
register access unit. The RTL's own assertions were not proved here.
