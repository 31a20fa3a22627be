# ============================================================================
# hold_cells.tcl : delay cells freed for hold repair
# ============================================================================

# The platform bars every cell named *xp*, the HB delay cells among them.
# Those give 30 to 60% more hold delay per area than BUFx2, so they are
# freed for repair from the tree on. The rest of the pattern is spelt out
# in the variable that the global-route step reads again before its repair.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells

set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne {*xp*_ASAP7*}} {
    lappend barred $pattern
    continue
  }
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    if {![string match HB* $name]} { lappend barred $name }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
