# ============================================================================
# clock_report.tcl : clock insertion and skew by corner
# ============================================================================
#
# Run in the flow's environment on CLOCK_DB, once for each corner with
# CORNERS naming that corner alone, and the SPEF CLOCK_SPEF read for it.
# CLOCK_OUT receives the timer's latency and skew reports of the corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)

# The written constraints name the slow library of each port's driving
# cell; a copy without the name finds the cell in the corner loaded.
file mkdir $::env(CLOCK_OUT)
set in [open $::env(CLOCK_SDC)]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $in] {\1}]
close $in
set sdc $::env(CLOCK_OUT)/constraints_$::env(CORNERS).sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}

foreach corner $::env(CORNERS) {
  utl::teeStringBegin
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"] {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {![regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts [format "SRAM clock arrival %-50s %7.1f" [get_full_name $pin] $late]
  }
  set text [utl::teeStringEnd]
  set out [open $::env(CLOCK_OUT)/clock_$corner.rpt w]
  puts -nonewline $out $text
  close $out
}
