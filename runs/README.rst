..
   ============================================================================
   README.rst : table of layout and verification runs
   ============================================================================

==================
Bayfield-TXU runs
==================

1. Layout runs
==============

Each layout run that decided something is listed below, with the stage it
reached and its figures at SS in mode ``func``; the hold of a sign-off row
is the worst over its corners. Slack is in ps, area is the standard-cell
area in um2, and a dash marks a figure that the stage does not give. In
the rows of the frozen layouts, overflow is the global router's last count
of tracks over capacity; the earlier rows' zeros are not of that count (the
top's layout B ended global routing with 21 edges over, by its record). TNS is
in ns. Commit 64287d8+ is that commit with ``reset_bypass.patch`` applied.
Records of the runs stand beside this file.

=================  ==========  =========  ============  ========  ======  =====  ========  ====  ======  =================================
Run                Commit      Level      Stage         WNS       TNS     Hold   Overflow  DRC   Area    Record
=================  ==========  =========  ============  ========  ======  =====  ========  ====  ======  =================================
trial placement    235abba     txu_front  placement     +8.4      0       -0.5   -         -     8,096   ``trial_placement.rst``
trial placement    235abba     top        placement     +51.3     0       -7.7   -         -     8,270   ``trial_placement.rst``
select loop        769503c     txu_front  placement     +63.6     0       -      -         -     -       ``trial_placement.rst``
route and views    494588d     txu_front  final         +28.6     0       +18.6  0         0     9,049   ``txu_front_route.rst``
top route A        bedbc60     top        final         +42.0     0       +20.0  0         35    16,197  ``bayfield_txu_route.rst``
top route B        bedbc60     top        final         +61.7     0       +14.2  0         0     16,540  ``bayfield_txu_route.rst``
front sign-off     494588d     txu_front  sign-off      +28.6     0       +6.3   -         0     9,049   ``txu_front_signoff.rst``
frozen layout      d1de01f     txu_front  final         +28.0     0       +22.7  51        0     9,204   ``frozen_layout.rst``
frozen layout      d1de01f     top        final         +51.5     0       +18.9  32        0     16,591  ``frozen_layout.rst``
front sign-off 2   d1de01f     txu_front  sign-off      +32.9     0       +5.6   -         0     9,146   ``txu_front_signoff.rst``
top sign-off       d1de01f     top        sign-off      +54.5     0       +7.4   -         0     16,325  ``bayfield_txu_signoff.rst``
front sign-off 3   d1de01f     txu_front  sign-off      +32.9     0       +5.6   -         0     9,146   ``txu_front_signoff.rst``
grid rebuilds      2a6dfce     top        drop only     -         -       -      -         -     -       ``top_drop.rst``
overflow trials    eeafc4f     both       global route  +12.1     0       -      1 to 94   -     -       ``congestion.rst``
revision A         cb670a0     txu_front  final         +30.4     0       +7.9   10        0     9,101   ``closure_layout.rst``
revision A         cb670a0     top        final         +70.1     0       +8.3   48        0     16,776  ``closure_layout.rst``
front sign-off 4   cb670a0     txu_front  sign-off      +38.4     0       +7.6   -         0     9,101   ``txu_front_signoff.rst``
top sign-off 2     cb670a0     top        sign-off      +73.7     0       +8.4   -         0     16,776  ``bayfield_txu_signoff.rst``
rev. B sign-off    ceb62b9     txu_front  sign-off      +38.3     0       +7.1   -         0     9,135   ``eco_flow.rst``
ECO 1 trial        82a8996     txu_front  final         +16.2     0       +16.8  -         0     9,125   ``eco_flow.rst``
ECO 2 trial        82a8996     txu_front  final         +16.1     0       +16.8  -         0     9,145   ``eco_flow.rst``
release, A         626d3aa     txu_front  sign-off      +38.4     0       +7.6   -         0     9,101   ``release.rst``
release, A         626d3aa     top        sign-off      +73.7     0       +8.4   -         0     16,776  ``release.rst``
release, B         626d3aa     txu_front  sign-off      +38.3     0       +7.1   -         0     9,135   ``release.rst``
release, B         626d3aa     top        sign-off      +73.7     0       +8.4   -         0     16,776  ``release.rst``
hold fixes         9b8657c     txu_front  final         +21.8     0       +6.8   20        0     8,480   ``hold_repair.rst``
hold fixes         9b8657c     top        final         +50.5     0       +4.5   50        -     15,009  ``hold_repair.rst``
SRAM clocks        51babb1     top        final         +59.8     0       +5.3   52        -     14,870  ``hold_repair.rst``
overflow trials    51babb1     both       global route  -         -       -      20 to 52  -     -       ``congestion.rst``
release 1.1, A     53619b3     txu_front  sign-off      +33.1     0       +7.0   16        0     8,468   ``release_1_1.rst``
release 1.1, A1    53619b3     txu_front  sign-off      +33.2     0       +7.0   16        0     8,478   ``release_1_1.rst``
release 1.1, B     53619b3     txu_front  sign-off      +33.2     0       +7.0   16        0     8,498   ``release_1_1.rst``
release 1.1, A     53619b3     top        sign-off      +61.6     0       +6.0   60        0     14,976  ``release_1_1.rst``
release 1.1, A1    53619b3     top        sign-off      +61.6     0       +6.0   60        0     14,976  ``release_1_1.rst``
release 1.1, B     53619b3     top        sign-off      +61.6     0       +6.0   60        0     14,976  ``release_1_1.rst``
tap trial, routes  7aaf8fc     top        final         +64.3     0       +18.8  25        -     14,920  ``power_1_2.rst``
tap trial, ECO     e7e6589     top        ECO           +36.8     0       +15.2  -         -     -       ``power_1_2.rst``
release 1.2, A     baa733e     txu_front  sign-off      +33.1     0       +7.0   16        0     8,468   ``release_1_2.rst``
release 1.2, A1    baa733e     txu_front  sign-off      +33.2     0       +7.0   16        0     8,478   ``release_1_2.rst``
release 1.2, B     baa733e     txu_front  sign-off      +33.2     0       +7.0   16        0     8,498   ``release_1_2.rst``
release 1.2, A     baa733e     top        sign-off      +62.0     0       +5.7   19        0     14,845  ``release_1_2.rst``
release 1.2, A1    baa733e     top        sign-off      +62.0     0       +5.7   19        0     14,845  ``release_1_2.rst``
release 1.2, B     baa733e     top        sign-off      +62.0     0       +5.7   19        0     14,845  ``release_1_2.rst``
SRAM delay step    4598ae7     top        timing        +50.8     0       +5.7   19        -     -       ``power_1_2.rst``
release 1.3, A     d1a82c1     txu_front  sign-off      +26.7     0       +6.1   3         0     8,559   ``release_1_3.rst``
release 1.3, A     d1a82c1     top        partial       +43.6     0       +8.0   52        -     -       ``release_1_3.rst``
release 1.3, A     89b31c8     txu_front  sign-off      +26.7     0       +6.1   3         0     8,559   ``release_1_3.rst``
release 1.3, B     89b31c8     txu_front  sign-off      +26.6     0       +6.1   3         0     8,581   ``release_1_3.rst``
release 1.3, A     89b31c8     top        sign-off      +43.6     0       +8.0   52        0     14,760  ``release_1_3.rst``
release 1.3, B     89b31c8     top        sign-off      +43.6     0       +8.0   52        0     14,760  ``release_1_3.rst``
reset in flow, A   ce7e4b5     txu_front  final         -189.9    -103.5  +6.2   -         -     -       ``reset_assertion.rst``
reset in flow, B   ce7e4b5     txu_front  final         -217.0    -106.5  +6.2   -         -     -       ``reset_assertion.rst``
reset in flow, A   ce7e4b5     top        final         -350.4    -125.2  +7.7   -         -     -       ``reset_assertion.rst``
reset in flow, B   ce7e4b5     top        final         -377.6    -125.3  +7.7   -         -     -       ``reset_assertion.rst``
reset in flow, A   64287d8     txu_front  sign-off      -184.2    -97.2   +6.2   -         0     8,495   ``reset_assertion.rst``
reset in flow, B   64287d8     txu_front  sign-off      -211.9    -100.6  +6.5   -         0     8,512   ``reset_assertion.rst``
reset bypass, A    64287d8+    txu_front  final         -35.6     -0.5    +7.5   -         -     -       ``reset_assertion.rst``
reset bypass, A    64287d8+    top        final         -99.0     -0.1    +2.3   -         -     -       ``reset_assertion.rst``
reset timed, A     1ac19b6     txu_front  sign-off      -651.5    -390.5  +6.1   3         0     8,559   ``reset_assertion.rst``
reset timed, B     1ac19b6     txu_front  sign-off      -657.7    -396.6  +6.1   3         0     8,581   ``reset_assertion.rst``
core gates, A      dbf2115     txu_front  final         +16.2     0       +7.7   2         -     8,516   ``core_reset_gates.rst``
core gates, A      dbf2115     top        final         +22.5     0       +7.3   23        -     14,973  ``core_reset_gates.rst``
release 1.4, A     692dd79     txu_front  sign-off      +23.5     0       +7.1   2         0     8,516   ``core_reset_gates.rst``
release 1.4, B     c6729db     txu_front  sign-off      +23.8     0       +7.1   2         0     8,545   ``core_reset_gates.rst``
release 1.4, A     63a49ac     top        sign-off      +23.7     0       +7.3   23        0     14,973  ``core_reset_gates.rst``
=================  ==========  =========  ============  ========  ======  =====  ========  ====  ======  =================================

2. Model and testbench runs
===========================

The following runs measured the throughput.

=================  ==========  ===========================  ==========  =====================
Run                Commit      Figure                       Value       Record
=================  ==========  ===========================  ==========  =====================
cycle model        2bbb919     sustained, cycles a quad     1.915       ``cycle_model.rst``
testbench          bc5e38e     ``cycles_per_quad``          1.921       ``testbench.rst``
testbench          bc5e38e     ``peak_cycles_per_quad``     1.005       ``testbench.rst``
testbench          1f72592     ``peak2_cycles_per_quad``    1.005       sign-off figures
testbench          1f72592     ``peak4_cycles_per_quad``    2.010       sign-off figures
cycle model, B     4f42979     sustained, cycles a quad     1.889       ``revision_b.rst``
testbench, B       64bf7d7     ``cycles_per_quad``          1.895       ``revision_b.rst``
=================  ==========  ===========================  ==========  =====================
