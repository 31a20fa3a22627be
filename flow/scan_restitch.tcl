# ============================================================================
# scan_restitch.tcl : scan chains in clock-leaf order after the tree
# ============================================================================
#
# The chains stitched after global placement join flops in placement strips
# without regard to the clock tree, so a link often spans two leaves and
# needs hold buffers for their skew. Once the tree stands, each clock's
# flops are ordered leaf by leaf, the leaves along a serpentine over the
# core and the flops of a leaf by nearest neighbour, and the order is cut
# into the same chains with the same lengths as before. Consecutive flops
# then share a leaf, or sit on neighbouring leaves at a leaf boundary.

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain starts and lengths
# ----------------------------------------------------------------------------
# A chain starts at its scan_in port, or at a partition's scan output where
# SCAN_LEADS names it. Its length here is counted by walking the standing
# chain, through any buffer that placement put on a link.
proc chain_start {block index} {
  set name ""
  if {[info exists ::env(SCAN_LEADS)] && $::env(SCAN_LEADS) ne ""} {
    lassign [split $::env(SCAN_LEADS) :-] lead_inst lead_first lead_last
    if {$index >= $lead_first && $index <= $lead_last} {
      return [[[$block findInst $lead_inst] findITerm "scan_out\[$index\]"] getNet]
    }
  }
  return [[$block findBTerm "scan_in\[$index\]"] getNet]
}

proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return ""
}

# The chain keeps the net that fed its first SI and the cell that drives
# its scan_out port, so that the port buffers stay where they are.
proc chain_tail {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net  [$port getNet]
  set tail ""
  while {$net ne "NULL"} {
    set driver [restitch_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break

    # A buffer that also feeds logic stays with the flop that drives it
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > ($tail eq "" ? 0 : 1)} break

    set tail $driver
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return $tail
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :-] clock first last
  for {set index $first} {$index <= $last} {incr index} {
    set net [chain_start $block $index]
    set head ""
    set members {}
    while {[set si [next_scan_input $net]] ne ""} {
      if {$head eq ""} { set head [$si getNet] }
      set inst [$si getInst]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    dict set chains $index [dict create clock $clock members $members head $head \
      tail [chain_tail $block $index]]
  }
}

# ----------------------------------------------------------------------------
# Leaf order
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_order {flops} {
  # Leaves and their centres
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Serpentine: vertical strips of about as many leaves as there are strips
  # times the core's aspect ratio, climbing and descending in turn
  set core   [[ord::get_db_block] getCoreArea]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  set count  [llength $centres]
  set strips [expr {max(1, int(round(sqrt($count / $aspect))))}]
  set per    [expr {int(ceil(double($count) / $strips))}]
  set sorted [lsort -integer -index 1 $centres]
  set order  {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $sorted [expr {$strip * $per}] [expr {($strip + 1) * $per - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 2 $direction $part]
  }

  # Flops of each leaf by nearest neighbour from the last flop placed
  set result {}
  lassign [list [$core xMin] [$core yMin]] last_x last_y
  foreach item $order {
    set left {}
    foreach inst [dict get $leaves [lindex $item 0]] { lappend left [list $inst {*}[centre $inst]] }
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set position 0
      foreach candidate $left {
        set distance [expr {abs([lindex $candidate 1] - $last_x) + abs([lindex $candidate 2] - $last_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set chosen [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign $chosen inst last_x last_y
      lappend result $inst
    }
  }
  return [list $result [llength $order] $strips]
}

# ----------------------------------------------------------------------------
# New chains
# ----------------------------------------------------------------------------
set emptied {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :-] clock first last
  set flops {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend flops {*}[dict get $chains $index members]
  }
  lassign [leaf_order $flops] order leaves strips
  puts "Scan restitch $clock: [llength $order] flops on $leaves leaves in $strips strips"

  # Old links off
  foreach inst $order {
    set si  [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL"} { lappend emptied $net }
  }

  set start 0
  for {set index $first} {$index <= $last} {incr index} {
    set size [llength [dict get $chains $index members]]
    set net  [dict get $chains $index head]
    set boundaries 0
    set previous_leaf ""
    foreach inst [lrange $order $start [expr {$start + $size - 1}]] {
      [$inst findITerm SI] connect $net
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr boundaries }
      set previous_leaf $leaf
      set out [$inst findITerm QN]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $out connect $net
      }
    }
    incr start $size

    set tail [dict get $chains $index tail]
    if {$tail ne ""} {
      foreach iterm [$tail getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend emptied [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
    } else {
      set port [$block findBTerm "scan_out\[$index\]"]
      set old  [$port getNet]
      $port disconnect
      if {$old ne "NULL"} { lappend emptied $old }
      $port connect $net
    }
    puts "Scan chain $index ($clock): $size flops, $boundaries leaf boundaries"
  }
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------
set removed 0
while {[llength $emptied]} {
  set net     [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  set driver [restitch_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend emptied [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "Scan restitch: $removed buffers without loads removed"
