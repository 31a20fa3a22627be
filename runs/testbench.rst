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
partition's whole runs three of 50. The following table gives each survivor
and its state, with the bench of commit ac55188 as run in CI on a clean
clone (commit 5a782fe). A mutant applied by hand was edited into a copy of
the RTL and the bench built against it.

==========================================  =========  ================================================
Mutant                                      Level      State
==========================================  =========  ================================================
``txu_fill.sv`` 58, wait term at 0          top        caught in CI by the fill latency case
``txu_sched.sv`` 312, bit 1 of one term     top        survives in CI; caught by hand only when
of a next group's size                                 applied to every window and slot
``txu_outq.sv`` 124, bit 0 of               top        not observable at the ports
``entry_written`` set on a leave
``txu_merge.sv`` 117, one term of           txu_front  survives
``line_seen`` at 0
``txu_sched.sv`` 56, bit 3 of a word        txu_front  survives
overlap at 1 in ``count8``
``txu_sched.sv`` 404, ``window_b[0]`` at 0  txu_front  survives (control)
==========================================  =========  ================================================

With these cases the top catches 28 of its 30 mutants and 20 of 20 in
control logic, and the partition 28 of 30 and 19 of 20, above the bars of
26 and 14.

The fill mutant leaves the wait state after one cycle and enters it again
from idle, so the tag read still waits for the hold. It only adds a cycle
to a fill that arrives while issue is not held, so the new case sends eight
lone misses into an idle unit and requires each beat exactly 13 cycles
after the edge that samples ``fill_valid``. With the mutant every lone miss
fails (``lone miss 0: beat 14 cycles after its fill, expected 13``).

The scheduler's next-group mutant drops bit 1 of the size of a window's
next line group. A new case sends quads with a first group of 8 or 7
fetches and a second of 2 or 3 in the other bank half, which cannot share
the cycle. With the mutant applied to every window and slot, the window
counts 8 fetches where it holds 10, retires with two never issued, and the
bench reports a hang. Sign-off's mutant changes one term of the OR chain,
which the netlist shows to be slot 6 of one window, and the case does not
place the second group's leader there.

The output queue mutant cannot be caught. ``entry_written`` has one reader,
the next state of ``entry_complete`` for an entry that is neither allocated
nor leaving, where it is ANDed with ``entry_used``. The leave clears
``entry_used`` at the same edge, and only an allocation sets it again,
which has priority over the leave and reloads ``entry_written`` with zero.
The register never leaves the module, so the mutant is equivalent at the
ports. In simulation the mutated RTL gave the unmutated output in all
eleven runs.

Read from the RTL, the partition's three survivors change how taps are
grouped into lines and how windows pair for issue. They are expected to
cost cycles without corrupting data, which no check of the bench measures
exactly for these cases. They are listed weaknesses of the bench.

With the new cases the ``directed`` run takes 23,624 cycles (22,936
before), and the eleven runs take about 8.5 s together.
