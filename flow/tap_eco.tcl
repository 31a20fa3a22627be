# ============================================================================
# tap_eco.tcl : trial, SRAM gate taps moved on the routed and extracted top
# ============================================================================
#
# Run in the flow's environment with CORNERS=slow, on TAP_DB with TAP_SDC.
# Each gate whose macro's clock arrives more than TAP_TOL ps from its
# release 1.1 arrival (TAP_TARGETS, name and ps) is moved to the tree net,
# with a sink within TAP_RADIUS um and no other SRAM gate, whose nearest
# sink predicts the closest arrival; the nets whose pins changed are routed
# again and the layout extracted again, TAP_ITER times at most. TAP_OUT takes
# the SPEF and the database. A trial: the release flow does not run it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TAP_DB)
read_sdc $::env(TAP_SDC)
source $::env(PROJECT)/flow/top_clocks.tcl

# {macro gate} of each SRAM, read from the layout: the gate is the one
# driver of the macro's clock pin.
proc sram_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend found [list $inst [$iterm getInst]] }
    }
  }
  return $found
}

# Nets of the tree of CLOCK, from its port down to the leaves' outputs.
proc clock_tree_nets {clock} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $clock]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp $::tree_cell_pattern [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm [leaf_output $inst]] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $found
}

# Late clock arrival at SS at a macro's clock pin or at an instance pin.
proc sram_arrival {macro} { lindex [pin_arrival [get_pins [$macro getName]/clk] slow] 1 }
proc iterm_arrival {iterm} {
  lindex [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow] 1
}
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set T [dict create]
foreach {n v} $::env(TAP_TARGETS) { dict set T $n $v }
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TAP_OUT)/tap.spef
  read_spef $::env(TAP_OUT)/tap.spef
}
proc measure {tag} {
  global T
  set n 0; set worst 0
  foreach pair [sram_gates] {
    lassign $pair macro gate
    set name [string map {\\ {}} [$macro getName]]
    set a [sram_arrival $macro]
    set e [expr {$a - [dict get $T $name]}]
    if {abs($e) <= 10} { incr n }
    set worst [expr {max($worst, abs($e))}]
    puts [format "%s %-45s %7.1f %+6.1f %s" $tag $name $a $e [[[$gate findITerm CLK] getNet] getName]]
  }
  puts [format "%s within 10 ps: %d of 20, worst %.1f, mean latency %.1f" $tag $n $worst [mean_clock_arrival clk slow]]
}
extract
measure start
set nets [clock_tree_nets clk]
proc gate_on {net} {
  foreach it [$net getITerms] {
    if {[string match ICG*DC* [[[$it getInst] getMaster] getName]] && [[$it getMTerm] getName] eq "CLK"} { return 1 }
  }
  return 0
}
for {set iter 1} {$iter <= $::env(TAP_ITER)} {incr iter} {
  set touched [dict create]
  global_route -start_incremental
  foreach pair [sram_gates] {
    lassign $pair macro gate
    set name [string map {\\ {}} [$macro getName]]
    set target [dict get $T $name]
    set a [sram_arrival $macro]
    if {abs($a - $target) <= $::env(TAP_TOL)} continue
    set pin [$gate findITerm CLK]
    set current [$pin getNet]
    set stage [expr {$a - [iterm_arrival $pin]}]
    lassign [$gate getLocation] gx gy
    set best [list $current [expr {abs($a - $target)}]]
    foreach net $nets {
      if {$net eq $current || [dict exists $touched [$net getName]] || [gate_on $net]} continue
      set nearest {}
      foreach it [$net getITerms] {
        if {![$it isInputSignal] || [$it getInst] eq $gate} continue
        lassign [$it getAvgXY] f x y
        set d [ord::dbu_to_microns [expr {abs($x-$gx)+abs($y-$gy)}]]
        if {$nearest eq "" || $d < [lindex $nearest 1]} { set nearest [list $it $d] }
      }
      if {$nearest eq "" || [lindex $nearest 1] > $::env(TAP_RADIUS)} continue
      set arr [iterm_arrival [lindex $nearest 0]]
      if {$arr eq ""} continue
      # a wire of the distance costs about 0.1 ps a um on the clock layers
      set pred [expr {$arr + $stage + 0.1 * [lindex $nearest 1]}]
      set err [expr {abs($pred - $target)}]
      if {$err < [lindex $best 1] - 3} { set best [list $net $err] }
    }
    set net [lindex $best 0]
    if {$net eq $current} continue
    $pin disconnect
    $pin connect $net
    dict set touched [$current getName] $current
    dict set touched [$net getName] $net
    puts [format "iter %d %s: %s -> %s (predicted error %.1f)" $iter $name [$current getName] [$net getName] [lindex $best 1]]
  }
  global_route -end_incremental
  dict for {n net} $touched {
    set w [$net getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w }
  }
  puts "iter $iter: [dict size $touched] nets rerouted"
  if {[dict size $touched] == 0} break
  detailed_route -output_drc $::env(TAP_OUT)/drc_$iter.rpt -verbose 0 -or_seed 1
  extract
  measure "iter$iter"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TAP_OUT)/tap.odb
