..
   ============================================================================
   core_reset_gates.rst : core reset closing the ports ahead of its trees
   ============================================================================

==================================================================
Run: the core outputs gated by the reset, and one layout of both
==================================================================

1. Cause
========

With the timer's clear arcs enabled (commit 1ac19b6), the assertion of
``rst_n`` missed its budget at every corner in ``func``. From the port it
passed seven input and hold buffers, the clear of the top synchronizer,
five stages of the top's reset net, the partition's input and hold
buffers, the clear of the partition's reset flip-flop, a six-stage reset
tree and the next-state logic, about 1.4 ns at SS against 500 ps. The four
core outputs that the interface specification, section 4, ties to the
first edge with ``rst_n`` low (``quad_ready``, ``filter_valid``,
``miss_valid``, ``fill_credit``) were registers behind that path, so in
silicon they could stay high after that edge and take or offer a transfer
that the reset then dropped. The AXI slave's view of the core reset came
through the same synchronizer and missed its single axi_clk cycle by up to
519 ps at SS (``s_axi_rdata``), so an access in progress could end OKAY.

2. Change
=========

RTL (commit 23909e9). The four outputs are gated by the reset ahead of
the trees: ``quad_ready`` by the partition's ``rst_n`` pin inside
``txu_front``, the other three by the synchronizer's output in
``bayfield_txu``. The AXI slave refuses accesses when either the
``rst_n`` port or the synchronizer's output is low. Outside reset the
function at every port is unchanged.

Constraints (commits dbde148, dbf2115, 28a52d9), each exception with its
reason beside it:

=====================================================  ==================  ================
Path                                                   Level, mode         End
=====================================================  ==================  ================
fall of ``rst_n`` to the four gated outputs            top, ``func``       multicycle 2
fall of ``rst_n`` to every register of ``clk``         top, ``func``       multicycle 3
fall of ``rst_n`` through the synchronizer to AXI      top, ``func``       multicycle -end 2
synchronizer's output to the four gated outputs        top, flow and sign  multicycle 2
clock-launched fall of the synchronizer's output       top, ``func``       false path
``rst_n`` to ``quad_ready``                            partition, both     multicycle 2
fall of ``rst_n`` to every register                    partition, ``func`` multicycle 3
=====================================================  ==================  ================

The partition's budget for the fall of ``rst_n`` is 1,000 ps in ``func``,
the figure that the top's port, input buffers, synchronizer and reset net
reach at SS. Registers behind the reset take it by the third edge. With
``rst_n`` low for at least four cycles and the synchronizer releasing two
edges after it rises, each of them then holds its reset value for at least
two more edges, and no port takes a transfer in between. The false path
covers a fall of the synchronizer's output from a clock edge, which cannot
happen because that output falls only through its clear, together with
its first flip-flop. Before it, flat timing timed that fall single-cycle
through the clear of the partition's reset flip-flop and failed by
295.0 ps at SS.

Checks. ``make reset-async`` (commit 9f67251, 28a52d9) runs the bench
twice, once with every unit's reset falling only at the third edge with
``rst_n`` low, and asserts each multicycle and the false path: the four
outputs low 250 ps after every edge with ``rst_n`` low, SLVERR for
accesses in progress or arriving, the sources behind the gates low when
the gates open, the AXI slave's refusal up whenever the synchronizer's
output falls, that output never high with its first flop low, and that
output still low, with the refusal up, whenever the port rises. ``make
reset-async-bad`` catches 10 of 10 faulty copies.

Sign-off's crossing check lets a reset named asynchronous reach
synchronizer chains only, and failed the top on the AXI slave's path from
the port (commit c6729db). That path is declared as a crossing of its own,
with scheme ``other``, which the command prints as listed and not
verified: its assertion is timed within the port's budget, and its release
is held by the synchronizer's output, as ``make reset-async`` asserts. ``make
reset-timing`` (commit 122fec7) now also reports the worst path of each
port's fall by any route, so the gates ahead of the clears are in it.

3. Before
=========

The project's reset timing checks on the release 1.3 sign-off runs (the
layouts of d1a82c1) with the constraints of 1ac19b6 fail at both levels,
in flat timing and on both revisions. Revision B's top has revision A's
top layout, so it was read with revision A's top netlist and parasitics
and revision B's partition views. Worst slack in ps::

    make reset-timing   partition A   rst_n      setup SS -651.7   TT -362.1   FF -197.1   hold FF +144.7
                        partition B   rst_n      setup SS -658.5   TT -366.1   FF -200.5   hold FF +145.8
                        top A         rst_n      setup SS -606.4   TT -282.8   FF  -98.6   hold FF +105.0
                                      axi_rst_n  setup SS  +68.5   TT +345.3   FF +496.8   hold FF  +72.3
                        top B         rst_n      setup SS -606.4   TT -282.8   FF  -98.6   hold FF +105.0
                                      axi_rst_n  setup SS  +68.5   TT +345.3   FF +496.8   hold FF  +72.3
    reset timing: FAIL, negative slack                  (each of the six runs)

    make flat-timing    A   rst_n      setup SS -1,023.0   TT -587.7   FF -336.6   hold FF +101.1
                            axi_rst_n  setup SS    +68.5   TT +345.3   FF +496.8   hold FF  +72.3
                        B   rst_n      setup SS -1,029.0   TT -588.5   FF -341.5   hold FF  +99.4
                            axi_rst_n  setup SS    +68.5   TT +345.3   FF +496.8   hold FF  +72.3
    flat timing: FAIL                                   (both revisions)

4. After
========

The same checks on the new layouts, run on the partitions' sign-off runs
and the tops' record runs of section 6 (the same databases and
parasitics as the release runs), with the constraints of 122fec7. Worst
slack in ps. "Clears" is the class through the clears, "fall" is every
path of the port's fall, the gates ahead of the clears included.

===========  ========  ===========  =========================  =========================  ==========
Level        Revision  Reset        Setup SS / TT / FF, clears  Setup SS / TT / FF, fall   Hold FF
===========  ========  ===========  =========================  =========================  ==========
partition    A         rst_n        +1,144 / +1,390 / +1,527    +327.2 / +384.7 / +418.5   +42.2
partition    B         rst_n        +1,141 / +1,389 / +1,524    +328.2 / +386.5 / +418.7   +42.4
top          A         rst_n        +151.0 / +417.2 / +537.2    +48.4 / +181.2 / +245.3    +32.5
top          A         axi_rst_n    +303.3 / +500.1 / +610.1    +303.3 / +500.1 / +610.1   +71.9
top          B         rst_n        +151.0 / +417.2 / +537.2    +48.4 / +181.2 / +245.3    +32.5
top          B         axi_rst_n    +303.3 / +500.1 / +610.1    +303.3 / +500.1 / +610.1   +71.9
flat         A         rst_n        +162.2 / +415.5 / +536.7    .                          +91.8
flat         A         axi_rst_n    +303.3 / +500.1 / +610.1    .                          +71.9
flat         B         rst_n        +160.3 / +417.3 / +537.4    .                          +92.2
flat         B         axi_rst_n    +303.3 / +500.1 / +610.1    .                          +71.9
===========  ========  ===========  =========================  =========================  ==========

The worst fall at the top is the AXI slave's single-cycle path from the
port (``s_axi_rdata[3]``), and in the partition the ``quad_ready`` gate.
Every run ended ``reset timing: PASS`` in both modes (shift at 10 ns
meets by more than 1 ns). ``make flat-timing`` passes on both revisions:
setup WNS +22.4 / +158.4 / +218.2 ps at SS / TT / FF and hold +7.1 ps at
FF (revision B +22.8 / +159.2 / +218.5 and +7.1), with the register paths
inside the partition at +22.4 ps.

5. Layout
=========

The partition and the top were laid out again from the RTL by ``make``
with 8 threads (commit dbf2115; a second build from the same inputs gave
byte-equal final DEFs of all six layouts), and ECO 1 and ECO 2 were
applied again to the routed partition:

========================  ===================  ===================
Figure                    Partition            Top
========================  ===================  ===================
Synthesized cells         47,808 (48,047)      .
Flow setup, slow / fast   +16.2 / +197.6       +22.5 / +216.1
Flow hold, slow / fast    +23.1 / +7.7         +13.2 / +7.3
Global-route overflow     2 (3)                23 (52)
Hold buffers              3,228 (2,750)        6,673 (4,899)
Routed wire length, um    346,998 (350,819)    1,307,026 (1,334,212)
SLVT share                4.6% (2.8%)          2.5% (9.6%)
========================  ===================  ===================

Release 1.3's figures are in brackets. ECO 1 changes 148 of 57,484
instances (0.26%) and ECO 2 252 of 57,583 (0.44%), both under the 1.5%
limit, and ``make equiv-eco1-front`` and ``make equiv-eco2-front`` prove
both routed netlists equal to their RTL (EQUIVALENT, exit 0). The
partition's hold buffers stay over their limit of 2,053: the global-route
stage's repair inserted 878 for a single endpoint. Six of the 20 SRAM
clock pins arrive within 10 ps of release 1.1 at SS. Both stay open.

6. Sign-off
===========

The record of the main figures moved with the new layouts and the new
exceptions, so each configuration first ran with ``--record`` (the
partitions whole, the tops with ``--only`` on the checks whose figures
moved), and the file was committed (692dd79, 2f94d94, 93a61b4, 63a49ac). Those runs failed only on the
pending rows of the reset assertion, which the slack now left nothing
under. The release runs followed with ``--release``, each in a clean
clone, 8 or fewer jobs:

==============  ========  =========  ==========================================  =======
Configuration   Revision  Commit     Verdict                                     Passed
==============  ========  =========  ==========================================  =======
txu_front       A         692dd79    SIGNOFF PASS                                27
txu_front       B         c6729db    SIGNOFF PASS                                28
bayfield_txu    A         63a49ac    SIGNOFF FAIL: gatesim, power, ir, record    26
bayfield_txu    B         63a49ac    none, stopped when memory ran out           .
==============  ========  =========  ==========================================  =======

Between these commits only ``runs/signoff.csv`` (the rows of the other
configurations), the top's configuration files (``[[crossing]]``, read by
the tops' runs alone) and records and documents changed; each run lists
the same hashes for the RTL, constraints, netlists, DEF and GDS. The
command reads the record at the end of a run, so the tops' runs compared
the record of 63a49ac.

Revision A's top failed on three checks that did not run. At 05:47 a
memory guard, started to stop the hit-latency bench when memory ran low,
stopped every simulator build on the machine, and so also the top's
activity build (``power``, ``ir``) and its final-netlist gate-level build
(``gatesim``); ``record`` then failed on the power figure that was not
measured. Its other 26 checks passed, ``slack``, ``exceptions``,
``crossings``, ``levels``, ``drc``, ``lvs``, ``mutants`` and every other
figure of the record among them::

    PASS  slack        ... setup +23.7 / +151.7 / +215.6 ps at SS / TT / FF, hold +7.3 ps at FF
    PASS  levels       txu_front build/signoff/txu_front/report.json says PASS
    PASS  mutants      27 of 30 caught, control 19 of 20
    FAIL  gatesim      final/build the bench does not build: no output
    FAIL  power        run the bench does not build
    SIGNOFF FAIL bayfield_txu (not signed off): 26 passed; failed: gatesim, power, ir, record

A rerun of the three checks alone on 63a49ac (``signoff run
signoff/bayfield_txu.toml --only gatesim,power,ir``) passed them::

    PASS  gatesim      24 of 24 items passed
    PASS  power        132 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 1.2193 % (at most 2.5), drop/VSS 1.136 %

It is not a release verdict.

Revision B's top run started at 06:32 and was stopped by the kernel at
06:50 when the machine ran out of memory, with both tops' runs, revision
B's partition run and a record run at work; it gave no verdict. The
record run of revision B's exceptions was stopped first by a guard, so
its record still holds release 1.3's exceptions, and its release run
would fail the record check on them until a record run writes them.

Partition figures, revision A (B): setup +23.5 (+23.8) ps at SS, +244.0
(+244.4) at TT and +288.3 (+287.7) at FF, hold +7.1 ps at FF, 12.98
(13.17) mW, drop 0.094% (0.094%), mutants 30 of 30 and 19 of 20 (30 of 30
and 20 of 20; the survivor is 91, caught by ``make commit-order-bad``),
coverage 100% of lines and branches. The select loop keeps +120.7 ps at SS
in revision A and +72.2 ps after ECO 2 (``make select-loop``).

7. Open and not run
===================

* The partition's hold buffers, 3,228 against 2,053, the SRAM clock
  arrival (6 of 20 within 10 ps) and the global-route overflow (2 and 23
  edges) stand in ``signoff/pending``.
* ECO 1 alone (``txu_front_eco1``, ``bayfield_txu_rev_a1``) was laid out
  again but not signed off on these layouts.
* Revision B's partition ran three times with ``--release``: the kernel
  stopped the first when memory ran out, and the second lost its mutant
  and power builds to the memory guard; the third passed, and its verdict
  is the one above.
* Both tops' release runs are to be made again: revision A's whole, and
  revision B's after a record run of its exceptions.
* ``make power-groups`` needs a top run with its power, and was not run.
  ``make hit-latency-rev-b`` was stopped twice by the memory guard and
  passed on its third run (36 of 36).
