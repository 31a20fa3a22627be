..
   ============================================================================
   txu_front_signoff.rst : whole sign-off runs of the partition
   ============================================================================

=========================================
Run: whole sign-off of the partition
=========================================

1. Run
======

The sign-off command ran every check of the partition on the routed layout
of commit 494588d (``signoff run signoff/txu_front.toml -j 6 --out
build/signoff/txu_front``, 38 minutes, with other runs on the machine). The
testbench is the top's, with the partition tested as ``txu_tb.dut.u_front``.

2. Result
=========

The run ended ``SIGNOFF FAIL``: 25 checks passed, gate-level simulation
failed, and the run's figures were not yet recorded. The report's lines::

  PASS  placement    4 of 4      PASS  power        3 of 3
  PASS  size         2 of 2      PASS  routing      6 of 6
  PASS  design       14 of 14    PASS  ir           2 of 2
  PASS  grid         7 of 7      PASS  rtl          6 of 6
  PASS  structure    6 of 6      PASS  bench        14 of 14
  PASS  lvs          7 of 7      PASS  coverage     3 of 3
  PASS  crossings    2 of 2      FAIL  gatesim      0 of 22
  PASS  equiv        5 of 5      PASS  drc          3 of 3
  PASS  electrical   13 of 13    PASS  exceptions   3 of 3
  PASS  parasitics   3 of 3      PASS  constrained  19 of 19
  PASS  slack        30 of 30    PASS  clocks       10 of 10
  PASS  corners      11 of 11    PASS  sdc          20 of 20
  PASS  mutants      2 of 2      ERROR record       0 of 1

The main figures are given in the following table.

==============================  ==========
Figure                          Value
==============================  ==========
setup slack, worst corner       +28.6 ps
hold slack, worst corner        +6.3 ps
clock latency, SS               227 ps
clock skew                      19.2 ps
clock slew at the registers     29.9 ps
power on the workload, TT       13.3 mW
static drop                     0.07%
utilization                     80.2%
==============================  ==========

The ``rtl`` check proved 32,240 of 32,983 points and left 743, all of them
bits of the address generator's beat weights, to 20,000 random cycles.

3. Gate-level simulation
========================

Every run failed on both netlists, from three random starts and from all
ones. Two causes were seen.

Nine of the eleven runs stopped at the second clock edge on an assertion
of the output queue (``txu_outq.sv`` line 197). The top is simulated as
RTL around the partition's netlist, and the synchronized core reset of
``txu_reset_sync`` starts at the random value and asserts only after two
edges, so the queue's assertions judge a random state. The assertions must
wait until the reset has acted once.

The ``reset_axi`` run failed from every start with descriptor 13 reading
its old value after the second AXI reset::

  BENCH FAIL 7200.5 ns cycle 7200 reset_axi: register 1d0 reads 6a3b88e6,
    expected b222662c

The RTL passes the same run from random starts with the same seeds, and
the partition's netlist is proved equal to the RTL, so the difference lies
in how the two are simulated. It is not explained yet.

4. Not checked
==============

The top's levels check, which needs this run to pass, has not run.

5. Second whole run, frozen RTL
===============================

The sign-off command ran every check again on the layout of the frozen RTL
(commit d1de01f, layout record ``frozen_layout.rst``), with the bench of
commit bbaaf1b and the figures recorded::

  signoff run signoff/txu_front.toml -j 6 --record --out build/signoff/txu_front

It took 38 minutes while the top's layout shared the machine for the first
six. It ended ``SIGNOFF FAIL`` on one item alone: every gate-level run
passed, 22 of 22 on both netlists from three random starts and from all
ones, and the pending row of gate-level simulation had to be removed::

  FAIL  gatesim      22 of 23 items passed, 2057 s
          fail pending/*: nothing fails under the pending row
          txu_front:gatesim: remove the row
  SIGNOFF FAIL txu_front (not signed off): 25 passed; failed: gatesim;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

The row has since been removed. The two causes of the first run's failures
were fixed as follows.

- The RTL assertions now judge the state only once the core reset has been
  seen low (commit d1de01f). Before, the output queue's checks judged the
  power-up state in the two cycles that the reset synchronizer takes.
- The reset_axi run's stale descriptor was a fault of the bench, not of the
  netlists: when the write that an AXI reset cut was to descriptor 13, the
  bench's settling step put the old descriptor back into its model after
  the first write after the reset had given descriptor 13 a new size. The
  RTL failed the same way for bench seeds 7, 10, 15, 27, 28 and 33 of 1 to
  40. The netlists met the case with seed 5 because the bench drew other
  values there from cycle 458 on; why their draws differ was not traced.
  The bench was fixed (commit bbaaf1b), and seeds 1 to 40 then passed on
  the RTL.

The run's figures, as written to ``runs/signoff.csv``:

==============================  ==============================
Figure                          Value
==============================  ==============================
setup WNS, func, SS / TT / FF   +32.9 / +287.1 / +317.0 ps
hold WNS, func, SS / TT / FF    +22.9 / +13.3 / +5.6 ps
setup WNS, shift, SS            +5,599.7 ps
timed endpoints                 44,348
clock latency, SS               236 ps
clock skew                      21.8 ps
clock slew at the registers     29.4 ps
power on the workload, TT       13.5 mW
static drop                     0.07% (0.49 mV)
placed cells, cell area         62,519, 9,146 um2
utilization                     81.1%
router violations, DRC          0, 0
lines and branches covered      100%, 100%
mutants caught                  28 of 30, 19 of 20 in control
==============================  ==============================

Read with this run's SS parasitics and the func constraints in a separate
OpenSTA session, the worst path into the scheduler's select-loop registers
(``u_sched.head_*``, ``select_*``, ``pending_q*``, ``occupied_q*``) has
+136.1 ps, from ``u_sched.slot[3].word[0]`` to
``u_sched.select_fetch_q[16]`` through 15 gates. ECO 2 needs 100 ps.


6. Third whole run
==================

With the stale row removed, the same layout and bench were run whole once
more (``signoff run signoff/txu_front.toml -j 6 --record``, 41 minutes, with
a bench build beside it). Every check passed, and its figures equal those
of the second run::

  SIGNOFF PASS txu_front: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The top's levels check then passed on its own (``signoff run
signoff/bayfield_txu.toml --only levels --out build/signoff/top_levels``)::

  PASS  levels       1 of 1 items passed, 32 s


7. Revision A whole run
=======================

The partition's layout of commit cb670a0 (revision A: the frozen RTL with
the cache invalidation and the STATUS.BUSY hold, drawn at 54% of its core,
the footprint lengths kept for ECO 1, spares and the balanced chains) was
signed off whole on the bench of that commit (``signoff run
signoff/txu_front.toml -j 6 --record``, 39 minutes, with the top's layout
and a CI run beside it)::

  SIGNOFF PASS txu_front: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The following table gives the worst path of each mode, corner and check,
from the timing reports of the run. Slack is in ps.

=====  ======  =====  =======  =========================================================
Mode   Corner  Check  Slack    Worst path
=====  ======  =====  =======  =========================================================
func   SS      setup  +38.4    ``u_lod.stage2_length_y[1]`` to ``u_lod.stage3_lod_raw[0]``
func   TT      setup  +268.3   ``quad_valid`` to the LOD unit's skid clock gate
func   FF      setup  +326.4   ``u_sched.alloc_fetch[2]`` to the port ``alloc_fetch[2]``
func   SS      hold   +17.7    ``u_lod.stage0_quad[257]`` to ``u_lod.stage1_index[1]``
func   TT      hold   +12.7    ``u_sched.slot[2].line[241]`` to ``u_sched.slot[1].line[241]``
func   FF      hold   +7.6     ``u_sched.slot[2].line[222]`` to ``u_sched.slot[1].line[222]``
shift  SS      setup  +5,560.1 ``quad_valid`` to a stage clock gate of the LOD unit
shift  FF      hold   +7.6     as in ``func``
=====  ======  =====  =======  =========================================================

Hold in ``shift`` equals hold in ``func`` at each corner, and shift setup is
+5,668.3 ps at TT and +5,729.6 ps at FF. The run's other figures are given
in the following table.

==============================  ==============================
Figure                          Value
==============================  ==============================
cells after synthesis           48,080 (10,943 registers)
placed cells, cell area         61,553, 9,101 um2
die, core                       73.224 x 180.36 um, 12,664 um2
utilization                     72.3%
timed endpoints                 44,754
clock latency, skew, SS         235 ps, 20.2 ps
clock slew at the registers     28.9 ps
power on the workload, TT       13.4 mW (2.7 mW of clock)
static drop                     0.078% (0.54 mV), limit 0.5%
router violations, DRC          0, 0
lines and branches covered      100%, 100%
mutants caught                  all drawn, all in control logic
gate-level runs                 24 of 24
==============================  ==============================

The select loop, read with this run's SS parasitics and the func
constraints (``make select-loop``), has +128.4 ps at its worst register
input (``u_sched.head_fetch_q[3]`` to ``u_sched.head_fetch_q[13]``), 170
inputs timed, against the 100 ps that ECO 2 needs. The same target fails
when its register pattern matches nothing.
