..
   ============================================================================
   hold_repair.rst : hold repair at its causes, release 1.1
   ============================================================================

=========================================
Run: hold repair at its causes, both levels
=========================================

1. Baseline
===========

Release 1.0 (records on commit d8634b2, runs on commit 626d3aa) carried
8,786 hold buffers in the partition and 28,569 at the top. Its layouts were
rebuilt on commit d8634b2 with the same counts, and ``make hold-buffers``
(``flow/hold_buffers.tcl``) counted them on the final databases by the
endpoint that each chain of hold buffers serves. A chain that serves
endpoints of several kinds is counted once, under the first of crossing,
partition pin, SRAM input, clock-gate enable, scan input and functional
data. A crossing is a chain whose endpoint has a register of the other
clock in its fan-in, and a partition pin is a port of the level or a pin
of the partition instance at either end of the chain. The baseline is
given in the following table.

==========  =================  =================  ============  ============
Cause       Partition, count   Partition, um2     Top, count    Top, um2
==========  =================  =================  ============  ============
crossing    0                  0                  53            4.2
partition   414                38.4               1,716         143.8
SRAM        0                  0                  5,313         471.1
enable      0                  0                  0             0
scan        6,554              514.4              18,499        1,494.3
data        1,818              154.3              2,988         252.1
total       8,786              707.1              28,569        2,365.4
==========  =================  =================  ============  ============

Scan links were three quarters of the partition's buffers and two thirds
of the top's. The chains had been stitched after global placement, in
strips, before the clock tree existed, so that two consecutive flops often
sat on leaves 30 to 45 ps apart. The SRAM inputs need 50 ps of hold, and
the SRAM clock pins were driven from the same net as their nearest leaf
through a copy of it, which clocked them 20 to 60 ps after the registers
that launch into them. Every buffer was a BUFx2 or BUFx4, since the
platform's bar on ``*xp*`` cells also bars the HB delay cells.

2. Fixes
========

Four changes were made, each in the flow's hooks.

* Scan order after the tree (``flow/scan_restitch.tcl``, from the tree
  hooks of both levels). Each clock's flops are ordered leaf by leaf, the
  leaves along a serpentine over the core and the flops of a leaf by
  nearest neighbour, and the order is cut into the same chains with the
  same lengths. The chain keeps its first SI's net and its port buffers,
  so its ends do not change. The partition's 8 chains now cross 366 leaf
  boundaries in 10,943 flops, and the top's 16 chains about 2,200 in
  19,524.
* HB delay cells for hold repair (``flow/hold_cells.tcl``). The cells
  HB1xp67 to HB4xp67 (LVT) are freed from the tree on, and the global-route
  repair reads them too. At FF, HB4xp67 gives 31.6 ps for 0.102 um2
  against 14.1 ps for 0.073 um2 in BUFx2, at a 10 ps input slew and
  0.72 fF, and HB1xp67 12.5 ps for 0.058 um2. The repair takes the
  smallest cell that closes each end, HB1xp67 for most.
* Margins (``HOLD_SLACK_MARGIN``) of 4 ps in the partition and 3 ps at the
  top, in place of 10 ps at both, derived in the specification's section
  on clocks, resets and modes.
* SRAM clocks from higher in the tree (``flow/top_post_cts.tcl``,
  ``SRAM_CLOCK_LEVELS_UP``). Each SRAM's copy of its nearest leaf cell is
  driven two levels above that leaf for the data macros and one for the
  tag macros. Before the change the data macros had 125 to 290 ps of setup
  slack into their inputs at SS and the tag macros 50 to 170 ps, and the
  read paths out of them 330 ps or more (data) and 82 ps (tags), so the
  tag macros' input setup limits how far they can move.

The 30 ps hold uncertainty on the SRAM clock pins up to global routing is
kept: with it, the SRAM inputs of the release 1.0 top ended at +7.3 ps of
hold at FF on extracted wires for the worst bank, and a smaller value
would give that back.

3. Results
==========

Every figure of release 1.1 in this section comes from the release run on
commit 53619b3 (runs/release_1_1.rst), whose layouts are those of
commit d229b5b. The hold buffers by cause after the fixes are given in
the following table, from ``make hold-buffers`` in that run.

==========  ==============  ==============  ===========  ===========
Cause       Partition, 1.0  Partition, 1.1  Top, 1.0     Top, 1.1
==========  ==============  ==============  ===========  ===========
crossing    0               0               53           129
partition   414             160             1,716        660
SRAM        0               0               5,313        1,769
enable      0               0               0            0
scan        6,554           297             18,499       1,373
data        1,818           1,409           2,988        2,526
total       8,786           1,866           28,569       6,457
area, um2   707.1           130.2           2,365.4      466.5
==========  ==============  ==============  ===========  ===========

Both levels are below the target of half of release 1.0's count (4,393 in
the partition and 14,284 at the top), at 21% and 23% of it. The
partition's buffers are 1,252 HB1xp67, 59 HB2xp67, 260 HB3xp67 and 295
HB4xp67. The top's are 3,121 HB1xp67 (16 of them SLVT), 1,312 HB2xp67,
1,204 HB3xp67, 815 HB4xp67 and 5 BUFx2. The remaining scan buffers sit on links that cross a leaf
boundary, and the data buffers on short functional paths between
registers of neighbouring leaves.

The SRAM inputs keep 1,769 buffers, 1.2 an input. They are limited by the
50 ps hold of the SRAM inputs against a launch from registers that sit
near the SRAMs on the same tree, and by the tag macros' input setup, which
allows them only one level. In the layouts of commit 51babb1 the same
change took the SRAM buffers from 1,457 to 992, and the count moves by
several hundred with the tree that each placement gets.

The other figures of revision A before and after are given in the
following table. Release 1.0's come from its release run (626d3aa) and
its layouts rebuilt on d8634b2, and release 1.1's from its release run.
Release 1.0's sign-off clock figures come from its sign-off records
(commit cb670a0), whose layouts it rebuilt unchanged. Power is sign-off's,
on the sustained workload at TT. At the top it
counts the SRAMs and the partition, whose share is given in parentheses
as the standard cells' own.

=========================================  ================  ================  ================  ================
Figure                                     Partition, 1.0    Partition, 1.1    Top, 1.0          Top, 1.1
=========================================  ================  ================  ================  ================
standard-cell area, um2                    9,101             8,468             16,776            14,976
power on the workload, TT, mW              13.4              13.0              169.7 (19.7)      167.9 (18.3)
clock latency and skew, SS (sign-off)      235, 20.2         234.5, 19.4       361, 39.4         434.5, 42.3
mean register latency, SS / FF             .                 .                 353.1 / 208.2     405.2 / 231.1
register latency range, SS                 206.6 to 262.3    206.0 to 261.5    .                 .
register latency range, FF                 123.1 to 157.0    122.9 to 156.7    .                 .
SRAM clock pins, SS                        .                 .                 380.1 to 403.0    375.6 to 435.1
SRAM clock pins, FF                        .                 .                 226.9 to 245.1    211.9 to 253.4
global-route edges over, first / last      26 / 10           39 / 16           55 / 48           73 / 60
setup, func, SS / TT / FF, ps              +38.4 / +268.3    +33.1 / +211.5    +73.7 / +166.5    +61.6 / +175.9
                                           / +326.4          / +264.2          / +220.3          / +229.2
hold, func, SS / TT / FF, ps               . / . / +7.6      +24.5 / +12.9     . / . / +8.4      +14.7 / +11.3
                                                             / +7.0                              / +6.0
setup, shift, SS, ps                       +5,560.1          +5,542.3          +5,515.3          +5,477.7
hold, shift, FF, ps                        .                 +7.0              .                 +6.0
=========================================  ================  ================  ================  ================

The partition's tree is the same as in release 1.0, since none of the
fixes acts before it is built. The top's tree came out longer. The tree
builder's own result already spans 164 to 420 ps at SS against 138 to
394 ps, with the top placed against the new partition views, and with
the SRAM copies higher in the tree its repair ends at 79 ps of skew
against 53 ps. No shorter tree was built in this release. A shorter top
tree would take OCV off every top path and the hold uncertainty of its
crossings, and it stays open.

Setup at TT and FF fell in the partition because its worst paths at those
corners now start at ``scan_in[4]``, whose chain begins farther from the
port. Hold fell by 0.6 ps in the partition and 2.4 ps at the top, as the
smaller margins intend, and stays above 0 in every mode and corner.

4. Worst hold paths at FF
=========================

The worst hold path of each level at FF in mode ``func`` is given in the
following table, from the release run. Mode ``shift`` has the same worst
path at each level.

=========  ======  ==============================================================================
Level      Slack   Path
=========  ======  ==============================================================================
partition  +7.0    ``u_regfile.shadow_base[4]`` QN to the SI of ``u_regfile.descriptor[15].value[35]``
top        +6.0    ``u_outq.g_entry[10].g_slot[12].texel[23]`` QN to the SI of ``u_outq.filter_data[488]``
=========  ======  ==============================================================================

Flat timing of both levels (``make flat-timing`` on the release run's
exports) gives the same worst hold, +6.0 ps at FF at the top and +7.0 ps
inside the partition, where flat timing loses nothing against the
partition alone at any corner. By path class at FF, the worst hold from
top registers into the partition is +86.4 ps, from the partition to top
registers +33.3 ps, and from top ports into the partition +25.9 ps.

5. Not done
===========

* The 30 ps of hold uncertainty on the SRAM clock pins up to global
  routing was kept, not derived again.
* A shorter top tree was not built (section 3).
* RVT delay cells, which give 20% more delay for the same area and less
  leakage, were not used, because the layout reads no RVT cell views.
