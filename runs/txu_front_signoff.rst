..
   ============================================================================
   txu_front_signoff.rst : first whole sign-off run of the partition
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
