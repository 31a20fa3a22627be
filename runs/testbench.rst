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
