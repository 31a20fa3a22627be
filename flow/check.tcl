# ============================================================================
# check.tcl : placed design checks, DEF and timing report
# ============================================================================
#
# Run in the flow's environment on 3_place.odb, under the mission-mode
# constraints (CHECK_SDC). Fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro placement or an unconnected supply.
# CHECK_DIR receives the DEF, the netlist and the reports.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set out $::env(CHECK_DIR)
file mkdir $out
write_def $out/$::env(DESIGN_NAME).def

# Tap and other physical-only cells have no Liberty view, so they are left
# out of the netlist for the equivalence check.
write_verilog -remove_cells [find_physical_only_masters] $out/$::env(DESIGN_NAME).v

set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints match the design
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|matches nothing|is empty} $line]} { lappend faults "sdc: $line" }
}

# ----------------------------------------------------------------------------
# Every endpoint constrained
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} { lappend faults "timing: $line" }
}

# ----------------------------------------------------------------------------
# Macros legal
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps $other"
    }
  }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] &&
        [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      lappend faults "macro: $name lies in a placement blockage"
    }
  }
  lappend boxes $name $box
}

utl::teeStringBegin
set illegal [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$illegal} { lappend faults "placement: $result" }

# ----------------------------------------------------------------------------
# Supplies connected
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} { lappend faults "supply: $net $result" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set corner slow
report_worst_slack -max -digits 1                                 > $out/timing.txt
report_tns -digits 1                                              >> $out/timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
  -corner $corner                                                 >> $out/timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout cap slew} -corner $corner -digits 1             > $out/paths.txt

set report [open $out/check.txt w]
foreach fault $faults { puts $report $fault }
close $report
puts "Placement check: [llength $faults] faults ([file tail $out]/check.txt)"
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults]} { exit 1 }
