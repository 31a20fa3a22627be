# ============================================================================
# top_clocks.tcl : clock tree queries and reports of the top
# ============================================================================

# The mean register latency comes from the sign-off helper that the SDC
# sources; the written constraints of later stages do not.
if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }
set ::clock_tree_built 1

set ::tree_cell_pattern {^(BUF|INV|HB)}
set ::register_pattern  {^(SDF|DFF|DHL|DLL)}
set ::sram_masters      {fakeram_256x64 fakeram7_128x64}

proc sram_clock_pins {} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"
}

proc pin_of {inst type} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $type} { return [[$iterm getMTerm] getName] }
  }
}
proc leaf_input  {inst} { pin_of $inst INPUT }
proc leaf_output {inst} { pin_of $inst OUTPUT }

# {clock net} {leaf cells}: buffers and inverters of each port's tree, up to
# the first clock gate, whose output drives registers.
proc tree_leaves {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock {clk axi_clk} {
    set leaves {}
    set nets [list [$block findNet $clock]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $::tree_cell_pattern [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm [leaf_output $inst]] getNet]
        if {$out eq "NULL"} continue
        set registers 0
        foreach load [$out getITerms] {
          if {[regexp $::register_pattern [[[$load getInst] getMaster] getName]]} { incr registers }
        }
        if {$registers} { lappend leaves $inst }
        lappend nets $out
      }
    }
    dict set found $clock $leaves
  }
  return $found
}

# Early and late arrival of the clock at a pin, from report_arrival.
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
  if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
  return {}
}

# Mean register latency of each clock by corner, the spread of the
# registers, and the arrival at the SRAM clock pins and the partition.
proc report_tree_balance {} {
  foreach corner $::env(CORNERS) {
    foreach clock {clk axi_clk} {
      puts [format "%-6s %-8s mean register latency %6.1f" $corner $clock \
        [mean_clock_arrival $clock $corner]]
    }
    set srams {}
    foreach pin [sram_clock_pins] {
      set arrival [pin_arrival $pin $corner]
      if {[llength $arrival]} { lappend srams [lindex $arrival 1] }
    }
    if {[llength $srams]} {
      puts [format "%-6s %-8s SRAM clock pins %6.1f to %6.1f" $corner clk \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    set front [pin_arrival [get_pins u_front/clk] $corner]
    if {[llength $front]} {
      puts [format "%-6s %-8s partition clock pin %6.1f" $corner clk [lindex $front 1]]
    }
  }
  foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -digits 1
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# Delays CLOCK at its port with a chain of CELL until the mean latency of
# its registers at CORNER comes within TOLERANCE of that of REFERENCE.
proc balance_clock {clock reference corner cell tolerance} {
  set target [mean_clock_arrival $reference $corner]
  set port   [[ord::get_db_block] findBTerm $clock]
  lassign [$port getFirstPinLocation] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 1000}]]]
  set count 0
  while {[set mean [mean_clock_arrival $clock $corner]] < $target - $tolerance && $count < 40} {
    insert_buffer -buffer_cell $cell -net $clock -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s delayed by %d %s at its port: mean latency %.1f against %s's %.1f at %s" \
    $clock $count $cell $mean $reference $target $corner]
}

# Buffers in series before each SRAM input, as hold repair leaves them.
proc report_sram_hold_buffers {} {
  set total 0
  set worst 0
  set pins  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
      set count 0
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        incr count
        set net [[$driver findITerm [leaf_input $driver]] getNet]
      }
      incr total $count
      incr pins
      set worst [expr {max($worst, $count)}]
    }
  }
  puts [format "SRAM inputs %d, buffers before them %d (%.1f an input, at most %d)" \
    $pins $total [expr {double($total) / max($pins, 1)}] $worst]
}

# Every SRAM clock pin hangs on its own gate, and the gate on the tree. A
# macro wired past its gate would be clocked on every edge, with no fault
# in function, so the stage stops on it.
proc check_sram_clocks {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    set net [[$inst findITerm clk] getNet]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    set gate [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match ICG*DC* [[$gate getMaster] getName]] || $loads != 1} {
      lappend faults "[$inst getName]: clock pin not driven by a gate of its own"
      continue
    }
    set tree [[$gate findITerm CLK] getNet]
    set parent ""
    if {$tree ne "NULL"} {
      foreach iterm [$tree getITerms] { if {[$iterm isOutputSignal]} { set parent [$iterm getInst] } }
    }
    if {$parent eq "" || ![regexp $::tree_cell_pattern [[$parent getMaster] getName]]} {
      lappend faults "[$inst getName]: gate [$gate getName] not on the register tree"
    }
  }
  foreach fault $faults { puts "SRAM clock fault: $fault" }
  if {[llength $faults]} { error "[llength $faults] SRAM clock faults" }
  puts "SRAM clock pins on their own gates: checked"
}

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

# Target arrival at SS of a macro's clock on the current wires: release
# 1.1's arrival at that macro on extracted wires (SRAM_CLOCK_TARGET),
# scaled by the mean register latency of clk on the current wires against
# its value on extracted wires (SRAM_CLOCK_REFERENCE). The wire estimates
# of the clock and route stages make the whole tree slower by 4 and 7%.
proc sram_clock_target {macro} {
  set scale [expr {[mean_clock_arrival clk slow] / double($::env(SRAM_CLOCK_REFERENCE))}]
  set name [string map {\\ {}} [$macro getName]]
  if {![dict exists $::env(SRAM_CLOCK_TARGET) $name]} { error "no SRAM clock target for $name" }
  expr {[dict get $::env(SRAM_CLOCK_TARGET) $name] * $scale}
}

# Moves the clock pin of GATE to NET, on global routes if ROUTED.
proc hang_gate {gate net routed} {
  if {$routed} { global_route -start_incremental }
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $net
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Each SRAM gate is moved to the net of the register tree, within RADIUS
# um of the gate, that brings its macro's clock closest to its target. The
# arrival at a net's nearest sink plus the gate's own stage predicts the
# macro's arrival; the COUNT best nets by that and the current one are then
# tried on the wires of the stage (global routes if ROUTED) and the best
# is kept.
proc tune_sram_clocks {radius count routed} {
  set nets   [clock_tree_nets clk]
  set report {}
  foreach pair [sram_gates] {
    lassign $pair macro gate
    set target  [sram_clock_target $macro]
    set current [[$gate findITerm CLK] getNet]
    set stage   [expr {[sram_arrival $macro] - [iterm_arrival [$gate findITerm CLK]]}]
    lassign [$gate getLocation] gate_x gate_y

    set predicted {}
    foreach net $nets {
      if {$net eq $current} continue
      set nearest {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} continue
        lassign [$iterm getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance] }
      }
      if {$nearest eq "" || [lindex $nearest 1] > $radius} continue
      set arrival [iterm_arrival [lindex $nearest 0]]
      if {$arrival eq ""} continue
      lappend predicted [list $net [expr {abs($arrival + $stage - $target)}]]
    }
    set tries [list $current]
    foreach entry [lrange [lsort -real -index 1 $predicted] 0 [expr {$count - 1}]] {
      lappend tries [lindex $entry 0]
    }

    set best {}
    foreach net $tries {
      if {[[$gate findITerm CLK] getNet] ne $net} { hang_gate $gate $net $routed }
      set arrival [sram_arrival $macro]
      if {$arrival eq ""} continue
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error $arrival] }
    }
    if {[[$gate findITerm CLK] getNet] ne [lindex $best 0]} { hang_gate $gate [lindex $best 0] $routed }
    lappend report [format "%-45s target %6.1f arrival %6.1f (%+.1f) from %s" [$macro getName] $target \
      [lindex $best 2] [expr {[lindex $best 2] - $target}] [[lindex $best 0] getName]]
  }
  puts [join $report \n]
}
