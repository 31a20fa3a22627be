# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
#
# Run as  gatesyn tools/synth.tcl TOP OUTDIR  with the inputs in the
# environment (set by tools/tools.mk): SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS,
# SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_BLACKBOX, NUM_CORES.

lassign $argv top out
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the units (ps, fF), so the macros come last.
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(NUM_CORES)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL and keep their polarity, so that the
# equivalence check and sign-off's register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay, for cell counts by unit; logic is still optimised across.
set_keep_hierarchy -all -across

foreach box $env(SYNTH_BLACKBOX) { read_rtl -blackbox $box }
read_rtl -top $top {*}$env(SYNTH_RTL)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, also where an enable is constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results                  > $out/results.txt
report_cell_usage               > $out/cells_by_module.txt
report_cell_usage -flat         > $out/cells.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20    > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
