# ============================================================================
# top_pre_cts.tcl : SRAM clock gates off the tree, large gates split
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and the partition on one macro tree, which
# clocks the SRAMs far ahead of the registers that feed them. Each SRAM's
# own clock gate is therefore taken off here, placed beside the macro's
# clock pin, and hung on the register tree after it is built
# (flow/top_post_cts.tcl). The net from the gate to the macro stays as it is.
set ::srams_off_tree {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_128x64}} continue
  set macro_pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$macro_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked by a clock gate of its own"
  }

  set pin [$gate findITerm CLK]
  lappend ::srams_off_tree [list [$inst getName] [$gate getName] [[$pin getNet] getName]]
  $pin disconnect

  lassign [$macro_pin getAvgXY] found pin_x pin_y
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
}
puts "SRAM clock gates taken off the tree: [llength $::srams_off_tree]"

# ----------------------------------------------------------------------------
# Large clock gates
# ----------------------------------------------------------------------------
# A gate that drives several hundred registers sits some 220 ps up the tree,
# and the fill buffer's gates take their enables straight from fill_valid.
# Each such gate is split into copies of at most 160 registers, cut along
# the wider side of their spread, so that every copy lands lower in the
# tree. The copies share the enables, so the logic is unchanged.
set gate_limit 256
set gate_group 160
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list {*}[[$iterm getInst] getLocation] $iterm] }
  }
  if {[llength $loads] <= $gate_limit} continue

  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads  [lsort -integer -index $axis $loads]
  set copies [expr {int(ceil([llength $loads] / double($gate_group)))}]
  set size   [expr {int(ceil([llength $loads] / double($copies)))}]

  for {set copy 1} {$copy < $copies} {incr copy} {
    set name  [$inst getName]_copy$copy
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set group [lrange $loads [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {int([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group])}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  puts "Clock gate [$inst getName]: [llength $loads] registers in $copies copies"
}
detailed_placement
global_connect

source $::env(CTS_HOOK_TCL)
