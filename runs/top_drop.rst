..
   ============================================================================
   top_drop.rst : static drop of the top, grid and bumps
   ============================================================================

==================================
Run: static drop of the top level
==================================

1. Problem
==========

The top's first whole sign-off (layout of commit d1de01f) failed the drop
limit of 2.5% on both nets. The following lines are from its ``ir`` step::

  Net              : VDD
  Total power      : 1.69e-01 W
  Worstcase IR drop: 2.09e-02 V
  Percentage drop  : 2.98 %
  Net              : VSS
  Worstcase IR drop: 2.23e-02 V
  Percentage drop  : 3.19 %

The worst points were the data SRAMs of the north row (20.9 mV on VDD) and
the tag column (22.3 mV on VSS). The drop in the middle of the cell channel
was 8 to 12 mV, far from any macro, so a large part of it lay in the mesh
above the macros and not only in the macros' own connection to M5.

2. Method
=========

Each candidate grid was built again with pdngen on the signed-off
database of that run (``layout/final.odb`` of the sign-off folder), after
the supply wires, supply pins and signal wires were removed, and the
sign-off command's own drop script was run on it unchanged except for the
database and the feed points, which ``flow/top_bumps.tcl`` wrote for the
new M9 straps. Loads are those of the sign-off run (168.8 mW at TT, each
SRAM with its Liberty power plus the limits' ``macro_mw``). The signal
wires do not enter the drop, and removing them keeps pdngen from dropping
vias where a wire would be in the way. With the grid of that run, this
method gives 2.86% and 3.11%, close to the sign-off's 2.98% and 3.19%.

3. Results
==========

The following table gives the worst drop of each candidate, as a share of
0.7 V.

===  ==============================================================  ======  ======
Run  Grid and bumps                                                  VDD     VSS
===  ==============================================================  ======  ======
0    as signed off: M8 and M9 1.6 um at 20 um, 6 bump rows           2.86%   3.11%
A    0 with an SRAM grid of M5 0.408 um and M6 0.288 um at 2.7 um    3.28%   3.57%
B    0 with M8 and M9 2.0 um at 10 um a net                          1.40%   1.45%
C    B with the SRAM grid of A                                       1.22%   1.15%
D    B with core M5 0.216 um                                         1.21%   1.27%
E    B with bumps on a 40 um square pitch, 5 rows                    1.39%   1.38%
===  ==============================================================  ======  ======

The SRAM grid of run A cut the core grid's M5 and M6 over each macro and
joined the macro only to the one or two M7 straps that cross it, so it
made the drop worse where it stood alone. The mesh was the cause: at twice
the straps and 25% more width (M8's widest), run B halved the drop. C and
D gain another 0.2 points each, at the cost of M5 and M6 tracks over the
macros and cells, and were not taken. Run E replaces the six bump rows,
whose 24 um pads at a 20 um row pitch would have overlapped, with a square
array of 10 by 5 bumps at 40 um, 25 a net, for the same drop.

Run E's grid and bumps are the top's from commit 2a6dfce on:
``flow/bayfield_txu/pdn.tcl`` and ``flow/top_bumps.tcl``. The drop of the
new layout in its own sign-off is recorded in the top's sign-off record.

4. Sign-off of the new layout
=============================

The top's layout of commit cb670a0, with run E's grid and bumps, was
signed off whole (top sign-off record). Its ``ir`` step passed::

  Net              : VDD
  Total power      : 1.70e-01 W
  Worstcase IR drop: 9.41e-03 V
  Percentage drop  : 1.34 %
  Net              : VSS
  Worstcase IR drop: 9.91e-03 V
  Percentage drop  : 1.42 %

The drop analysis loads every instance with the power check's figure, and
each SRAM also with the limits' ``macro_mw``, which the sign-off command
adds to the SRAM's own Liberty power. The following table gives those
loads from the run's power instance table (``power/instances.tsv``) and the
drop script's instance powers. The added share is kept as margin.

===================  =====  ===================  ===========  ================
Instance             Count  Liberty power, each  Added, each  Drop load, each
===================  =====  ===================  ===========  ================
``fakeram_256x64``   16     2.83 to 2.84 mW      4.5 mW       7.33 to 7.34 mW
``fakeram7_128x64``  4      2.82 mW              2.0 mW       4.82 mW
``txu_front``        1      .                    .            13.40 mW
other cells          .      .                    .            19.7 mW in all
total                .      .                    .            169.7 mW
===================  =====  ===================  ===========  ================

The maps ``doc/images/drop_VDD_cb670a0.png`` and ``drop_VSS_cb670a0.png``
(``scripts/drop_map.py`` on the run's voltage tables) show the drop of
this layout, and ``drop_VDD_d1de01f.png`` and ``drop_VSS_d1de01f.png`` that
of the first sign-off, on a scale of 0 to 25 mV, with points over the
limit of 17.5 mV drawn white. The worst points are still the SRAMs, at 9
to 10 mV, against 20.9 and 22.3 mV before.
