# ============================================================================
# eco.tcl : functional ECO on a routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT)/flow/slack.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set reach [ord::microns_to_dbu $::env(ECO_SPARE_REACH)]

# Nets whose pins change, and the instances that the patch adds or takes
set touched [dict create]
set patch_cells [dict create]
set new_cells {}
set new_flops {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 951 "ECO: net $name is not in the database." }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 952 "ECO: instance $name is not in the database." }
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 953 "ECO: [$inst getName] has no pin $pin." }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc make_cell {name master pins} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { utl::error FLW 954 "ECO: no master $master." }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $pins { connect $inst $pin [find_net $net] }
  dict set ::patch_cells $name $inst
  return $inst
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master pins spares} {
  lappend ::new_cells [list [make_cell $name $master $pins] $spares]
}

proc eco_flop {name master pins peers} {
  lappend ::new_flops [list [make_cell $name $master $pins] $peers]
}

proc eco_connect {name pin net} {
  connect [find_inst $name] $pin [find_net $net]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  odb::dbInst_destroy $inst
}

remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)

# Nets left without pins by the removed cells
proc drop_empty_nets {} {
  dict for {name net} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
drop_empty_nets

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------
# Each new cell goes to the mean place of the cells it connects to, the
# new ones included, repeated until the places settle. Supply and clock
# nets with many pins would pull every cell to the middle, so nets of more
# than 32 pins are left out.
proc neighbours_center {inst places} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set name [$neighbour getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set movable [concat [lmap item $new_cells {lindex $item 0}] [lmap item $new_flops {lindex $item 0}]]
set places [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $movable {
    set center [neighbours_center $inst $places]
    if {$center ne {}} { dict set places [$inst getName] $center }
  }
}
foreach inst $movable {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 955 "ECO: [$inst getName] connects to no placed cell."
  }
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# A new gate whose function a free spare within reach has is mapped onto
# that spare, which keeps its place and master. Its inputs leave the tie
# net, and it stays dont_touch, so that the repair below neither sizes nor
# moves it.
set free_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { lappend free_spares $inst }
  }
}

set spares_taken 0
set placed_cells {}
foreach item $new_cells {
  lassign $item inst masters
  lassign [dict get $places [$inst getName]] x y
  set best ""
  set best_distance $reach
  foreach spare $free_spares {
    if {[[$spare getMaster] getName] ni $masters} continue
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend placed_cells $inst
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  dict unset patch_cells $name
  $best setDoNotTouch 0
  foreach {pin net} $connections { connect $best $pin $net }
  $best setDoNotTouch 1
  dict set patch_cells [$best getName] $best
  set free_spares [lsearch -all -inline -not -exact $free_spares $best]
  incr spares_taken
}

# ----------------------------------------------------------------------------
# New flops: clock leaf and scan chain
# ----------------------------------------------------------------------------
# Each new flop takes the clock leaf net and scan enable of the nearest
# register of its own clock, and follows that register in its scan chain.
# SDFH has only QN, so the chain stays inverting through the new stage.
foreach item $new_flops {
  lassign $item inst peers
  lassign [dict get $places [$inst getName]] x y
  set best ""
  set best_distance -1
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL" || ![string match SDFH* [[$peer getMaster] getName]]} continue
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 956 "ECO: no scan register beside [$inst getName]." }

  connect $inst CLK [[$best findITerm CLK] getNet]
  connect $inst SE  [[$best findITerm SE] getNet]

  set chain [[$best findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  set next ""
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next ne ""} {
    connect [$next getInst] SI $output
  } else {
    set ports [$chain getBTerms]
    if {[llength $ports] != 1} {
      utl::error FLW 957 "ECO: scan chain after [$best getName] leaves through a buffer."
    }
    set port [lindex $ports 0]
    $port disconnect
    $port connect $output
    touch $chain
    touch $output
  }
  connect $inst SI $chain
  lappend placed_cells $inst
  puts "ECO flop [$inst getName]: clock [[[$best findITerm CLK] getNet] getName], after [$best getName]"
}

foreach inst $placed_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legal places, unchanged cells held
# ----------------------------------------------------------------------------
# Every cell outside the patch stays LOCKED from here until the patch and
# its repair cells are legal, because the resizer also legalizes the
# buffers that it adds and would push their neighbours aside.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------
# Every other instance and every untouched net is dont_touch while the
# resizer runs, so that it sizes and buffers the patch alone. The cells
# that it adds join the patch.
estimate_parasitics -global_routing
set fenced_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend fenced_insts $inst
}
set fenced_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend fenced_nets $net
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# The select loop's registers are repaired against the flow's reserve, as
# in the partition's own repair after the clock tree.
repair_design
set_clock_uncertainty -setup $::env(RESERVE_UNCERTAINTY) [reserve_clock_pins]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_clock_uncertainty -setup [reserve_clock_pins]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

foreach inst $fenced_insts { $inst setDoNotTouch 0 }
foreach net $fenced_nets { $net setDoNotTouch 0 }

# The resizer may also take out buffers that the patch added
set repair_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  dict set patch_cells [$inst getName] $inst
  incr repair_cells
}
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict unset patch_cells $name
    continue
  }
  dict set patch_cells $name $inst
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

global_route -start_incremental
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [llength $new_cells] new gates, $spares_taken on spares, [llength $new_flops] flops,\
  $repair_cells repair cells, $rerouted nets rerouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

drop_empty_nets

set report [open $::env(RESULTS_DIR)/spares.txt w]
foreach inst $free_spares { puts $report [$inst getName] }
close $report

set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report "new_gates     [expr {[llength $new_cells] - $spares_taken}]"
puts $report "spares_taken  $spares_taken"
puts $report "new_flops     [llength $new_flops]"
puts $report "repair_cells  $repair_cells"
puts $report "nets_rerouted $rerouted"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
