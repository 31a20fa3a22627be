# ============================================================================
# block.tcl : routed top's LEF, netlists and one corner's timing view
# ============================================================================
#
# Run once for each corner, with CORNERS naming that corner alone: with
# several loaded, every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set label  $::env(VIEWS_LABEL)
set name   $::env(DESIGN_NAME)
set out    $::env(VIEWS_OUT)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The view holds no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$label $out/${name}_$label.lib

# ----------------------------------------------------------------------------
# Abstract and netlists, once
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  # Abstract
  write_abstract_lef -bloat_occupied_layers $out/$name.lef

  # Netlists. Fill, tap and decap cells are the masters without a signal pin.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set pin
      }]
      if {![llength $signals] && ![$master isBlock]} {
        lappend physical [$master getName]
      }
    }
  }
  set used {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict incr used [[$instance getMaster] getName]
  }
  set removed [lmap master $physical { if {![dict exists $used $master]} continue; set master }]
  puts "Physical-only masters in use: $removed"

  write_verilog $out/$name.physical.v
  write_verilog -remove_cells $removed $out/$name.v
}
