# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================
#
# Run once for each corner, with CORNERS naming that corner alone: with
# several loaded, every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(ABSTRACT_DIR)/views.sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)

# The view holds no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$corner \
  $::env(ABSTRACT_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
