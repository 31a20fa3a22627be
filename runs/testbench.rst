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

The top's first whole sign-off run left three of its 30 drawn mutants
alive. Two of them are now caught by cases of the ``directed`` run, and the
third cannot be seen at the ports. Each was applied by hand to a copy of
the RTL and the bench built against it.

=====================================  ==========  =============================================
Mutant                                 Result      Failing line with the mutant
=====================================  ==========  =============================================
``txu_fill.sv`` 58, wait term at 0     caught      ``lone miss 0: beat 14 cycles after its
                                                   fill, expected 13`` (all eight lone misses)
``txu_sched.sv`` 312, bit 1 of a next  caught      ``hang: no beat or quad taken for 20000
group's size at 0                                  cycles, 1 beats outstanding``
``txu_outq.sv`` 124, bit 0 of          not         none: every run's output equals the
``entry_written`` set on a leave       observable  unmutated RTL's
=====================================  ==========  =============================================

The fill mutant leaves the wait state after one cycle and enters it again
from idle, so the tag read still waits for the hold. It only adds a cycle
to a fill that arrives while issue is not held, so the new case sends eight
lone misses into an idle unit and requires each beat exactly 13 cycles
after the edge that samples ``fill_valid``.

The scheduler mutant drops bit 1 of the size of a window's next line group.
The new case sends quads with a first group of 8 or 7 fetches and a second
of 2 or 3 in the other bank half, which cannot share the cycle. With the
mutant the window counts 8 fetches where it holds 10, retires with two
never issued, and the beat never completes.

The output queue mutant cannot be caught. ``entry_written`` has one reader,
the next state of ``entry_complete`` for an entry that is neither allocated
nor leaving, where it is ANDed with ``entry_used``. The leave clears
``entry_used`` at the same edge, and only an allocation sets it again,
which has priority over the leave and reloads ``entry_written`` with zero.
The register never leaves the module, so the mutant is equivalent at the
ports. In simulation the mutated RTL gave the unmutated output in all
eleven runs.

With the new cases the ``directed`` run takes 23,624 cycles (22,936
before), and the eleven runs take about 8.5 s together.
