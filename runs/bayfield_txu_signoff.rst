..
   ============================================================================
   bayfield_txu_signoff.rst : first whole sign-off run of the top
   ============================================================================

===================================
Run: whole sign-off of the top
===================================

1. Run
======

The sign-off command ran every check of the top on the layout of the frozen
RTL (commit d1de01f, layout record ``frozen_layout.rst``), with the bench
of commit bbaaf1b and the partition's views from its own routed layout::

  signoff run signoff/bayfield_txu.toml -j 10 --record --out build/signoff/bayfield_txu

The run took 102 minutes. Most of it went to the constraint audits, which
visit each of the 1,646 ports in both modes, once before and once after the
port budgets follow the clock tree, and to the DRC deck on the merged GDS.
The audits ran at about 5 s a port in their first 20 minutes, while LVS,
power and the drop analysis ran beside them, and at about 1 s a port
after.

2. Result
=========

The run ended ``SIGNOFF FAIL`` with 27 checks passed and two failed::

  PASS  size         2 of 2      PASS  lvs          7 of 7
  PASS  design       14 of 14    PASS  power        4 of 4
  PASS  structure    6 of 6      FAIL  ir           0 of 2
  PASS  placement    4 of 4      PASS  routing      6 of 6
  PASS  bench        15 of 15    PASS  mutants      2 of 2
  PASS  grid         7 of 7      PASS  drc          3 of 3
  PASS  coverage     3 of 3      PASS  exceptions   3 of 3
  PASS  macros       15 of 15    PASS  constrained  19 of 19
  PASS  crossings    3 of 3      PASS  clocks       16 of 16
  PASS  equiv        6 of 6      PASS  sdc          21 of 21
  PASS  parasitics   3 of 3      FAIL  levels       0 of 1
  PASS  electrical   13 of 13    PASS  goals        1 of 1
  PASS  slack        36 of 36    PASS  lock         2 of 2
  PASS  corners      11 of 11
  PASS  rtl          6 of 6
  PASS  gatesim      22 of 22

The figures of the run are given in the following table.

==============================  =====================================
Figure                          Value
==============================  =====================================
setup WNS, func, SS / TT / FF   +54.5 / +168.7 / +222.8 ps
hold WNS, func, SS / TT / FF    +17.8 / +10.6 / +7.4 ps
setup WNS, shift, SS            +5,489.1 ps
timed endpoints                 83,866
clock latency, SS               357 ps (``axi_clk``), 351 ps (``clk``)
clock skew                      43.5 ps
clock slew at the registers     25.2 ps
power on the workload, TT       168.8 mW, 150.1 mW of it in the SRAMs
static drop                     2.98% VDD, 3.19% VSS (22.3 mV)
placed cells, cell area         105,747, 16,325 um2
utilization                     56.3%
router violations, DRC          0, 0
lines and branches covered      99.7%, 98.9%
mutants caught                  27 of 30, 20 of 20 in control
==============================  =====================================

The worst setup path at SS runs from the partition's ``reg_busy`` output
to the AXI slave's state register, across from ``clk`` to ``axi_clk``::

  Startpoint: u_front (rising edge-triggered flip-flop clocked by clk)
  Endpoint:   u_axi.state[0]$_DFFE_PP_ (clocked by axi_clk)
       1.5580 v u_front/reg_busy (txu_front)
       1.7809   data arrival time
       0.0545   slack (MET)

3. Failures
===========

The static drop fails its 2.5% on both nets::

  fail drop/VDD: 2.9807 % (at most 2.5), 20.9 mV at u_banks.g_bank[4].u_bank.u_macro (233.972, 172.368)
  fail drop/VSS: 3.186 % (at most 2.5), 22.3 mV at u_tags.g_copy[0].g_pair[1].u_macro.u_macro (89.792, 86.016)

The SRAMs draw 150.1 of the 168.8 mW, and the worst drop of each 40 um
tile of the die lies over the data SRAM rows and the tag column (up to
20.9 mV on VDD and 22.3 mV on VSS), against 8 to 12 mV in the middle of the
cell channel. The grid script joins the macros' M4 pins only to the core's
M5 straps (0.12 um wide at a 5.4 um pitch), so the macros' current crosses
thin M5 and M6 straps before it reaches M8 and M9. The next layout needs a denser
grid over the macros, and bumps over the SRAM rows closer than the 40 um
pitch in x. The flow's own estimate had given 2.18% and 2.33% on the same
layout. The row stands in ``signoff/pending``.

The levels check failed because the partition's run then on record had
ended ``SIGNOFF FAIL`` on its stale pending row alone::

  fail txu_front: build/signoff/txu_front/report.json says FAIL

The row was removed and the partition's whole run made again, which
ended ``SIGNOFF PASS``. The levels check then passed in a partial run of
the top (record ``txu_front_signoff.rst``).

4. Notes of the run
===================

The run noted the following, among others.

- The SRAM timing views are typical only, so paths that touch them are
  estimates, and their power is only what Liberty states.
- The partition was timed by its own Liberty views and traced to its pins
  in LVS, not checked inside. Its drop counted with the 13.5 mW of its own
  run.
- The mutants that survived are the fill wait term (``txu_fill.sv`` line
  58), a bit of the next group's size in the scheduler (``txu_sched.sv``
  line 312) and a bit of ``entry_written`` on an entry's leave in the
  output queue (``txu_outq.sv`` line 124).
- The DRC deck ran on 156 of the die's 780 windows. 116,253 markers lie in
  15 rules that stock blocks break too and are not judged.


5. Revision A whole run
=======================

The top's layout of commit cb670a0 (revision A, with the denser M8 and M9
mesh, the square bump array, the pins on two layers an edge, the spread
placement, the balanced chains and the spares) was signed off whole on
commit 3d70846, whose layouts are those of cb670a0, after the partition's
whole run had passed and been recorded (``signoff run
signoff/bayfield_txu.toml -j 8 --record``, 96 minutes, with a CI run and
the ECO stages beside it)::

  SIGNOFF PASS bayfield_txu: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The drop, which failed in the first whole run, passed at 1.34% on VDD and
1.42% on VSS (top drop record), and the levels check passed against the
partition's run on record. The goals check passed both goals, 2.0 cycles
a quad (1.921 measured) and the die of 75,581 um2 (75,580 um2). The
following table gives the worst path of each mode, corner and check, from
the timing reports of the run. Slack is in ps.

=====  ======  =====  ========  ===============================================================
Mode   Corner  Check  Slack     Worst path
=====  ======  =====  ========  ===============================================================
func   SS      setup  +73.7     ``fill_valid`` to a copy of the fill buffer's head clock gate
func   TT      setup  +166.5    as at SS
func   FF      setup  +220.3    as at SS
func   SS      hold   +16.9     ``u_outq.g_entry[5].g_slot[7].texel[13]`` to
                                ``u_outq.g_entry[2].fetch[1]``
func   TT      hold   +13.7     as at SS
func   FF      hold   +8.4      ``u_outq.g_entry[5].g_slot[7].texel[8]`` to
                                ``u_outq.g_entry[4].g_slot[7].texel[8]``
shift  SS      setup  +5,515.3  ``filter_ready`` to ``u_outq.entry_complete[8]``
shift  FF      setup  +5,715.4  as at SS
=====  ======  =====  ========  ===============================================================

Hold in ``shift`` equals hold in ``func`` at each corner, and shift setup
is +5,642.8 ps at TT. The run's other figures are given in the following
table.

==============================  ==================================
Figure                          Value
==============================  ==================================
cells after synthesis           69,059
placed cells, cell area         110,622, 16,776 um2
die                             386.64 x 195.48 um, 75,580 um2
utilization                     58.7%
timed endpoints                 83,876
clock latency, skew, SS         361 ps, 39.4 ps
clock slew at the registers     24.7 ps
power on the workload, TT       169.7 mW, 150.0 mW of it in the
                                SRAMs and the partition
static drop, VDD and VSS        1.34% (9.41 mV), 1.42% (9.91 mV)
router violations, DRC          0, 0
lines and branches covered      99.7%, 99.0%
mutants caught                  28 of 30, 20 of 20 in control
gate-level runs                 24 of 24
==============================  ==================================

The two mutants that survive are the scheduler's next-group mutant and
the invalidation's ``!inval_done`` mutant, both recorded with their
reasoning in the testbench record.
