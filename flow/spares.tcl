# ============================================================================
# spares.tcl : spare gate clusters for later metal changes
# ============================================================================
#
# SPARE_CLUSTERS names each cluster and the instances it stands beside, as
# lod:u_lod.* sched:u_sched.select_*. SPARE_CELLS gives the gates of one
# cluster, as master:count. Every input goes to one tie cell a cluster, and
# the gates are dont_touch so that repair and buffering leave them alone.
# Spare flops are left out: a flop with its clock tied would be an unclocked
# register, so the ECOs add their flops as new cells on existing leaves.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set lib_cells [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { dict set lib_cells [$master getName] $master }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}

foreach entry $::env(SPARE_CLUSTERS) {
  lassign [split $entry :] cluster pattern

  # Centre of the instances beside which the cluster stands
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 911 "Spare cluster $cluster: no instance matches $pattern."
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]

  # One tie cell feeds every input of the cluster
  set tie [odb::dbInst_create $block [dict get $lib_cells TIELOx1_ASAP7_75t_L] "spare_${cluster}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $center_x $center_y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  # Gates in a small block of rows around the centre
  set slot 0
  foreach item $::env(SPARE_CELLS) {
    lassign [split $item :] master_name number
    set master [dict get $lib_cells $master_name]
    for {set index 0} {$index < $number} {incr index} {
      set name "spare_${cluster}_[string map {_ASAP7_75t_L {}} $master_name]_$index"
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      set x [expr {$center_x + ($slot % 4 - 2) * 12 * $site_width}]
      set y [expr {$center_y + ($slot / 4 - 2) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend spares $name
      incr slot
    }
  }
  puts "Spare cluster $cluster: $slot gates at [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y] um, beside $count instances"
}

global_connect

set report [open $::env(RESULTS_DIR)/spares.txt w]
puts $report [join $spares "\n"]
close $report
