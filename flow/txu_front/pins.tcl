# ============================================================================
# pins.tcl : partition pins by edge
# ============================================================================

# Port names matching any of the patterns
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return $found
}

# Quad interface faces the top's quad pins on the west edge
set_io_pin_constraint -region left:* -pin_names [ports_like {quad_*}]

# Issue, allocation and the invalidation pair face the tag column and cache
# pipeline to the east
set_io_pin_constraint -region right:* \
  -pin_names [ports_like {issue_* alloc_* entry_free inval_*}]

# Clock, reset, scan and register access come from the south
set_io_pin_constraint -region bottom:* \
  -pin_names [ports_like {clk rst_n scan_* reg_*}]
