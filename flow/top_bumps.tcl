# ============================================================================
# top_bumps.tcl : bump array and supply feed points on M9
# ============================================================================

# Bumps stand on a 40 um square pitch, 10 columns by 5 rows centred on the
# die, checkered VDD and VSS. The outer rows lie over the SRAM rows. Each
# bump is a 24 um pad, fed where it covers an M9 strap of its own net, at
# three points along the strap.
set bump_pad   24.0
set bump_xs    {13.3 53.3 93.3 133.3 173.3 213.3 253.3 293.3 333.3 373.3}
set bump_ys    {17.74 57.74 97.74 137.74 177.74}
set feed_steps {-8.0 0.0 8.0}

set block [ord::get_db_block]
set die   [$block getDieArea]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# x extents of the M9 straps of a net
proc m9_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [microns [$box xMin]] [microns [$box xMax]] \
                           [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $straps
}

set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set feeds  [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]

set row 0
foreach y $bump_ys {
  set column 0
  foreach x $bump_xs {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net
    foreach strap [dict get $straps $net] {
      lassign $strap x0 x1 y0 y1
      if {$x1 < $x - $bump_pad / 2 || $x0 > $x + $bump_pad / 2} continue
      foreach step $feed_steps {
        set feed_y [expr {min(max($y + $step, $y0 + 0.5), $y1 - 0.5)}]
        dict lappend feeds $net [list [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f $feed_y]]
      }
    }
    incr column
  }
  incr row
}

# One -vsrc file a net for the drop analysis, and the same points as
# sign-off's power sources.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set out [open $::env(REPORTS_DIR)/bumps_$net.csv w]
  foreach feed [dict get $feeds $net] { puts $out "[join $feed ,],1.6,$volts" }
  close $out
}
set out [open $::env(REPORTS_DIR)/bumps.toml w]
foreach net {VDD VSS} {
  set points [lmap feed [dict get $feeds $net] { format {["M9", %s, %s]} {*}$feed }]
  puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $out
puts "Bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS; feed points:\
  [llength [dict get $feeds VDD]] VDD, [llength [dict get $feeds VSS]] VSS"
