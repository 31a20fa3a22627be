# ============================================================================
# pins.tcl : top pins by edge
# ============================================================================

source $::env(OUTLINE_TCL)
set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }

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

set core   [$block getCoreArea]
set keep_x [expr {[microns [$core xMax]] - $::outline(keepout)}]
set keep_y [expr {[microns [$core yMax]] - $::outline(keepout)}]

# ----------------------------------------------------------------------------
# Quad interface, west edge
# ----------------------------------------------------------------------------
# Each quad pin stands level with its partition pin, so the wire between
# them runs straight across the gap.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txu_front"} continue
  foreach name [ports_like {quad_*}] {
    lassign [[$inst findITerm $name] getAvgXY] found x y
    place_pin -pin_name $name -layer M4 -location [list 0 [microns $y]] \
      -pin_size {0.024 0.024} -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# Other edges
# ----------------------------------------------------------------------------
# Filter pins on the east edge south of the keep-out, miss and fill pins on
# the north edge west of it, and the rest on the south edge.
set_io_pin_constraint -region right:0-[expr {$keep_y - 1}] -pin_names [ports_like {filter_*}]
set_io_pin_constraint -region top:0-[expr {$keep_x - 1}] -pin_names [ports_like {miss_* fill_*}]
set_io_pin_constraint -region bottom:* \
  -pin_names [ports_like {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}]
