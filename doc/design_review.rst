..
   ============================================================================
   design_review.rst : plan review findings and their cover
   ============================================================================

==============================
Bayfield-TXU plan review
==============================

1. Findings
===========

The plan was reviewed against the statement of work by working concrete
cases through it. Each finding below gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``) and the runs recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - critical
     - A fill into way 1 writes the whole tag word of ways 0 and 1, because the tag macro has no write mask. With a partner tag saved at miss time, fills in reverse order corrupt way 0.
     - The set's word is read while issue is held, only the victim's half is replaced, and both copies are written with the data.
     - ``directed``: live partner way during a fill, and two misses of one set filled in reverse order. Pipeline model.
   * - R2
     - critical
     - Both lookups miss in one set in one cycle on a cold cache and pick the same victim and id.
     - At most one miss-table allocation a cycle. The second lookup parks and looks up again after the next fill.
     - ``directed``: 512-texel-wide texture. Pipeline model.
   * - R3
     - critical
     - A window slot held until the hit vector returns serves one window every five cycles.
     - A slot is freed when its last fetch issues. Misses park at the top and replay, so the scheduler never waits for hits.
     - ``peak`` (one quad a cycle) and ``workload``.
   * - R4
     - critical
     - A newer window with larger groups issues first, takes the first output entry, and its quad leaves ahead of an older one.
     - Entries are allocated in beat order and beats leave in order.
     - ``directed``: groups 1, 1, 2, 2 ahead of 3, 3, with the order check.
   * - R5
     - critical
     - Counting and ranking 32 groups inside the select loop takes about 1.1 ns.
     - The merger sorts groups by size when the window is built. The loop takes the first pending groups with one size compare.
     - Placed timing of the loop at SS with 10% of the period to spare (runs/).
   * - R6
     - major
     - 8 output entries cover only 8 of the 9 cycles from allocation to the free reaching the scheduler.
     - Sized from the whole loop. The cycle model then showed that complete beats also wait in order behind older ones, so the queue has 16 entries (2.25 cycles a quad at 10, 1.92 at 16).
     - ``peak``, ``workload``, cycle model.
   * - R7
     - major
     - The throughput holds only at 16 taps and 1:1 scale, and a choice by area alone would take 8 taps.
     - The cycle model gives the rate at 8, 16 and 24 taps, and the window is chosen by rate first.
     - Cycle model figures and ``workload``.
   * - R8
     - major
     - Two windows issue together and their texels reach the return stage for two beats in one cycle.
     - Two lane-to-slot sets and two write ports into the output queue.
     - ``directed``: two windows in one issue cycle.
   * - R9
     - major
     - The unit estimates leave out storage and the SRAM hold buffers.
     - Estimates count storage. The first synthesis gives the count, and the floorplan leaves room for hold buffers.
     - Cells per unit at the first synthesis (runs/).
   * - R10
     - major
     - Fills outstanding across a core reset land on reused ids.
     - The L1 discards outstanding requests on a core reset, and a fill whose id names no pending way is dropped.
     - ``directed`` and ``reset_core``.
   * - R11
     - major
     - The toggle write strobe repeats a write after a core reset and invents one after an AXI reset.
     - While either domain is in reset, the core's copy follows the toggle and the strobe is masked.
     - ``reset_core``, ``reset_axi`` and ``registers``.
   * - R12
     - major
     - A descriptor behind a clock gate keeps its value through a core reset, because the gate's enable is 0 in reset.
     - The synchronized reset is ORed into every clock gate's enable.
     - ``reset_core`` and the four-state reset simulation.
   * - R13
     - major
     - An IR split of 2.0% and 1.0% does not close with point sources at 1.9 W/mm2.
     - 2.5% for the top and 0.5% for the partition, with bumps modelled as points over their pads.
     - IR drop at both levels in sign-off.
   * - R14
     - minor
     - Slots that free out of order let younger beats fill the output queue while the oldest beat waits.
     - Windows are admitted and entries allocated in order.
     - Pipeline model (deadlock) and ``directed``.

1.1 State
---------

Every testbench run named above passed on the RTL frozen at commit d1de01f,
in the sign-off runs of both levels, and every gate-level run passed on
both levels' synthesized and final netlists. Every configuration of the two
Murphi models passed (``make model``). The select loop of R5 has +136.1 ps
at SS with the partition's sign-off parasitics and constraints
(``runs/txu_front_signoff.rst``). The four-state reset simulation of R12
passed on the RTL and on both final netlists (``runs/frozen_layout.rst``).
For R13, the partition's static drop is 0.07% against its 0.5%, and the
top's is 2.98% on VDD and 3.19% on VSS against its 2.5%. On the revision A
layouts (commit cb670a0) every run named above passed again in both
levels' whole sign-off runs, the select loop has +128.4 ps, and the drops
are 0.078% and 1.34% (VDD) and 1.42% (VSS), within their limits.

2. Second review
================

A second reading of the plan gave the cases below. Each is entered with the
state of the design.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - S1
     - critical
     - A window with groups of 2, 2, 1 and 1 loses every head compare to newer windows with groups of 3. They take the other nine entries and the unit hangs.
     - An entry is needed before any fetch issues, and entries go in beat order, so a younger window without an entry cannot issue ahead of an older one that holds one.
     - ``directed``: 2, 2, 1, 1 ahead of ten windows of 3, 3.
   * - S2
     - critical
     - A quad with pixel mask 0 has windows without fetches, which never free their slot, and the unit hangs.
     - A window without fetches retires once it holds an entry, and an entry with an empty fetch mask is complete at once.
     - ``directed``: masks 0 on a bilinear and a trilinear quad.
   * - S3
     - major
     - The top's IR analysis carries no load for the partition.
     - The sign-off command loads a hardened block with the power of its own run by default, and the top's configuration does not override it.
     - Top sign-off ``power`` and ``ir`` in the top's first whole run, which counted ``txu_front`` with the 13.5 mW of its own run. The top's drop itself fails its 2.5% (``runs/bayfield_txu_signoff.rst``).
   * - S4
     - major
     - A descriptor rewritten in two writes while accepted quads wait gives a mix of old and new bases.
     - Writes collect in a shadow. The size write holds new quads until address generation is empty, then commits all words.
     - ``directed``: rewrite behind misses.
   * - S5
     - major
     - Cached texels cannot be invalidated without a core reset.
     - After the freeze, CTRL.INVALIDATE drains the unit and clears every valid bit, with STATUS.INVALIDATING and a four-phase pair across the partition boundary (interface specification, cache invalidation).
     - ``invalidate``: new texels after a memory change, misses outstanding with ``filter_ready`` low, core and AXI resets, a quad offered during the drain, CTRL writes.

3. Review of the cache invalidation
===================================

The invalidation of case S5 changed the architecture after the freeze, so
its specification was read again against cases worked through the RTL and
the testbench. The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - T1
     - major
     - The last beat waits in the output register with ``filter_ready`` low. Its entry is already free, so the partition raises its request, the top clears the tags, and INVALIDATING falls and quads are taken while a beat of the old texels is still in the unit.
     - The top's clear also waits for ``filter_valid`` low (commit dcb0c47).
     - ``invalidate``: misses outstanding with ``filter_ready`` low (failed 7 times before the fix).
   * - T2
     - minor
     - The scheduler's busy flag is registered, so STATUS.BUSY read 0 for the cycle in which a window passed from the merger into an empty scheduler, and a drain that trusted it could start a cycle early.
     - BUSY also covers the cycle after the busy terms fall, and the invalidation's request waits for two drained cycles in a row.
     - ``invalidate`` and ``registers``.
   * - T3
     - minor
     - A core reset of one cycle could end the partition's request a cycle after the top's reset, which gives one spurious clear of an empty cache.
     - ``rst_n`` must stay low for at least 4 cycles of ``clk`` (interface specification, resets).
     - Stated only. No run holds the reset for fewer cycles.


4. Review of the SRAM clock gates
=================================

Release 1.2 puts a clock gate in front of each of the 20 SRAM macros
(specification, clock gating of the SRAMs). This changes the clock
structure, so the change was reviewed as the plan was, by working cases
through it. The cases below were found, each with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R15
     - critical
     - No lookup issues at edge -1 and lookup Y (set 6) loads the issue register at edge 0. A tag gate opened by a busy flag registered at edge 0 saw only the idle cycle, so it blocks edge 1 and the compare at edge 2 uses set 5's word. A false hit returns another line's texels, or a false miss fills a line twice.
     - The tag gates open on flip-flop outputs alone: the issue register's lookup valid of the copy, the replay enable, and the fill's tag read and write.
     - ``make gating``: 15 cases of an idle gap of 1, 2 or 3 cycles before a lookup to the neighbouring set, on both lookups. ``make gating-bad``: the same cases fail with the tag gates opened by the stage-1 valid. The wrappers' assertion (R19).
   * - R16
     - critical
     - Lookup Z misses, the fill writes the banks while issue is held, and Z's replay hits. A data gate opened from the issue register stays shut for the replay, so the replayed taps return the evicted line's word.
     - The data gates open on the bank's select from the stage-2 registers, which carry issued and replayed fetches alike, or the fill write. This is the macro's own enable.
     - ``make gating``: 7 cases of a replay after a fill that evicted a valid line. ``make gating-bad``: they fail with the data gates shut for replays. The wrappers' assertion (R19).
   * - R17
     - major
     - The macro clock pin is 25 fF and the tree builder does not buffer a net of one sink. ICGx1 gives 291 ps of slew and 144 ps of delay at SS, which fails the clock-pin slew limit on all 20 macros, and its delay ratio between SS and FF moves the FF arrival by about 16 ps when SS is matched.
     - The macro gates are ICGx4DC cells of a wrapper of their own (``txu_sram_clock_gate``), placed beside the macro's clock pin.
     - The top's sign-off ``clocks`` and ``electrical`` checks, and the SRAM clock arrival at SS and FF against release 1.1 (``make clock-report``).
   * - R18
     - major
     - The tree scripts take each macro clock pin off the tree and hang it on a register-tree net afterwards. With the gate in the wrapper that pin's net is the gate's output, so the lookup fails, or a patched script hangs the macro on an ungated copy of its leaf. Every functional test then passes and the power stays.
     - The gate's clock pin, not the macro's, is taken off the tree and hung at the macro's tap, and the net from the gate to the macro is left alone. The clock stage stops when a macro clock pin is driven by anything but its own gate.
     - ``make sram-gates`` on both revisions' final layouts. ``make sram-gates-bad``: the check fails on a copy with one gate bypassed. The sign-off power figure and the macros' rows of its per-instance report.
   * - R19
     - major
     - With the macros as black boxes their clock pins are compare points. The release 1.1 RTL clocks them every cycle and release 1.2 does not, so a proof against release 1.1 fails at the first idle cycle, and no setting shows that an edge with ``ce_in`` low changes nothing.
     - The netlist is proved equal to the release 1.2 RTL. Each wrapper asserts that ``ce_in`` is never high at an edge that its gate blocks.
     - The assertion runs in every bench run of the RTL and fails the run. ``make gate-assert-bad``: it fails with the gate enable of data bank 5, and of tag copy 1 pair 0, forced low in copies of the RTL.
