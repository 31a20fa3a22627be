# ============================================================================
# sram_delay.tcl : a delay buffer before each early SRAM gate
# ============================================================================
#
# Run in the flow's environment with CORNERS=slow, on the routed TAP_DB
# with TAP_SDC; the route stage of the top runs it between detailed routing
# and fill, and make delay-eco-trial on a copy of a final layout. Each gate
# whose macro's clock arrives more than TAP_TOL ps before its release 1.1
# arrival (TAP_TARGETS, name and ps) gets a buffer in front of its clock
# pin, beside the gate, of the cell among DELAY_CELLS whose predicted
# arrival comes closest to the target; a gate still early after routing
# gets one more, and a buffer that made its macro late by more than TAP_TOL
# takes the cell that comes closest. The tap and the gate-to-macro net stay
# as they are. The new cells are legalized, the nets whose pins or cells
# moved are routed again and the layout is extracted again, TAP_ITER times
# at most. TAP_OUT takes the SPEF and the DRC reports, TAP_WRITE the
# database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TAP_DB)
read_sdc $::env(TAP_SDC)
source $::env(PROJECT)/flow/top_clocks.tcl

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
proc sram_arrival {macro} { lindex [pin_arrival [get_pins [$macro getName]/clk] slow] 1 }

set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set T [dict create]
foreach {n v} $::env(TAP_TARGETS) { dict set T $n $v }
set cells $::env(DELAY_CELLS)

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
    set driver [[[$gate findITerm CLK] getNet] getName]
    puts [format "%s %-45s %7.1f %+6.1f %s" $tag $name $a $e $driver]
  }
  puts [format "%s within 10 ps: %d of 20, worst %.1f, mean latency %.1f" $tag $n $worst [mean_clock_arrival clk slow]]
}

# The buffer that drives a gate's clock pin, if this trial put one there.
proc delay_buffer {gate} { delay_driver [[$gate findITerm CLK] getNet] }

proc delay_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal] && [string match delay_eco* [[$it getInst] getName]]} { return [$it getInst] }
  }
  return ""
}

# Swap INST to each cell and keep the one whose predicted arrival at MACRO
# comes closest to TARGET; the new nets have no parasitics until routed.
proc choose_cell {inst macro target candidates} {
  set best {}
  foreach cell $candidates {
    replace_cell [$inst getName] $cell
    set e [expr {[sram_arrival $macro] - $target}]
    if {$best eq "" || abs($e) < abs([lindex $best 1])} { set best [list $cell $e] }
  }
  replace_cell [$inst getName] [lindex $best 0]
  return $best
}

proc locations {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [$inst getLocation]
  }
  return $found
}

set fillers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] \
  "^([join $::env(FILL_CELLS) |])\$"]]
extract
measure start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
for {set iter 1} {$iter <= $::env(TAP_ITER)} {incr iter} {
  remove_fillers
  set before [locations]
  global_route -start_incremental
  set touched [dict create]
  set changed 0
  foreach pair [sram_gates] {
    lassign $pair macro gate
    set name [string map {\\ {}} [$macro getName]]
    set target [dict get $T $name]
    set e [expr {[sram_arrival $macro] - $target}]
    if {abs($e) <= $::env(TAP_TOL)} continue
    set buffer [delay_buffer $gate]
    set pin [$gate findITerm CLK]
    if {$e > 0 && $buffer eq ""} continue
    dict set touched [[$pin getNet] getName] 1
    if {$e < 0} {
      # early: one more buffer in front of the gate's clock pin
      lassign [$gate getLocation] gx gy
      set inst [insert_buffer -buffer_cell [lindex $cells 0] \
        -load_pins [get_pins [$gate getName]/CLK] -buffer_name delay_eco \
        -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]]
      if {[catch {$inst getName}]} { set inst [$block findInst [get_full_name $inst]] }
      set choice [choose_cell $inst $macro $target $cells]
      puts [format "iter %d %s: %+.1f, add %s, predicted %+.1f" $iter $name $e {*}$choice]
    } elseif {$buffer ne ""} {
      # late: the buffer takes the cell that comes closest
      set choice [choose_cell $buffer $macro $target $cells]
      puts [format "iter %d %s: %+.1f, %s, predicted %+.1f" $iter $name $e {*}$choice]
    }
    # the buffers in front of the gate: their input and output nets
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      dict set touched [$net getName] 1
      set driver [delay_driver $net]
      if {$driver eq ""} break
      set net [[$driver findITerm [leaf_input $driver]] getNet]
    }
    incr changed
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
    incr moved
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  if {$fillers} { filler_placement $::env(FILL_CELLS) }
  global_route -end_incremental
  dict for {n _} $touched {
    set net [$block findNet $n]
    if {$net eq "NULL"} continue
    set w [$net getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w }
  }
  puts "iter $iter: $changed gates changed, $moved cells moved, [dict size $touched] nets rerouted"
  if {$changed == 0} break
  detailed_route -output_drc $::env(TAP_OUT)/drc_$iter.rpt -verbose 0 -or_seed 1
  extract
  measure "iter$iter"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TAP_WRITE)
