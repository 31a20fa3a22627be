..
   ============================================================================
   reset_assertion.rst : timing the assertion of both resets
   ============================================================================

=======================================================
Run: the assertion of rst_n and axi_rst_n, timed
=======================================================

1. Run
======

Release 1.3 asserts both resets asynchronously: each synchronizer's two
flip-flops and the partition's reset flip-flop clear as soon as their
reset falls, and the registers behind them reset synchronously from the
first edge at which the reset is low. The timer, OpenSTA in OpenROAD as
installed, carries no path from a register's clear to its output unless
the variable ``sta_preset_clear_arcs_enabled`` is 1, and its default is 0.
Release 1.3's constraints did not set it, so each reset port was timed
only to the recovery and removal checks at the clears, and the assertion
to the registers, clock-gate enables and outputs behind them was not timed
anywhere.

The constraints of both sign-off modes at both levels now set it
(commit 1ac19b6; first in every flow stage too, commit ce7e4b5, section
3). The partition's ``rst_n`` takes a budget of 650 ps in both modes'
constraints: the top's 500 ps, 100 ps for the top synchronizer's clear to
its buffered output at SS, and the 50 ps segment. Two paths from
``axi_rst_n`` have a later end, each with its reason in the constraints:
the AXI ready and valid outputs, within their output budget after the
first edge of ``axi_clk`` at which ``axi_rst_n`` is low (multicycle 2, hold
at the launch edge), and the two core-domain flip-flops that sample the
AXI reset, on the edge of ``clk`` that falls on that ``axi_clk`` edge.
``make reset-async`` now asserts every AXI ready and valid output low
after each ``axi_clk`` edge at which ``axi_rst_n`` is low, which is all
the first of these asks, and ``make reset-async-bad`` catches a
synchronizer whose two flops both assert synchronously by that assertion
(2 of 2 cases caught, commit 64287d8).

Two checks report the assertion as a path class of its own, from each
reset port through the outputs of the registers whose clears it reaches
(the endpoints of its recovery checks), and fail when a session finds no
such path: ``make flat-timing``, across both levels (commit 850d169), and
``make reset-timing``, on one level alone (commit 7d8a8a8).

2. Before: the release 1.3 layouts
==================================

On the release 1.3 sign-off runs (layouts of d1a82c1), with the
constraints of commit 816e9ae, both checks fail for want of a path:
``make flat-timing FLAT_SDC_DIR=...`` with a copy of 816e9ae's top
constraints ends with 24 failures, four in each of the six sessions::

    flat timing: FAIL
      func SS: reset_core_assert setup: no path
      func SS: reset_core_assert hold: no path
      func SS: reset_axi_assert setup: no path
      func SS: reset_axi_assert hold: no path

and ``make reset-timing`` with a copy of 816e9ae's partition constraints
prints ``rst_n setup no path`` and ``rst_n hold no path`` in every mode at
SS and FF. ``make reset-timing-bad`` and the fourth case of ``make
flat-timing-bad`` (13 cases rejected) repeat this on the constraints
without the arcs.

The same layouts with the new constraints, in ps:

================================  ===========  ===========  ==========================================
Class                             Setup, SS    Hold, FF     Worst endpoint at SS
================================  ===========  ===========  ==========================================
``rst_n``, flat, both levels      -1,023.0     +101.1       ``u_front/u_sched.head_fetch_q[39]`` D
``axi_rst_n``, flat               +68.5        +72.3        ``u_axi.s_axi_rdata[6]`` D
``rst_n``, partition alone        -651.7       +144.7       ``u_sched.head_fetch_q[39]`` D
================================  ===========  ===========  ==========================================

At TT the flat ``rst_n`` class misses by 587.7 ps and at FF by 336.6 ps;
in ``shift`` every class meets by more than 1,500 ps. The worst flat path
at SS, from the port's budget at the mean clock arrival::

    rst_n (in), 500 ps after the mean arrival               918.9
    input buffer, rebuffer and load-slew buffers (7)        1,144.3
    u_core_reset.rst_n_sync, RESETN to QN                   1,211.6
    top reset net, five stages, to the partition            1,365.8
    input buffer, buffers and two hold cells (5)            1,545.1
    u_front/reset_n, RESETN to QN                           1,618.3
    partition reset tree, six stages                        1,951.9
    next-state logic of u_sched.head_fetch_q[39]            2,314.9
    required at the register, setup at SS                   1,291.5

3. Trial: the flow times the assertion too
==========================================

With the arcs enabled in every flow stage as well (the flow's parasitics
file sets the variable, since the constraints that the flow writes between
stages do not carry it), both revisions were laid out again from an empty
``build/`` on commit ce7e4b5 with ``NUM_CORES=8``, ECO 1 and ECO 2 applied
again (ECO 1 +104 / -21 instances, 0.22%; ECO 2 +94 / -21, 0.20%, both
proved equal to their patched RTL by ``make equiv-eco1-front`` and
``make equiv-eco2-front``). The flow's final timing at its slow corner:

=========================  ==========  ============  =========
Level                      WNS         TNS           Hold, FF
=========================  ==========  ============  =========
``txu_front``, A           -189.9      -103,457.4    +6.2
``txu_front``, B           -217.0      -106,486.4    +6.2
``bayfield_txu``, A        -350.4      -125,230.2    +7.7
``bayfield_txu``, B        -377.6      -125,257.3    +7.7
=========================  ==========  ============  =========

The sign-off command on commit 64287d8 (``--release``) ended ``SIGNOFF
FAIL`` on both partitions, with slack and record failing and every other
check passing (25 and 26 passed): ``setup/func/SS`` -184.2 ps, 1,280 of
21,909 endpoints (revision B -211.9 ps, 1,292), and ``setup/func/TT``
-39.0 ps (B -63.2 ps), from ``rst_n`` to the clock-gate enable of
``u_regfile.descriptor[4]`` (B ``u_sched.age_q[2]``); the record check
failed on that slack and on the wire length, 371,500 um against 350,820
(B 374,260 against 353,120). ``make reset-timing`` on partition A gave
-183.9 ps at SS and +85.8 ps hold at FF.

The repair spent itself on endpoints that cannot close and lost the rest:
``make select-loop`` on the two partition runs, whose worst paths start at
the scheduler's registers, gave -85.0 ps (A) and -104.1 ps (B), against
+126.2 and +124.5 ps in release 1.3. The top's sign-off was stopped, and
the trial's layouts were not used further. The flow reads its constraints
of release 1.3 again (commit 1ac19b6), which rebuild the layouts of
d1a82c1, and only the sign-off modes time the assertion.

4. Trial: the assertion bypasses the clears
===========================================

``runs/reset_bypass.patch``, applied to commit 64287d8, gives each
synchronizer and the partition's reset flip-flop a gate that passes the
reset port straight to their output (``rst_n_sync = second_stage &&
rst_n``, ``reset_n = reset_q && rst_n``), which leaves the function as it
is, and leaves the timer's clear arcs off, since the gate holds its output
low from the port before the clear moves the flip-flop. Both levels of
revision A were laid out from an empty build with ``NUM_CORES=4``. The
flow's final timing at its slow corner: the partition -35.6 ps (TNS
-528.2 ps, hold +7.5 ps at FF), worst at the clock-gate enable of
``u_regfile.shadow_gate``; the top -99.0 ps (TNS -134.2 ps), at the
partition's ``rst_n`` pin, which the top reaches 128 ps after the port's
budget against a setup of 108.8 ps in the partition's view. The clock-gate
enables sit about 110 ps early in the partition's tree and take 43 ps of
setup, so the assertion to them has about 320 ps from the top's port at
SS. The trial was not signed off and is not in the design.

5. Sign-off on the release 1.3 layouts
======================================

The layouts are release 1.3's, made at d1a82c1; the layout inputs of
1ac19b6 equal d1a82c1's (``git diff d1a82c1 1ac19b6`` touches no file in
``rtl/``, ``flow/``, ``tools/`` or ``eco/``, nor the flow's constraints
``txu_front.sdc`` and ``bayfield_txu.sdc``), so main's flow rebuilds them.
The sign-off command ran on each release configuration with ``--release``
at 1ac19b6, in a clone of that commit: the two partitions side by side
with 7 jobs each, then each top with 12 jobs, one at a time. ECO 1
alone's configurations were not run.

=======================  ==============  =======================================  ================
Configuration            Verdict         Failed checks                            Passed
=======================  ==============  =======================================  ================
``txu_front``            SIGNOFF FAIL    slack, record                            25
``txu_front_rev_b``      SIGNOFF FAIL    slack, record                            26
``bayfield_txu``         SIGNOFF FAIL    slack, levels, record                    27
``bayfield_txu_rev_b``   not ended       .                                        .
=======================  ==============  =======================================  ================

The slack check of the partition::

    fail setup/func/SS: -0.65152 ns (at least 0), rst_n to u_sched.head_fetch_q[39]$_SDFFE_PP0P_/D; 1143 of 21909 endpoints miss, by 390.5 ns in all
    fail setup/func/TT: -0.36155 ns (at least 0), rst_n to u_sched.head_fetch_q[39]$_SDFFE_PP0P_/D; 1143 of 21909 endpoints miss, by 169 ns in all
    fail setup/func/FF: -0.19713 ns (at least 0), rst_n to u_sched.head_fetch_q[39]$_SDFFE_PP0P_/D; 897 of 21909 endpoints miss, by 45.01 ns in all

Revision B's partition misses by 657.7, 366.3 and 200.3 ps (1,146
endpoints at SS). The record check fails on the same slack against the
recorded +33.1 ps, and every other figure of the record, the wire length
and the power among them, is within its bound. Hold is +6.1 ps at FF on
both partitions, as in release 1.3; in ``shift`` every setup meets. Every
other check passed on both partitions, as in release 1.3: bench, coverage,
mutants (survivor 91 in revision A), gate-level simulation, the
equivalence and RTL checks, DRC, LVS, power and IR drop.

The top of revision A fails the same way, 606.3 ps at SS, 280.0 ps at TT
and 99.5 ps at FF, all estimates, from ``rst_n`` through the synchronizer's
clear to the output queue's ``u_outq.head[12]`` (2,552 of 41,718 endpoints
at SS); with the partition by its timing view, which carries no path
through the partition's reset flip-flop's clear, the top's run sees the
top's own registers only. Its levels check fails because the partition's
run fails. Its record check fails on that slack, on the figures of the two
new multicycles (6 exceptions against 2, 14 excepted endpoints against 0,
and the new figure ``multicycles``), and on power, 119.05 mW against
131.92: the top counts the partition at its own run's power only when that
run passes, so the figure leaves out the partition's 12.97 mW. Hold is
+8.0 ps at FF, and every other check passed (27), as in release 1.3.

Revision B's top started at 00:25 UTC, beside the end of revision A's,
and had not ended when these records were written. Its layout is revision
A's with revision B's partition; its slack check had ended with the same
three misses as revision A's (-606.27, -279.96 and -99.53 ps at SS, TT
and FF, 2,552 endpoints at SS), and its pending rows repeat revision A's.

The assertion by level and revision, setup at SS and hold at FF, in ps,
from ``make reset-timing`` on the partitions' runs and on the top's run
(with the partition's view of each corner, ``RESET_TIMING_LIBS``), and
``make flat-timing`` on revision A's runs, at 1ac19b6:

============================  ===============  ===============
Class                         Revision A       Revision B
============================  ===============  ===============
``rst_n``, partition alone    -651.7 / +144.7  -658.5 / +145.8
``rst_n``, top alone          -606.4 / +105.0  not run
``rst_n``, flat               -1,023 / +101.1  not run
``axi_rst_n``, flat           +68.5 / +72.3    not run
============================  ===============  ===============

``make select-loop`` on the two partition runs, whose paths now start at
registers, gives +126.2 ps (A) and +124.5 ps (B), as in release 1.3.

6. Open
=======

The assertion of ``rst_n`` does not meet its budget at SS or TT in
either revision, at either level, and it is listed in ``signoff/pending``
and the README with these figures. Its cause is the design's: two clears
in series between the port and the registers, each behind buffers and,
where its removal check needs them, delay cells, then two reset trees, and the clock-gate enables
early in the tree. The layout cannot close it (section 3); a gate past the
clears came within 99 ps (section 4).
