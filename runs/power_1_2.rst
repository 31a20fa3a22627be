..
   ============================================================================
   power_1_2.rst : SRAM clock gating, release 1.2
   ============================================================================

==============================================
Run: SRAM clock gating, top level, release 1.2
==============================================

1. Baseline
===========

Release 1.1 draws 167.87 mW in revision A and 168.16 mW in revision B on
the sustained workload at TT (sign-off runs of ``make signoff RELEASE=1``
on commit 53619b3, test ``workload``, mode ``func``, corner TT).
``scripts/power_groups.py`` splits that figure into the groups below from
the run's ``report.json``, its per-instance report ``power/instances.tsv``,
the workload's activity and the routed DEF. The groups add up to
``power_mw`` within 0.000002 mW in both revisions, and the clock network,
register and logic groups equal the report's ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw``.

An SRAM's clock pin part is the Liberty energy of ``clk`` (1.345 pJ at each
rise and each fall) times the pin's toggle rate. Its other pins part is the
rest of its internal power and the switching power of its outputs. The
fixed figure is the ``power.macro_mw`` that the sign-off configuration
adds to each macro for the drop (4.5 mW a data macro, 2.0 mW a tag macro)
and does not depend on activity. The clock network is every cell that
drives a net marked ``USE CLOCK`` in the routed DEF, and every integrated
clock gate. The partition counts with ``power_mw`` of its own sign-off
run. The baseline is given in the following table, in mW.

=========================================  ==========  ==========
Group                                      Revision A  Revision B
=========================================  ==========  ==========
data SRAMs, clock pin (16)                 43.040      43.040
data SRAMs, other pins                     0.258       0.260
data SRAMs, leakage                        2.062       2.062
data SRAMs, fixed figure (16 x 4.5)        72.000      72.000
tag SRAMs, clock pin (4)                   10.760      10.760
tag SRAMs, other pins                      0.010       0.010
tag SRAMs, leakage                         0.516       0.516
tag SRAMs, fixed figure (4 x 2.0)          8.000       8.000
clock network (2,364 cells)                4.706       4.717
registers (19,528 cells)                   6.749       6.776
logic                                      6.805       6.866
partition, its own run                     12.964      13.152
total                                      167.869     168.159
=========================================  ==========  ==========

The data macros' own Liberty power (clock pin, other pins and leakage) is
45.360 mW, of which the clock pins take 43.040 mW. Every SRAM clock pin
toggled on both edges of every cycle, 2.0000 edges a cycle. The access
rate of each macro is the duty of its ``ce_in`` on the workload, and its
write rate that of ``we_in``. In revision A the data macros were enabled
in 22.6% to 24.9% of cycles and written in 2.0%, and the tag macros
enabled in 59.7% to 79.8% and written in 1.0% to 2.9%. The rates of each
macro are given in the following table, for revision A.

==============================================  ======  =====
Macro                                           Access  Write
==============================================  ======  =====
``u_banks.g_bank[0]`` to ``[3]``                0.2271  0.0197
                                                0.2258
                                                0.2459
                                                0.2442
``u_banks.g_bank[4]`` to ``[7]``                0.2485  0.0197
                                                0.2437
                                                0.2362
                                                0.2382
``u_banks.g_bank[8]`` to ``[11]``               0.2322  0.0195
                                                0.2294
                                                0.2466
                                                0.2466
``u_banks.g_bank[12]`` to ``[15]``              0.2437  0.0195
                                                0.2482
                                                0.2376
                                                0.2362
``u_tags.g_copy[0].g_pair[0]``                  0.7976  0.0292
``u_tags.g_copy[0].g_pair[1]``                  0.7590  0.0099
``u_tags.g_copy[1].g_pair[0]``                  0.6162  0.0292
``u_tags.g_copy[1].g_pair[1]``                  0.5969  0.0099
==============================================  ======  =====

Revision B's rates are 0.2 to 1.1 points higher, because the age override
raises the rate of quads.

2. Change
=========

Each SRAM wrapper now clocks its macro through an ICGx4DC gate of its own
(specification, section 10.1). The data gates open on the macro's own
enable, the stage-2 bank select or the fill write, and the tag gates on
flip-flop outputs alone. ``scan_en`` shuts every gate. At the top, the
clock stage takes each gate's clock pin off the tree, places the gate
beside its macro's clock pin, and after the tree drives it from a net of
the register tree above the leaf nearest to the macro (specification,
section 9.2). The net from the gate to the macro is not touched.

The first layout drove each gate from the tap that release 1.1 gave its
macro, two levels above the nearest leaf for data macros and one for tag
macros, in place of the copied leaf cell. With the output queue's read
copies of the same release (congestion record, section 6) the register
tree changed, and those taps clocked the SRAMs 4 to 68 ps earlier at SS
than release 1.1. The clock stage therefore now tries each gate on the
nets up to four levels above its leaf and keeps the one that brings the
macro's clock nearest to the mean register latency plus the offset that
its master had in release 1.1 (-19.5 ps for the data macros, +26.8 ps for
the tag macros, ``SRAM_CLOCK_OFFSET``).

3. Results
==========

The figures below come from the release 1.2 run on commit baa733e
(layouts built with 8 threads), its sign-off runs and its steps; its
layouts are those of the stopped run of 65a6a31, which gave the same
figures, and revision B's top gave in it the figures that its record
runs had given. On the workload the data gates
opened on exactly the cycles in which their macro was enabled (0.4515 to 0.4970 edges a cycle, twice the access
rate), and so did the tag gates (1.1937 to 1.5952 edges a cycle). The tag
gates' superset of the enable, which also opens for a lookup whose lanes
all lost their banks, added no edge on this workload. The power of each
group before and after the change is given in the following table, in mW.

=========================================  =========  =========  =========  =========
Group                                      A, 1.1     A, 1.2     B, 1.1     B, 1.2
=========================================  =========  =========  =========  =========
data SRAMs, clock pin                      43.040     10.302     43.040     10.395
data SRAMs, other pins                     0.258      0.263      0.260      0.265
data SRAMs, leakage                        2.062      2.062      2.062      2.062
data SRAMs, fixed figure                   72.000     72.000     72.000     72.000
tag SRAMs, clock pin                       10.760     7.450      10.760     7.547
tag SRAMs, other pins                      0.010      0.010      0.010      0.010
tag SRAMs, leakage                         0.516      0.516      0.516      0.516
tag SRAMs, fixed figure                    8.000      8.000      8.000      8.000
clock network                              4.706      4.658      4.717      4.670
registers                                  6.749      7.077      6.776      7.104
logic                                      6.805      6.621      6.866      6.680
partition, its own run                     12.964     12.963     13.152     13.152
total                                      167.869    131.923    168.159    132.399
=========================================  =========  =========  =========  =========

The following table sums each macro type's own Liberty power, without the
fixed figure, in mW.

=========================  =========  =========  ======  =========  =========  ======
Macros                     A, 1.1     A, 1.2     Share   B, 1.1     B, 1.2     Share
=========================  =========  =========  ======  =========  =========  ======
16 data macros             45.360     12.627     27.8%   45.362     12.722     28.0%
4 tag macros               11.286     7.976      70.7%   11.286     8.073      71.5%
=========================  =========  =========  ======  =========  =========  ======

The clock network lost the 20 copied leaf cells and gained the 20 gates,
and its tree changed with the layout (2,364 cells, then 2,230). The
registers gained the 256 read-select copies of the output queue. The
partition is unchanged. The clock trees of both levels are given in the
following table, as sign-off's ``clocks`` check gives them (mean register
latency at SS, the worst skew between registers, the clock network's
power at TT).

=========  ===============================  =====================  ======================
Level      Insertion at SS, 1.1 / 1.2, ps   Skew, 1.1 / 1.2, ps    Clock power, 1.1 / 1.2
=========  ===============================  =====================  ======================
partition  234.5 / 234.5                    19.4 / 19.4            unchanged
top        434.5 / 414.0                    42.3 / 56.1            4.706 / 4.658 mW
=========  ===============================  =====================  ======================

The SRAM clock arrival at each macro against release 1.1 is given in the
following table, in ps, at SS and FF (``make clock-report``, on the final
layouts with their own parasitics, one corner loaded at a time). The mean
register latency of ``clk`` at SS was 405.2 ps in release 1.1 and 398.8 ps
in release 1.2.

==============================================  ========  ========  ======  ========  ========  ======
Macro                                           SS, 1.1   SS, 1.2   Offset  FF, 1.1   FF, 1.2   Offset
==============================================  ========  ========  ======  ========  ========  ======
``u_banks.g_bank[0]``                           386.1     358.9     -27.2   226.8     208.6     -18.2
``u_banks.g_bank[1]``                           387.0     371.9     -15.1   227.5     217.3     -10.2
``u_banks.g_bank[2]``                           395.1     363.0     -32.1   225.6     207.9     -17.7
``u_banks.g_bank[3]``                           394.6     402.7     +8.1    225.1     231.2     +6.1
``u_banks.g_bank[4]``                           389.5     370.0     -19.5   230.2     211.1     -19.1
``u_banks.g_bank[5]``                           388.3     370.6     -17.7   229.2     211.7     -17.5
``u_banks.g_bank[6]``                           383.7     363.5     -20.2   225.2     208.5     -16.7
``u_banks.g_bank[7]``                           376.0     363.5     -12.5   211.9     208.5     -3.4
``u_banks.g_bank[8]``                           384.8     353.1     -31.7   213.7     202.9     -10.8
``u_banks.g_bank[9]``                           386.4     371.1     -15.3   215.3     215.7     +0.4
``u_banks.g_bank[10]``                          393.1     367.1     -26.0   223.4     211.5     -11.9
``u_banks.g_bank[11]``                          393.4     369.2     -24.2   223.7     213.8     -9.9
``u_banks.g_bank[12]``                          379.5     380.6     +1.1    215.7     218.0     +2.3
``u_banks.g_bank[13]``                          382.2     384.0     +1.8    212.7     221.4     +8.7
``u_banks.g_bank[14]``                          375.8     379.5     +3.7    214.4     217.7     +3.3
``u_banks.g_bank[15]``                          375.6     378.0     +2.4    214.1     215.9     +1.8
``u_tags.g_copy[0].g_pair[0]``                  434.1     438.1     +4.0    240.7     251.9     +11.2
``u_tags.g_copy[0].g_pair[1]``                  435.1     407.0     -28.1   241.7     233.7     -8.0
``u_tags.g_copy[1].g_pair[0]``                  430.1     404.6     -25.5   252.9     231.3     -21.6
``u_tags.g_copy[1].g_pair[1]``                  428.5     407.3     -21.2   253.4     234.0     -19.4
==============================================  ========  ========  ======  ========  ========  ======

Six of the 20 macros lie within 10 ps of release 1.1 at SS, and the
others are clocked earlier, by up to 32.1 ps. At FF the offsets lie
between -21.6 and +11.2 ps. The gate stage is shorter than the copied leaf
cell that it replaced (ICGx4DC about 57 ps at SS with its 25 fF pin,
against 62 to 82 ps for the leaf copy and its wire in release 1.1). The
earlier clock moved hold buffers off the SRAM inputs (1,769 in release
1.1, 821 now).

The gate enables are timed by the clock-gating check of each gate cell.
Their worst slacks are given in the following table (``make gate-timing``
on the final layout, with the mode constraints that sign-off reads).

=====  ======  ===================  ===================
Mode   Gates   Setup at SS, ps      Hold at FF, ps
=====  ======  ===================  ===================
func   data    +122.4 (bank 6)      +173.8 (bank 13)
func   tag     +229.3 (copy 0 / 1)  +114.6 (copy 0 / 0)
shift  all     constant             constant
=====  ======  ===================  ===================

In ``shift`` every enable is held low through ``scan_en``, so the timer
finds no path to it and the gates stay shut. No timing exception names a
gate.

4. Targets
==========

The targets of the change are given in the following table with the
figures of the release 1.2 run on baa733e.

=====================================================  ===============  ==============================
Target                                                 Limit            Release 1.2
=====================================================  ===============  ==============================
data macros' own Liberty power, against release 1.1    at most 50%      27.8% (A), 28.0% (B)
top power on the workload at TT, revision A            at most 150 mW   131.9 mW
top power on the workload at TT, revision B            at most 150 mW   132.4 mW
SRAM clock arrival against release 1.1 at SS           within 10 ps     6 of 20; -32.1 to +8.1 ps
SRAM clock arrival, with the delay step (section 8)    within 10 ps     20 of 20; -5.3 to +8.1 ps
hold buffers, partition                                at most 2,053    1,866
hold buffers, top                                      at most 7,103    4,553
global-route edges over capacity, partition / top      16 / 60          16 / 19
=====================================================  ===============  ==============================

5. Not met or not checked
=========================

* In the release run's layout the SRAM clock arrival stays within 10 ps
  of release 1.1 for 6 of the 20 macros. The choice of tap works on the
  clock stage's estimated wires, on which 16 of the 20 came within 12.2 ps
  of their target, and the arrivals moved by up to 25 ps by the final
  stage, with the taps' levels some 40 ps apart. The timing that the
  offset was meant to hold is met with margin at every corner. Two trials
  that chose the taps again (sections 6 and 7) reached 12 of 20. The delay
  step of section 8, in the top's route stage since commit 4598ae7, brings
  all 20 within 10 ps on the flow's own timing; the sign-off command has
  not yet judged a layout with it, and the release run was of the layout
  without it.
* The figures of the macros are what their Liberty views state. The
  views are typical only, so these figures are estimates.
* The activity comes from a simulation without cell delays, so glitch
  power on the gate enables is left out.
* The saving on other workloads was not measured. Idle cycles clock no
  macro, so the saving can only be larger where the unit waits more.

6. Trial: taps chosen again on global routes
============================================

The trial of commit 7aaf8fc (taken back out in the next commit) changed
the choice of tap in three ways against the release:

* each macro aims at its own release 1.1 arrival at SS, from the first
  table of section 3, scaled by the mean register latency of ``clk`` on
  the stage's wire estimates against its 398.8 ps on extracted wires,
  where the release aims every macro of a master at one mean offset;
* the candidates are every net of the ``clk`` tree with a sink within
  60 um of the gate, where the release tries the nets above the nearest
  leaf alone;
* after the clock stage, the design is routed globally once before the
  route stage, each gate is tried again on the best six nets by its
  predicted arrival, each try rerouted incrementally and timed on the
  global routes, and the stage then routes and repairs as before.

It was laid out with 8 threads from the same partition and judged on the
final layout with ``make clock-report`` and ``make hold-buffers``, and on
the flow's own final timing. Its figures are given in the following
table against the release.

====================================================  ===============  ===============
Figure                                                Release 1.2      Trial
====================================================  ===============  ===============
SRAM clocks within 10 ps of release 1.1 at SS         6 of 20          12 of 20
their offsets from release 1.1 at SS, ps              -32.1 to +8.1    -20.5 to +23.8
hold buffers at the top                               4,553            6,084
of them on SRAM inputs / on data paths                821 / 1,899      1,230 / 2,991
global-route edges over capacity at the top, last     19               25
flow's final setup at SS / hold at FF, ps             +51.6 / +6.3     +64.3 / +2.0
====================================================  ===============  ===============

The trial was not kept: it doubles the count within 10 ps but still
misses the target by as much as the release does, for 1,531 more hold
buffers and 6 more edges over capacity. The cause lies in the wire
estimates. On the trial's layout, the ratio of each macro's arrival on
extracted wires to its arrival on the route stage's global routes ran
from 0.873 (bank 3) to 0.964 (bank 9), where the mean register latency
gave 0.932 (427.9 ps on global routes, 398.8 ps extracted). A tap chosen
before detailed routing therefore lands up to about 20 ps from its aim,
whichever stage chooses it. Holding every macro within 10 ps would take
the gates moved on the routed and extracted layout, with the 20 gate nets
and the tree nets they join routed again and hold repaired after, as an
ECO stage of the top; section 7 gives a trial that moved the taps so, and
section 8 the delay step that the route stage now runs.

7. Trial: taps moved on the routed layout
=========================================

``make tap-eco-trial`` (``flow/tap_eco.tcl``) works on a copy of the
routed top of the release. It extracts the layout, and moves each gate
whose macro lies more than 6 ps from its release 1.1 arrival at SS to the
``clk`` tree net, with a sink within 60 um and no other SRAM gate on it,
whose nearest sink predicts the closest arrival; the nets whose pins
changed are routed again in detail, and the layout is extracted again,
for up to five passes. It was run with 4 threads on the release layout
and gave the following counts, with SS loaded alone.

======  ==============  ======================  ================
Pass    Nets rerouted   Within 10 ps at SS      Worst offset, ps
======  ==============  ======================  ================
start   .               6 of 20                 32.1
1       15              11 of 20                32.2
2       4               12 of 20                32.2
3       0               (no move predicted)     .
======  ==============  ======================  ================

After it, the flow's own timing at SS gave +36.8 ps of setup and +15.2 ps
of hold on the extracted wires; FF was not timed, and no sign-off check
ran on its layout. An earlier form of the script, which let several gates
share a net, ended its third pass at 15 of 20 with the worst at +27.0 ps,
having put six gates on one net, and the arrivals swung between passes.
The nets within reach of each macro give too coarse a set of arrivals:
routing a tree net again with a gate added moves its own arrival, and the
predictions from its nearest sink missed by up to 30 ps in that form. A finer step
would need a delay cell between the tap and each early gate, placed and
legalized in the routed layout; section 8 gives it.

8. Delay buffers on the routed layout
=====================================

``flow/sram_delay.tcl`` leaves every tap where the clock stage put it and
puts a buffer in front of each gate whose macro is clocked more than 6 ps
early against its release 1.1 arrival at SS (``flow/sram_delay.mk``). On
the routed and extracted layout it inserts the buffer beside the gate,
tries each of eight buffer cells (BUFx2, x3, x4 and x6f, each in LVT and
SLVT) and keeps the one whose arrival at the macro, timed with the new
nets not yet routed, comes closest; the new cells are legalized in the
rows, the nets whose pins or cells moved are routed again in detail, and
the layout is extracted again. A gate still early by more than 6 ps gets
one more buffer in the next pass, and a buffer that made its macro late
by more than 6 ps would take the cell that comes closest; three passes at
most. The gate-to-macro net is not touched.

It was first run as a trial (``make delay-eco-trial``, 2 threads, 5
minutes) on a copy of the routed top of release 1.2's layout, and then
put into the top's route stage, between detailed routing and fill, in
commit 4598ae7; the stage, laid out from that commit on this machine with
4 threads, gave the same buffers and, to 0.1 ps, the same arrivals. The
first pass added 14 buffers, and the second 3 more on the 3 macros that
stayed early; no cell but the new ones and one neighbour moved, and
detailed routing ended without violations after each pass. The arrivals
are given in the following table, in ps, from the trial's own timing at
SS and from a session that loaded FF alone (``flow/delay_eco_fast.tcl``);
``make clock-report`` on the stage's final layout gave the same figures.

==============================================  ========  ========  ======  ========  ========  ======  ==========================
Macro                                           SS, 1.1   SS, ECO   Offset  FF, 1.1   FF, ECO   Offset  Buffers added
==============================================  ========  ========  ======  ========  ========  ======  ==========================
``u_banks.g_bank[0]``                           386.1     384.5     -1.6    226.8     219.2     -7.6    BUFx3 LVT
``u_banks.g_bank[1]``                           387.0     383.2     -3.8    227.5     223.2     -4.3    BUFx6f SLVT
``u_banks.g_bank[2]``                           395.1     399.1     +4.0    225.6     226.6     +1.0    BUFx2 LVT
``u_banks.g_bank[3]``                           394.6     402.7     +8.1    225.1     231.2     +6.1    .
``u_banks.g_bank[4]``                           389.5     387.6     -1.9    230.2     218.1     -12.1   BUFx3 SLVT
``u_banks.g_bank[5]``                           388.3     387.8     -0.5    229.2     218.3     -10.9   BUFx3 SLVT
``u_banks.g_bank[6]``                           383.7     379.1     -4.6    225.2     213.7     -11.5   BUFx3 SLVT
``u_banks.g_bank[7]``                           376.0     379.2     +3.2    211.9     213.8     +1.9    BUFx3 SLVT
``u_banks.g_bank[8]``                           384.8     388.5     +3.7    213.7     219.4     +5.7    BUFx2 LVT
``u_banks.g_bank[9]``                           386.4     387.6     +1.2    215.3     223.0     +7.7    BUFx6f LVT
``u_banks.g_bank[10]``                          393.1     396.2     +3.1    223.4     227.8     +4.4    BUFx6f LVT, BUFx6f SLVT
``u_banks.g_bank[11]``                          393.4     390.2     -3.2    223.7     224.1     +0.4    BUFx2 SLVT
``u_banks.g_bank[12]``                          379.5     380.6     +1.1    215.7     218.0     +2.3    .
``u_banks.g_bank[13]``                          382.2     384.0     +1.8    212.7     221.4     +8.7    .
``u_banks.g_bank[14]``                          375.8     379.5     +3.7    214.4     217.7     +3.3    .
``u_banks.g_bank[15]``                          375.6     378.0     +2.4    214.1     215.9     +1.8    .
``u_tags.g_copy[0].g_pair[0]``                  434.1     428.8     -5.3    240.7     247.1     +6.4    .
``u_tags.g_copy[0].g_pair[1]``                  435.1     436.8     +1.7    241.7     248.3     +6.6    BUFx3 LVT, BUFx3 SLVT
``u_tags.g_copy[1].g_pair[0]``                  430.1     430.9     +0.8    252.9     245.0     -7.9    BUFx3 LVT, BUFx6f SLVT
``u_tags.g_copy[1].g_pair[1]``                  428.5     432.7     +4.2    253.4     246.1     -7.3    BUFx4 LVT
==============================================  ========  ========  ======  ========  ========  ======  ==========================

All 20 macros lie within 10 ps of release 1.1 at SS (-5.3 to +8.1 ps,
against -32.1 to +8.1 before). At FF the offsets lie between -12.1 and
+8.7 ps (-21.6 to +11.2 before): the buffers' delay scales less from SS to
FF than the wire and gate delay that they stand in for. The flow's own
timing on the extracted wires is given in the following table.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
SRAM clocks within 10 ps of 1.1 at SS       6 of 20          20 of 20
worst offset at SS, ps                      32.1             8.1
setup at SS, worst, ps                      +51.6            +42.2
hold at SS, worst, ps                       +20.8            +20.8
setup / hold at FF, worst, ps               +219.1 / +6.3    +218.9 / +6.3
mean register latency of ``clk`` at SS, ps  398.8            396.8
hold buffers at the top                     4,553            4,553
SLVT share at the top                       3.2%             3.2%
==========================================  ===============  ===============

The later clock on the early macros costs setup at SS and leaves hold
where it was. The sign-off command's timing and electrical checks alone
(``signoff run signoff/bayfield_txu.toml --only slack,electrical -j 3``,
22 minutes, beside the release run) passed on the stage's layout of
revision A's top, with the figures of the following table in ps, against
the release run's whole sign-off of the layout without the buffers.

==========================  ==========================  ==========================
Figure                      Release 1.2 run (baa733e)   With the delay step
==========================  ==========================  ==========================
setup, SS / TT / FF         +62.0 / +168.5 / +220.2     +50.8 / +162.2 / +219.4
hold, SS / TT / FF          +18.2 / +14.0 / +5.7        +18.2 / +14.0 / +5.7
shift setup, SS             +5,503.6                    +5,502.8
==========================  ==========================  ==========================

The setup figure moves by 11.2 ps, inside the 20 ps that the ``record``
check allows a slack against runs/signoff.csv. The other checks of the
sign-off command have not run on a layout with the buffers: release 1.2's
run on baa733e (runs/release_1_2.rst) is of the layout without them. The
project's scan flush (16 of 16 chains) and reset-x checks passed on the
stage's netlists, and ``make sram-gates`` on its DEF.

