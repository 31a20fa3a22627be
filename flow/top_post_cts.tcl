# ============================================================================
# top_post_cts.tcl : SRAM clock gates, port budgets, repair
# ============================================================================

source $::env(PROJECT)/flow/slack.tcl
source $::env(PROJECT)/flow/top_clocks.tcl

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# Each SRAM's gate is driven from the register tree levels above the leaf
# nearest to it, as SRAM_CLOCK_LEVELS_UP gives for each SRAM master, so
# that the SRAM is clocked ahead of the registers that launch into it. A
# leaf's own input net clocked the SRAMs 20 to 60 ps after those registers,
# which took some 1,400 hold buffers on the SRAM inputs. The read paths gain
# what the input paths lose. The gate stands where a copy of the leaf cell
# stood before the gates, so its delay takes that cell's place in the
# SRAM's arrival.
set block  [ord::get_db_block]
set leaves [tree_leaves]
set index  0
foreach entry $::srams_off_tree {
  lassign $entry name gate_name clock
  set macro [$block findInst $name]
  set gate  [$block findInst $gate_name]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y

  set best {}
  foreach leaf [dict get $leaves $clock] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
  }
  set leaf [lindex $best 0]
  set source [[$leaf findITerm [leaf_input $leaf]] getNet]
  set levels [dict get $::env(SRAM_CLOCK_LEVELS_UP) [[$macro getMaster] getName]]
  for {set level 0} {$level < $levels} {incr level} {
    set parent ""
    foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set parent [$iterm getInst] } }
    if {$parent eq "" || ![regexp $::tree_cell_pattern [[$parent getMaster] getName]]} break
    set source [[$parent findITerm [leaf_input $parent]] getNet]
  }

  [$gate findITerm CLK] connect $source
  incr index
}
puts "SRAM clock gates on the register tree: $index"
check_sram_clocks
global_connect

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $::env(REPORTS_DIR)/slack.txt
write_corner_slack $::env(REPORTS_DIR)/slack.txt tree
write_report $::env(REPORTS_DIR)/4_cts_tree_hung.rpt { report_tree_balance }

source $::env(TREE_REPAIR_TCL)
estimate_parasitics -placement

# The tree differs from build to build, so a fixed number of levels up
# does not hold the SRAMs' clock arrival. Each gate is moved to the level
# above its leaf that brings its macro closest to its target.
tune_sram_clocks 4
check_sram_clocks

# The axi_clk tree is small and comes out far earlier than the core tree.
# Its root is delayed until the two agree, so that the crossing paths are
# timed with the skew of one tree.
balance_clock axi_clk clk slow BUFx4_ASAP7_75t_L 10

source $::env(PROJECT)/flow/scan_restitch.tcl
source $::env(PROJECT)/flow/hold_cells.tcl

# The port budgets are read again against the finished trees.
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_corner_slack $::env(REPORTS_DIR)/slack.txt balanced

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The flow times scan_en at 500 ps of clk into 19,000 enables, which repair
# then chases ahead of every mission path. Sign-off holds scan_en constant
# in both modes, so here, in the flow alone, its setup gets five cycles of
# the capturing clock and its hold stays on the same edge (-end on both, or
# the hold into axi_clk moves by core cycles). The committed constraints
# stay as they are, because the mission mode reads them under case
# analysis, where the exception would match nothing.
set_multicycle_path -setup -end 5 -from [get_ports scan_en]
set_multicycle_path -hold  -end 4 -from [get_ports scan_en]

# Hold into the SRAMs read 20 ps worse on extracted wires than on global
# routes, so up to global routing their clock pins carry more hold
# uncertainty (SRAM_HOLD_UNCERTAINTY), which is released after it.
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [sram_clock_pins]

# Each scan chain link and each SRAM input takes a hold buffer or more, over
# the repair's default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_corner_slack $::env(REPORTS_DIR)/slack.txt cts

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------
write_report $::env(REPORTS_DIR)/4_cts_tree.rpt {
  report_tree_balance
  report_sram_hold_buffers
  report_design_area
}
