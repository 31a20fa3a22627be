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

# Each SRAM gate is tried on each tree net above the leaf nearest to its
# macro, up to LEVELS levels, and kept on the one that brings the macro's
# clock closest to the mean register latency plus SRAM_CLOCK_OFFSET of its
# master, at SS.
proc tune_sram_clocks {levels} {
  set block  [ord::get_db_block]
  set mean   [mean_clock_arrival clk slow]
  set leaves [tree_leaves]
  set report {}
  foreach entry $::srams_off_tree {
    lassign $entry name gate_name clock
    set macro  [$block findInst $name]
    set gate   [$block findInst $gate_name]
    set target [expr {$mean + [dict get $::env(SRAM_CLOCK_OFFSET) [[$macro getMaster] getName]]}]
    set macro_pin [get_pins [$macro getName]/clk]
    lassign [$gate getLocation] gate_x gate_y

    set best {}
    foreach leaf [dict get $leaves $clock] {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
    }
    set source [[[lindex $best 0] findITerm [leaf_input [lindex $best 0]]] getNet]
    set sources [list $source]
    for {set level 0} {$level < $levels} {incr level} {
      set parent ""
      foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set parent [$iterm getInst] } }
      if {$parent eq "" || ![regexp $::tree_cell_pattern [[$parent getMaster] getName]]} break
      set source [[$parent findITerm [leaf_input $parent]] getNet]
      lappend sources $source
    }

    set best {}
    foreach source $sources {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $source
      estimate_parasitics -placement
      set arrival [lindex [pin_arrival $macro_pin slow] 1]
      if {$arrival eq ""} continue
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $source $error $arrival] }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $best 0]
    lappend report [format "%-45s target %6.1f arrival %6.1f (%+.1f) from %s" $name $target \
      [lindex $best 2] [expr {[lindex $best 2] - $target}] [[lindex $best 0] getName]]
  }
  estimate_parasitics -placement
  puts [join $report \n]
}
