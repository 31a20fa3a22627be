# ============================================================================
# gate_timing.tcl : SRAM clock gate enables by mode and corner
# ============================================================================
#
# Run in the flow's environment on GATE_DB with the SPEF GATE_SPEF, once for
# each mode's constraints in GATE_MODES (name=file). GATE_OUT receives the
# worst setup and hold of the 20 SRAM gates' enables at each corner, and
# the worst path of each check.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(GATE_SPEF)
}

set out [open $::env(GATE_OUT) w]
foreach mode $::env(GATE_MODES) {
  lassign [split $mode =] name sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~ICG*DC*"] -filter "name==ENA"]
  if {[llength $enables] != 20} { error "found [llength $enables] SRAM gate enables, not 20" }
  set groups {data {} tag {}}
  foreach pin $enables {
    dict lappend groups [expr {[string match u_banks* [get_full_name $pin]] ? "data" : "tag"}] $pin
  }

  foreach {group pins} $groups {
    if {[llength $pins] == 0} { error "no $group gate enables" }
    foreach corner $::env(CORNERS) {
      foreach check {max min} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -to $pins -path_delay $check -scene $corner -group_path_count 1]
        if {[llength $paths] == 0} {
          puts $out [format "%-6s %-5s %-5s %-6s unconstrained" $name $group $corner $kind]
          continue
        }
        set path [lindex $paths 0]
        puts $out [format "%-6s %-5s %-5s %-6s %8.1f ps at %s" $name $group $corner $kind \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  utl::teeStringBegin
  report_checks -to $enables -path_delay max -scene slow -format full_clock_expanded -digits 1
  report_checks -to $enables -path_delay min -scene fast -format full_clock_expanded -digits 1
  set text [utl::teeStringEnd]
  set paths [open [file rootname $::env(GATE_OUT)]_$name.rpt w]
  puts $paths $text
  close $paths
}
close $out
