..
   ============================================================================
   frozen_layout.rst : both levels laid out from the frozen RTL
   ============================================================================

======================================
Run: both levels from the frozen RTL
======================================

1. Run
======

Both levels were taken from synthesis to GDS from the RTL frozen at commit
d1de01f, with the layout flow of that commit and the partition's views
written one corner a session::

  make final-front abstract-front NUM_CORES=8
  make final-top images NUM_CORES=8

The partition's RTL differs from that of its earlier layout C (commit
d278918) by the STATUS.BUSY count of the merger's compare stage (commit
eb8ec02). The top's RTL differs from that of its layout B by the same
change and by the assertions' arming flag, which synthesis removes. The
outline is derived again from this synthesis (specification, section 12)
and equals that of the earlier layouts.

The partition took 4 minutes from synthesis to its three timing views, and
the top 6 minutes from synthesis to the merged GDS and the pictures, on 8
threads while no other run shared the machine.

2. Results
==========

The following table gives the flow's own figures on the extracted wires of
the final databases (``slack.txt`` and the final report of each level).
Slack is in ps.

=====================================  ==============  ==============
Figure                                 ``txu_front``   top
=====================================  ==============  ==============
cells after synthesis                  48,098          69,083
standard cells after routing, taps in  64,501          114,883
utilization of the core                81.1%           56.3%
setup WNS, SS                          +28.0           +51.5
setup WNS, FF                          +215.1          +223.4
hold WNS, SS                           +22.7           +18.9
hold WNS, FF                           +7.2            +8.3
TNS, setup and hold                    0               0
select loop, SS, against 0             +122.9          -
global route overflow, tracks          51              32
router violations after detailed       0               0
flow drop estimate, VDD and VSS        0.33%, 0.33%    2.18%, 2.33%
=====================================  ==============  ==============

The global router left 51 and 32 tracks of overflow on single gcell edges
(at most 104% of what detailed routing can fill, on 0.5% and 0.1% of the
die); detailed routing ended with no violation on either level. The top's
worst setup path at SS in the flow still runs from the port ``fill_valid``
to the enables of the fill buffer's clock gates, as in layout B.

3. Own checks on the routed netlists
====================================

The project's scan and reset checks were run on both levels' final
netlists (``6_final.v`` of each level)::

  make scan-front SCAN_FRONT_NETLIST=.../txu_front/.../6_final.v
  make scan-top   SCAN_FRONT_NETLIST=... SCAN_TOP_NETLIST=.../bayfield_txu/.../6_final.v
  make reset-x-netlist SCAN_FRONT_NETLIST=... SCAN_TOP_NETLIST=...
  make reset-x

The scan flush shifted a pattern through every chain and read it back
whole on all 16 chains (chains 0 to 7 in the partition, 1,350 to 1,356
cells each; chains 8 to 13 of 2,767 cells, which invert; chain 14 of 2,766
cells; chain 15 of 154 cells)::

  Chain  Netlist  Flushed    Output  Result
      0     1356     1356      true  pass
      8     2767     2767  inverted  pass
     15      154      154      true  pass
  16 passed, 0 failed

The four-state reset simulation found every control output known
for 400 cycles after reset, on the RTL and on both final netlists::

  reset_x: every control output known for 400 cycles after reset

The placement checks were made again on the placed databases of these
layouts (``scripts/check_floorplan.py``, ``scripts/vt_share.py``), and the
SLVT share also on the final DEFs. The following table gives the results.

=====================================  ==============  ==============
Check                                  ``txu_front``   top
=====================================  ==============  ==============
utilization at placement               72.6%           49.2%, want 40 to 50%
SLVT share at placement                6.5%            8.0%
SLVT share after routing               4.3%            1.7%
floorplan check                        11 of 11        13 of 14
=====================================  ==============  ==============

The top's floorplan check fails its scan balance, since the clk chains run
1,350 to 1,356 cells in the partition and 2,766 to 2,767 at the top, a
spread of 51.2% against the check's 10%. The plan gives the partition eight
chains for its 10,842 flops and the top seven for its 19,368, so the top's
chains set the shift time. The miss is listed in ``signoff/pending``.

4. Flat timing
==============

Both levels' final netlists, with the parasitics that their own sign-off
runs extracted, were timed in one session for each mode and corner
(``make flat-timing``, after the top's whole run and the partition's third
run). Every mode and corner met setup and hold. The following lines of its
summary compare the flat run with the top's own sign-off, which times the
partition by its Liberty view (slack in ps)::

   mode  corner  setup WNS  hold WNS  top setup  top hold
   func      SS       32.2      17.7       54.5      17.8
   func      TT      165.0      10.7      168.7      10.6
   func      FF      219.0       5.6      222.8       7.4
  shift      SS     5485.5      17.7     5489.1      17.8

The flat worst setup path lies inside the partition (+32.2 ps against
+32.9 ps in the partition's own run), and so does the flat worst hold
(+5.6 ps at FF, equal to the partition's own). Hold inside the partition
changed by at most 0.1 ps between the flat run and the partition alone.
Across the boundary the tightest paths keep +192.8 ps of setup (partition
to top) and +16.6 ps of hold (the port ``quad_data`` into the partition's
first stage), so the views the top used did not hide a miss.
