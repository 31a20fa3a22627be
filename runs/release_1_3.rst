..
   ============================================================================
   release_1_3.rst : release 1.3, reset assertion and SRAM bound
   ============================================================================

=======================================
Run: release 1.3, revisions A and B
=======================================

1. Run
======

Release 1.3 carries two corrections to release 1.2. Both resets now act
from the first edge of their clock at which they are low, and the SRAM
macros are timed at SS and FF with a bound taken from the kit's own cells
in place of a flat 10% derate. Function, ports, cycle timing, pins,
outline and die are those of release 1.2. The layout was made anew from
the corrected RTL and constraints, with ECO 1 and ECO 2 applied again to
the new routed partition.

``make signoff RELEASE=1`` ran on commit d1a82c1 in a clone whose
``build/`` folder started empty, with ``SIGNOFF_JOBS=14``, on this machine
(15 cores). It laid out both revisions and ECO 1 alone (``layout_a`` in 777 s,
``layout_b`` in 519 s) and ran the own checks and the three partitions'
sign-off, but it did not end as a release run. Each partition run failed
only its ``record`` check, on the routed wire length, which is about 2.1%
shorter than the recorded figure of release 1.2 (the bound is 2%). The
tops of revisions A and B ran side by side (commit 9eeaa66), and the
machine ran out of memory: revision A's top run was killed after 792 s.
Revision B's top run went on, and the script was then stopped, so neither
top nor ECO 1 alone's top has a whole sign-off from this run. The
layouts of revision A are the same files as in the stopped run on
4752d3c (their final DEFs compare equal).

After it, ``signoff run CONFIG --only routing --record`` wrote the new
wire lengths of the three partitions into ``runs/signoff.csv`` (commit
ab65c98), and a partial run of revision A's top (``--only
slack,electrical,clocks,power,ir,equiv``) gave its timing and drop.

The release sign-off then ran on commit 89b31c8 in the same clone, on the
layouts of the run above. Between d1a82c1 and 89b31c8 only the README,
documents, run records, ``signoff/pending`` and ``tests/signoff.sh``
changed (``git diff --stat``), none of them an input of a layout stage,
and the layouts were not made again from an empty ``build/``. A
``--only routing,power,record`` run of revision B's top on these layouts
first showed its wire length (1,334,200 um) and power (132.47 mW) within
the 2% of the record. Each release configuration then ran whole with
``--release``: the two partitions side by side with 7 jobs each (37
minutes), then revision A's top with 12 jobs (89 minutes), then revision
B's top with 12 jobs. ECO 1 alone's partition and top, which carry the
open rows of the locked testbench, were not run on 89b31c8. The own checks
that read a top's sign-off run (power groups, flat timing and the views)
were run again after it; the others are those of the run on d1a82c1
(section 7).

2. Reset assertion
==================

Both reset synchronizers sampled the fall of their reset on their clock,
and the partition registered its reset input once more. The ports
therefore kept offering and taking transfers for two to three edges of
``clk`` (one edge of ``axi_clk``) after the reset was low. The locked
testbench now judges every port from the first edge at which its reset is
low, with the resets dropped between edges. Commit b317b1c clears both
flip-flops of each synchronizer and the partition's reset flip-flop
asynchronously; the release still passes through the two flip-flops as
before.

The bench was run with ``signoff run CONFIG --only design,bench`` on the
RTL before the change (commit 52c8392 with the locked bench) and after it
(commit b317b1c). The results are given in the following table.

======================  ======================================================  ==================
Configuration           Before: failing runs (first failure)                    After
======================  ======================================================  ==================
``bayfield_txu``        ``directed`` (``quad_ready`` 1), ``reset_core``          16 of 16 pass
                        (``miss_valid`` 1), ``reset_axi`` (``s_axi_rvalid`` 1)
``bayfield_txu_rev_b``  ``directed`` (``quad_ready`` 1)                         16 of 16 pass
``txu_front``           as ``bayfield_txu``                                     15 of 15 pass
``txu_front_rev_b``     ``directed`` (``quad_ready`` 1)                         14 of 14 pass
======================  ======================================================  ==================

The first failures read, for example::

    fail run/test=directed: BENCH FAIL 2972.0 ns cycle 2972 directed: core reset: quad_ready 1
      filter_valid 0 miss_valid 0 fill_credit 0 after an edge with rst_n low
    fail run/test=reset_core,seed=4: BENCH FAIL 2932.0 ns cycle 2932 reset_core: core reset:
      quad_ready 0 filter_valid 0 miss_valid 1 fill_credit 0 after an edge with rst_n low
    fail run/test=reset_axi,seed=5: BENCH FAIL 3627.0 ns cycle 3627 reset_axi: AXI reset:
      awready 0 wready 0 arready 0 bvalid 0 rvalid 1 after an edge with axi_rst_n low

On the netlists, the release run's ``gatesim`` check runs every bench run
on the synthesized and final netlist of each configuration from three
random starts and from all ones (section 5). The four-state reset check
passed on the RTL and on the final netlists of both revisions
(``reset_x_*`` steps, section 7).

The mutation analysis in CI on commit 4752d3c left one new survivor at
the top, number 18: ``u_axi_reset.rst_n_sync`` without its asynchronous
clear. The AXI outputs then still fall at the first ``axi_clk`` edge at
which ``axi_rst_n`` is low, which is all the locked bench judges, but
stay high until that edge. ``make reset-async`` (commit e402c08) drops
each reset between edges and requires ``s_axi_rvalid`` and
``s_axi_bvalid`` low 100 ps later; ``make reset-async-bad`` applies the
mutant to a copy of the RTL and passes because the check fails::

    ERROR: tests/reset_async_tb.sv:113: reset_async: s_axi_rvalid is 1 at 37.35 ns, 100 ps after axi_rst_n fell
    ERROR: tests/reset_async_tb.sv:113: reset_async: s_axi_bvalid is 1 at 63.35 ns, 100 ps after axi_rst_n fell
    ERROR: tests/reset_async_tb.sv:113: reset_async: quad_ready is 1 at 75.60 ns, after the first clk edge with rst_n low

Both run in CI. The locked bench itself cannot be changed, so survivor 18
stays a survivor of the sign-off command's mutant check.

3. SRAM timing at SS and FF
===========================

The SRAM views are typical only. ``scripts/sram_bound.py`` compares the
kit's registers, buffers and inverters between its TT, SS and FF views at
every table point of 40 ps or more::

    group                          SS min   SS max   FF min   FF max  points
    register clock to output        1.317    1.585    0.673    0.814     843
    register setup and hold         1.368    1.585    0.635    0.723      18
    buffers and inverters           1.161    1.613    0.611    0.869    3200
    all                             1.161    1.613    0.611    0.869    4061

The constraints of both modes (commit 8adcbaa) take the pessimistic end at
each corner (specification, section 9.3): at SS a read of 353 ps and setup
and hold checks of 81 ps, at FF a read of 133 ps and checks of 50 ps. A sign-off
run of the layout on commit 2b09632 shows the factors applied, for
example at SS in ``func``::

    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    set_timing_derate -cell_check -early 1.620000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    set_timing_derate -cell_delay -late 1.620000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    set_timing_derate -cell_check -late 1.620000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
        0.0611    0.0016    0.4336 ^ u_tags.g_copy[0].g_pair[0].u_macro.u_macro/clk (fakeram7_128x64)
        0.0095    0.3532    0.7868 ^ u_tags.g_copy[0].g_pair[0].u_macro.u_macro/rd_out[42] (fakeram7_128x64)

The paths into and out of the macros, from flat timing of both levels on
the release run's netlists and parasitics (``make flat-timing``, which
reports them by class since commit 3c44d7c), are given in the following
table, in ps.

Flat timing ran on the sign-off parasitics of revision A in the run on
d1a82c1 (``flat_timing_a``) and again after revision A's top sign-off on
89b31c8 (``make flat-timing``), with equal figures, and before that on the
flow's parasitics of the same layout (``FLAT_SOURCE=flow``).

=====================================  ===========  ===========  ===========  ===========
Path class                             Setup, SS    Hold, FF     Setup, SS    Hold, FF
                                       sign-off     sign-off     flow         flow
=====================================  ===========  ===========  ===========  ===========
SRAM macro to register                 +51.5        +118.0       +51.8        +116.6
register or port to SRAM macro         +82.5        +20.2        +74.0        +22.7
=====================================  ===========  ===========  ===========  ===========

Inside the partition, flat timing reads hold 0.1 ps worse at SS and 0.1 ps
better at FF than the partition's own sign-off.

Every figure that rests on the SRAM views is an estimate.

4. Faults found on the way
==========================

Three faults in the project's own scripts showed in the sign-off runs of
the new layout, and one in its design files. Each was mended before this
run.

* The partition's design file still named ``rst_n`` synchronous, and the
  ``rtl`` check failed: ``fail sync/rst_n: the design's JSON says "sync":
  true, but rst_n resets registers only asynchronously`` (commit 2b09632).
* After the clock tree, the scan restitch walked back from each
  ``scan_out`` port through every buffer and moved the last one's input to
  the new chain end. At the top that buffer also drove logic behind
  ``u_tags.plru_q[106]``, which then read ``u_miss.g_park[14].slots_q[25]``.
  The ``equiv`` check found it (``fail registers: 18 of 19804 registers'
  next states differ from the synthesised netlist``). The same check
  passed on the placed database and failed after the clock stage, with
  and without the repair's rebuilt cones (commit fac83b7, reverted in
  6c77fb9). The walk now stops at a net that has another load (commit
  4752d3c), and the check passes.
* ECO 2's patch swept a gate whose output a new gate still read, because a
  pin that the patch had moved was taken off its old net twice. Nine new
  gates were left with undriven inputs (``fail undriven: 9 undriven nets
  and pins ... eco2_g186.A, eco2_g188.A``) in a first release run on
  4752d3c, which was stopped. With the fix (commit 1f5b89a) ECO 2 removes
  18 cells in place of 43.
* In that stopped run ``make equiv-eco1-front`` rewrote ``build/rev_a1/rtl``
  while ECO 1's sign-off read it, and five of its checks failed on a
  missing file. The revision copy now replaces the sources only where they
  differ (commit d1a82c1).

5. Verdicts
===========

The release sign-off on commit 89b31c8 ended as given in the following
table; the last line of each run is quoted below it.

=========================  ============================  ==========  ===========
Configuration              Verdict (``--release``)       Passed      Time, s
=========================  ============================  ==========  ===========
``txu_front``              SIGNOFF PASS                  27          2,089
``txu_front_rev_b``        SIGNOFF PASS                  28          2,198
``bayfield_txu``           SIGNOFF PASS                  30          5,333
``bayfield_txu_rev_b``     SIGNOFF PASS                   30          5,560
=========================  ============================  ==========  ===========

::

    SIGNOFF PASS txu_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS txu_front_rev_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bayfield_txu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bayfield_txu_rev_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the run on d1a82c1 no configuration had a whole sign-off run: the
partitions passed every check but ``record``, revision A's top was killed
for memory after 792 s, revision B's top was stopped with the script after
21 checks had passed and none had failed, and ECO 1 alone's partition
failed ``record`` with its four testbench rows open as in release 1.2.

6. Figures
==========

Slack is in ps, from the ``report.json`` of each sign-off run on 89b31c8;
the top's figures are estimates (section 3).

=========================  ==============  =======================  =======================  =======================  =======================
Figure                     Limit           Front A                  Front B                  Top A                    Top B
=========================  ==============  =======================  =======================  =======================  =======================
setup, SS / TT / FF        at least 0      +26.7 / +252.4 / +293.1  +26.6 / +252.4 / +293.2  +43.6 / +147.5 / +199.2  +43.6 / +147.5 / +199.2
hold, SS / TT / FF         at least 0      +18.2 / +13.0 / +6.1     +18.2 / +13.5 / +6.1     +18.2 / +13.3 / +8.0     +18.2 / +13.3 / +8.0
shift setup, SS            at least 0      +5,632.5                 +5,632.1                 +5,465.6                 +5,465.6
static IR drop, worst net  0.5%, 2.5%      0.074%                   0.075%                   1.23%                    1.23%
power on the workload, TT  150 mW (top)    12.97 mW                 13.13 mW                 132.02 mW                132.47 mW
routed wire length, um     .               350,820                  353,115                  1,334,221                1,334,221
hold buffers               2,053 / 7,103   2,750 (open)             .                        4,899                    .
=========================  ==============  =======================  =======================  =======================  =======================

The ECOs against revision A's new routed partition: ECO 1 adds 94 and
removes 23 instances (0.20%), ECO 2 adds 169 and removes 18 (0.32%,
limit 1.5% each); pins and the clock tree are unchanged, and both routed
netlists are proved equal to their patched RTL (exit 0). The select loop
keeps +126.2 ps at SS in revision A and +124.5 ps in revision B.

7. Own checks and step times
============================

Every own-check step of the run on d1a82c1 that ended passed: layouts,
hold buffer count, clock report, ECO equivalence, scan flush (16 of 16 at
the top and 8 of 8 in the partition, both revisions), the four-state reset
check on RTL and netlists of both revisions, the SRAM gate checks and
their bad copy, gate timing (data gates +116.4 ps setup at SS and +173.3
ps hold at FF, tag gates +394.6 and +108.4), the gating benches, the
select loop, hit latency on revision A (36 of 36), flat timing and the
views of revision A. The floorplan check (14 of 14) and the SLVT shares
(partition 2.8%, revision B 3.1%, top 9.6%) were run by hand on the run's
layouts.

After the sign-off runs on 89b31c8, the steps that read them ran again in
the same clone: ``make select-loop`` on both partitions (+126.2 ps and
+124.5 ps at SS), ``make power-groups`` (pass; 132.02 mW, of which the SRAMs
100.60 mW and the data macros' own Liberty power 12.63 mW), ``make
flat-timing`` (pass, section 3) and ``make views REVISION=a`` with ``make views-bad REVISION=a`` (pass). ``make hit-latency-rev-b``, stopped in the run on d1a82c1, ran whole: 36 of 36 runs pass on revision B's RTL, synthesized and final netlists, with 6 cycles in every timed beat (2,876 s).

After revision B's top sign-off on 89b31c8, ``make power-groups`` on it
passed (132.47 mW; the data macros' own Liberty power 12.72 mW), ``make
flat-timing`` on both of its runs passed with the same SRAM figures as
revision A (reads +51.5 ps setup at SS and +118.0 ps hold at FF, inputs
+82.5 and +20.2 ps) and hold inside the partition +6.1 ps at FF, and
``make views REVISION=b`` with ``make views-bad REVISION=b`` passed.

A new own check, ``make commit-order`` (commit a14eabf), writes a
descriptor's size while quads are in the partition's level-of-detail
pipeline and compares every quad's level-of-detail output with a copy of
the partition that was drained before the write. It passes on revisions A
and B, and its bad copy, ``make commit-order-bad``, fails on the change
of the partition's surviving mutant 91 (the unit's busy flag without its
pipeline stages): quads 22 to 26 take the new base. Both run in CI.

8. Open
=======

* The partition's hold buffers: 2,750 against 2,053 (``signoff/pending``).
* The SRAM clock arrival: 15 of 20 within 10 ps at SS, five data banks
  10.3 to 29.8 ps late (``signoff/pending``).
* Global-route overflow: 3 edges in the partition, 52 at the top.
* ECO 1 alone: the locked testbench rows, as in release 1.2; its partition
  and top were not run on 89b31c8.
