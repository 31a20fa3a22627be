# ============================================================================
# readback.tcl : read one hand-off view back in a fresh session
# ============================================================================
#
# Runs in sta for Liberty, netlist, SDC and SPEF, and in openroad for LEF,
# DEF and the netlist with physical cells. Every warning of the readers
# counts as a failure, apart from those named in VIEWS_QUIET.

set kind   $::env(VIEWS_KIND)
set file   $::env(VIEWS_FILE)
set top    $::env(VIEWS_TOP)
set expect [expr {$kind in {lef def} ? $::env(VIEWS_PINS) : $::env(VIEWS_SIGNAL_PINS)}]

proc fail {message} {
  puts "FAIL readback $::env(VIEWS_KIND) [file tail $::env(VIEWS_FILE)]: $message"
  exit 1
}

proc read_lefs {} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
}

proc read_libraries {} {
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
}

proc link_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
}

proc count_ports {} {
  llength [get_ports *]
}

if {[catch {
  switch $kind {
    lef {
      read_lef [lindex $::env(VIEWS_LEFS) 0]
      read_lef $file
      set master [[ord::get_db] findMaster $top]
      if {$master eq "NULL"} { fail "no macro $top" }
      set pins [llength [$master getMTerms]]
      if {$pins != $expect} { fail "$pins pins, the DEF has $expect" }
      puts "readback lef: macro $top, $pins pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
    }
    def {
      read_lefs
      read_def $file
      set block [ord::get_db_block]
      if {[$block getName] ne $top} { fail "design [$block getName]" }
      set pins [llength [$block getBTerms]]
      if {$pins != $expect} { fail "$pins pins, expected $expect" }
      set wired 0
      foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired } }
      if {!$wired} { fail "no routed nets" }
      puts "readback def: [llength [$block getInsts]] instances, $pins pins, $wired routed nets"
    }
    physical {
      read_lefs
      link_netlist $file
      set block [ord::get_db_block]
      set pins [llength [$block getBTerms]]
      if {$pins != $expect} { fail "$pins ports, expected $expect" }
      puts "readback physical: [llength [$block getInsts]] instances, $pins ports"
    }
    liberty {
      read_liberty $file
      set cells [get_lib_cells -quiet */$top]
      if {[llength $cells] != 1} { fail "no cell $top" }
      set pins 0
      foreach pin [get_lib_pins -quiet */$top/*] {
        if {![$pin is_bus]} { incr pins }
      }
      if {$pins != $expect} { fail "$pins pins, the DEF has $expect signal pins" }
      set arcs [llength [[lindex $cells 0] timing_arc_sets]]
      if {!$arcs} { fail "no timing arcs" }
      puts "readback liberty: [get_name [lindex $cells 0]], $pins pins, $arcs arc sets"
    }
    netlist {
      read_libraries
      link_netlist $file
      set pins [count_ports]
      if {$pins != $expect} { fail "$pins ports, expected $expect" }
      puts "readback netlist: [llength [get_cells *]] instances, $pins ports"
    }
    sdc {
      read_libraries
      link_netlist $::env(VIEWS_NETLIST)
      read_sdc $file
      set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
      if {$clocks ne {axi_clk clk}} { fail "clocks $clocks" }
      puts "readback sdc: clocks $clocks, [llength [all_inputs -no_clocks]] inputs, [llength [all_outputs]] outputs"
      report_checks -path_delay max -format end -group_path_count 1
    }
    spef {
      read_libraries
      link_netlist $::env(VIEWS_NETLIST)
      read_spef $file
      with_output_to_variable text { report_parasitic_annotation }
      if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || $missing > $::env(VIEWS_UNANNOTATED)} {
        fail "drivers without parasitics: [expr {[info exists missing] ? $missing : {no report}}]"
      }
      puts "readback spef: $missing drivers without parasitics"
    }
    default {
      fail "unknown kind"
    }
  }
} message]} {
  fail $message
}
exit 0
