# ============================================================================
# slack.tcl : slack and report helpers of the layout hooks
# ============================================================================

# Appends one line a corner to FILE: setup WNS and TNS, hold WNS and TNS.
proc write_corner_slack {file stage} {
  set out [open $file a]
  foreach corner $::env(CORNERS) {
    puts $out [format "%-10s %-6s setup %8.1f %10.1f  hold %8.1f %10.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
}

# Runs the report commands of BODY and writes what they print to FILE.
proc write_report {file body} {
  utl::teeStringBegin
  uplevel 1 $body
  set out [open $file w]
  puts -nonewline $out [utl::teeStringEnd]
  close $out
}

# Clock pins of the registers that RESERVE_CELLS names.
proc reserve_clock_pins {} {
  set cells [get_cells $::env(RESERVE_CELLS) -filter "is_sequential==true"]
  get_pins -of_objects $cells -filter "is_clock==true"
}

# Appends the worst setup slack into those registers, a line a corner.
proc write_reserve_slack {file stage} {
  set cells [get_cells $::env(RESERVE_CELLS) -filter "is_sequential==true"]
  set pins  [get_pins -of_objects $cells -filter "direction==input"]
  set out [open $file a]
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -to $pins -path_delay max -corner $corner]
    puts $out [format "%-10s %-6s reserve %6.1f  %s" $stage $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $out
}
