# ============================================================================
# delay_eco_fast.tcl : the delay trial's layout at one corner
# ============================================================================
#
# Run in the flow's environment with CORNERS naming one corner, on TAP_DB
# with TAP_SDC and the SPEF TAP_SPEF: worst setup and hold slack and the
# clock arrival at each SRAM clock pin, for the corner loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TAP_DB)
# The written constraints name the slow library of each port's driving
# cell; a copy without the name finds the cell in the corner loaded.
set in [open $::env(TAP_SDC)]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $in] {\1}]
close $in
set sdc $::env(TAP_OUT)/constraints_$::env(CORNERS).sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef -corner $corner $::env(TAP_SPEF)
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"] {
  with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
  if {![regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts [format "%s SRAM clock arrival %-50s %7.1f" $corner [get_full_name $pin] $late]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
