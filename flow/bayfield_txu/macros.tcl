# ============================================================================
# macros.tcl : tag column and data rows of the top
# ============================================================================
#
# Macros are found by master. The fakeram pins all lie on the west edge in
# R0, so MY turns them east.

source $::env(OUTLINE_TCL)
set block [ord::get_db_block]
set core  [$block getCoreArea]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Instances of a master, in the order of their indexes
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}

# Lower-left corner snapped down to the site and row grid
proc place_at {name x y orient} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.270 + 1e-6) * 0.270}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Partition on the track grid
# ----------------------------------------------------------------------------
# The partition's pins lie on its own M4 and M5 tracks, so its origin must
# be a multiple of their 0.048 um pitch, or the router finds no access to
# them (DRT-0073). It is moved down to the nearest point that is also on the
# site and row grid: 1.728 um in x and 2.16 um in y.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txu_front"} continue
  lassign [$inst getLocation] x y
  set x [expr {floor([microns $x] / 1.728 + 1e-6) * 1.728}]
  set y [expr {floor([microns $y] / 2.16 + 1e-6) * 2.16}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set partition [$inst getBBox]
  puts "Partition [$inst getName] at $x $y"
}

# ----------------------------------------------------------------------------
# Tag column
# ----------------------------------------------------------------------------
# Four macros stacked just east of the partition, pins east towards the
# compare logic, centred on the core's height.
set tag_width   16.74
set tag_height  21.6
set tag_gap     1.08
set channel     8.64
set tags        [instances_of fakeram7_128x64]

set tag_x [expr {[microns [$partition xMax]] + $channel}]
set tag_y [expr {($core_y0 + $core_y1 - 4 * $tag_height - 3 * $tag_gap) / 2}]
foreach name $tags {
  place_at $name $tag_x $tag_y MY
  set tag_y [expr {$tag_y + $tag_height + $tag_gap}]
}

# ----------------------------------------------------------------------------
# Data rows
# ----------------------------------------------------------------------------
# Banks 0 to 7 along the north edge and 8 to 15 along the south edge, in
# pairs whose pin edges face each other across one channel: the left macro
# of a pair is mirrored (MY), the right one is not. Pairs stand back to back
# and the rows end short of the keep-out.
# 16.72 um wide, rounded up to the site grid. Back to back, the macros' M4
# obstructions need more than that rounding between them, so pairs stand
# ten sites apart.
set data_width  16.74
set data_height 42.0
set pair_gap    0.54
set banks       [instances_of fakeram_256x64]

set row_x0 [expr {$tag_x + $tag_width + $channel}]
set row_x1 [expr {$core_x1 - $::outline(keepout) - 2.16}]
set pin_channel [expr {floor(($row_x1 - $row_x0 - 8 * $data_width - 3 * $pair_gap) / 4 / 0.054) * 0.054}]
puts "SRAM pin channel: $pin_channel um"
if {$pin_channel < 10.0} {
  utl::error FLW 901 "SRAM pin channels of $pin_channel um are too narrow for the hold buffers."
}

foreach {row y} [list 0 [expr {$core_y1 - $data_height}] 1 $core_y0] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_x0 + $pair * (2 * $data_width + $pin_channel + $pair_gap)}]
    place_at [lindex $banks [expr {8 * $row + 2 * $pair}]]     $x $y MY
    place_at [lindex $banks [expr {8 * $row + 2 * $pair + 1}]] [expr {$x + $data_width + $pin_channel}] $y R0
  }
}
