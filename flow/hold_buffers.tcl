# ============================================================================
# hold_buffers.tcl : hold buffers counted by the endpoint they serve
# ============================================================================
#
# Run in the flow's environment on HOLD_DB. Hold repair names its cells
# hold*. Each chain of them is followed forward to the pins it drives and
# back to the cell that drives it, and every buffer of the chain is counted
# once, under the first of these causes that applies:
#
#   crossing   a register of the other clock in the fan-in of the endpoint
#   partition  a port, or a pin of the partition instance, at either end
#   sram       an SRAM input
#   enable     a clock gate's ENA or SE
#   scan       a flip-flop's SI
#   data       any other pin
#
# HOLD_OUT receives the breakdown (hold_buffers.txt).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)

set block     [ord::get_db_block]
set partition [expr {[info exists ::env(HOLD_PARTITION)] ? $::env(HOLD_PARTITION) : ""}]
set causes    {crossing partition sram enable scan data}

proc is_hold {inst} { string match hold* [$inst getName] }

proc master_of {inst} { [$inst getMaster] getName }

proc is_register {inst} { regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst] }

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port of a register, through the tree's buffers and gates
proc clock_of {inst} {
  if {[info exists ::clock_cache($inst)]} { return $::clock_cache($inst) }
  set net [[$inst findITerm CLK] getNet]
  set clock ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { set clock [[lindex $bterms 0] getName]; break }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  set ::clock_cache($inst) $clock
  return $clock
}

# Clocks of the registers in the fan-in of a net, up to LIMIT cells
proc fanin_clocks {net limit} {
  set clocks {}
  set seen {}
  set nets [list $net]
  set count 0
  while {[llength $nets] && $count < $limit} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    incr count
    if {[is_register $inst]} {
      set clock [clock_of $inst]
      if {$clock ni $clocks} { lappend clocks $clock }
      continue
    }
    if {[string match fakeram* [master_of $inst]] || [$inst getName] eq $::partition} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $clocks
}

# ----------------------------------------------------------------------------
# Chains of hold buffers
# ----------------------------------------------------------------------------
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set driver [driver_of [input_net $inst]]
  if {$driver ne "" && [is_hold [$driver getInst]]} continue
  lappend heads $inst
}

foreach cause $causes { set count($cause) 0; set area($cause) 0.0 }
set total 0
set cells {}
foreach head $heads {
  # Forward to the endpoints
  set members {}
  set sinks {}
  set ports 0
  set queue [list $head]
  while {[llength $queue]} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members $inst
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { incr ports }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} { lappend queue $load } else { lappend sinks $iterm }
    }
  }

  # Back to the driver of the chain
  set in_net [input_net $head]
  set driver [driver_of $in_net]
  set from_port [expr {[llength [$in_net getBTerms]] > 0}]
  if {$driver ne "" && [[$driver getInst] getName] eq $partition} { set from_port 1 }

  set found {}
  if {$ports || $from_port} { lappend found partition }
  foreach sink $sinks {
    set inst [$sink getInst]
    set pin  [[$sink getMTerm] getName]
    set master [master_of $inst]
    if {[$inst getName] eq $partition} {
      lappend found partition
    } elseif {[string match fakeram* $master]} {
      lappend found sram
    } elseif {[string match ICG* $master]} {
      lappend found enable
    } elseif {[is_register $inst]} {
      set clocks [fanin_clocks $in_net 400]
      set own [clock_of $inst]
      if {[llength [lsearch -all -inline -not $clocks $own]]} {
        lappend found crossing
      } elseif {$pin eq "SI"} {
        lappend found scan
      } else {
        lappend found data
      }
    } else {
      lappend found data
    }
  }
  set cause data
  foreach candidate $causes {
    if {$candidate in $found} { set cause $candidate; break }
  }
  foreach inst $members {
    incr count($cause)
    set area($cause) [expr {$area($cause) + [ord::dbu_to_microns [[$inst getMaster] getWidth]] *
                                            [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    dict incr cells [master_of $inst]
    incr total
  }
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
      [string match FILLER* [$inst getName]] || [string match TAP* [$inst getName]] ||
      [string match PHY* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] *
                                    [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $::env(HOLD_OUT)
set out [open $::env(HOLD_OUT)/hold_buffers.txt w]
puts $out [format "%-10s %8s %10s" cause buffers "area, um2"]
set hold_area 0.0
foreach cause $causes {
  puts $out [format "%-10s %8d %10.1f" $cause $count($cause) $area($cause)]
  set hold_area [expr {$hold_area + $area($cause)}]
}
puts $out [format "%-10s %8d %10.1f" total $total $hold_area]
puts $out [format "chains %d" [llength $heads]]
puts $out [format "standard-cell area %.1f um2, hold buffers %.1f%%" $cell_area [expr {100.0 * $hold_area / $cell_area}]]
foreach master [lsort [dict keys $cells]] {
  puts $out [format "cell %-22s %8d" $master [dict get $cells $master]]
}
close $out
puts [exec cat $::env(HOLD_OUT)/hold_buffers.txt]
