# ============================================================================
# clock_report.tcl : clock insertion and skew by corner
# ============================================================================
#
# Run in the flow's environment on CLOCK_DB, with the SPEF CLOCK_SPEF read
# for each corner. CLOCK_OUT receives the timer's latency and skew reports
# of each corner, one corner loaded at a time.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}

file mkdir $::env(CLOCK_OUT)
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
