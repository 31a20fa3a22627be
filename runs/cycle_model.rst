..
   ============================================================================
   cycle_model.rst : scheduler cycle model and output queue depth
   ============================================================================

=====================================
Run: scheduler cycle model
=====================================

1. Purpose
==========

The cycle model of the merger, scheduler, hit pipeline and output port was
run on the sustained all-hit workload and the peak workload of the design
specification (section 11.1) to choose the merge window and to check the
output queue depth. Command: ``python3 model/sched_model.py`` (4,000 quads
a workload, seed 1, about 20 s).

2. First result
===============

With 10 output entries and the base select policy, the sustained workload
gave 2.251 cycles a quad at 16 taps, against the limit of 2.0. A beat waited
on average 1.9 cycles from allocation to its last fetch, and then 3.0 cycles
complete behind an older beat, because line groups issue largest first. The
loop from allocation to free is therefore about 15 cycles, not the 9 that the
hit latency gives, and 10 entries carry only two thirds of a beat a cycle.

3. Fix
======

The entry is freed as its beat is loaded into the output register (one cycle
earlier than on leaving the port), and the queue has 16 entries. The select
policy is unchanged, so ECO 2 still has a wait to bound.

The following table gives the figures after the fix (``python3
model/sched_model.py``, 16 entries, base policy).

===========  ======  =============  ==========  ============
Workload     Window  Cycles a quad  Worst wait  Lookups a cycle
===========  ======  =============  ==========  ============
sustained    8       3.003          23          2.00
sustained    16      1.915          20          1.96
sustained    24      2.356          23          1.95
peak         8       1.365          0           2.00
peak         16      1.003          0           1.00
peak         24      1.099          1           1.99
===========  ======  =============  ==========  ============

At 16 taps the queue depth gives these rates:

=========  ==========  ==========  ==========
Policy     10 entries  12 entries  16 entries
=========  ==========  ==========  ==========
base       2.173       2.035       1.915
ECO 2      2.047       1.917       1.891
=========  ==========  ==========  ==========

4. Decision
===========

``MERGE_WINDOW`` stays at 16 taps, the only size whose rate meets 2.0 with
margin (4%). At 8 taps a beat spans two windows with their own lookups, and
at 24 taps a window spans beats and holds up to 18 fetches. The window
without fetches at 24 taps deadlocks when it is freed at its first entry, so
the rule at 24 taps would have to free it only once every beat it touches
holds an entry. At 16 taps a window is one beat and the question does not
arise.

Not modelled: misses, the cache warm-up pass and the front end's own stalls.
The testbench's workload run measures the figure on the RTL.
