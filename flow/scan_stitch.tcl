# ============================================================================
# scan_stitch.tcl : scan chains by clock and location
# ============================================================================
#
# SCAN_CHAINS names each clock port and its chains, as clk:0-14 axi_clk:15-15.
# The flops of a clock are cut into vertical strips, one a chain, and each
# chain climbs its strip's west half and comes back down the east half, so
# that it starts and ends at the south edge with the scan pins. SDFH has
# only QN, so every stage inverts.
#
# SCAN_LEADS (instance:first-last) names chains that begin inside a
# partition. Such a chain starts at the partition's scan output pin and
# takes fewer flops here, so that every chain of a clock ends up the same
# length. SCAN_LEAD_LENGTHS is the partition's own chain report.

set block [ord::get_db_block]

# Clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}

# ----------------------------------------------------------------------------
# Chains continued from a partition
# ----------------------------------------------------------------------------
set leads [dict create]
if {[info exists ::env(SCAN_LEADS)] && $::env(SCAN_LEADS) ne ""} {
  set lengths [dict create]
  set report [open $::env(SCAN_LEAD_LENGTHS)]
  foreach line [split [read $report] "\n"] {
    if {[llength $line] == 2} { dict set lengths {*}$line }
  }
  close $report

  lassign [split $::env(SCAN_LEADS) :-] lead_inst lead_first lead_last
  set partition [$block findInst $lead_inst]
  for {set index $lead_first} {$index <= $lead_last} {incr index} {
    set net [[$partition findITerm "scan_out\[$index\]"] getNet]
    $net rename "${lead_inst}_scan_lead_$index"
    dict set leads $index [list $net [dict get $lengths $index]]
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set lengths_out {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :-] clock first last
  set count [expr {$last - $first + 1}]
  set members [lsort -real -index 1 [lmap inst [dict get $flops $clock] {
    list $inst {*}[location $inst]
  }]]

  # Equal totals: the partition's part of a chain counts against its share
  set total [llength $members]
  set led 0
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $leads $index]} {
      incr total [lindex [dict get $leads $index] 1]
      incr led
    }
  }
  set share [expr {double($total) / $count}]
  set sizes [dict create]
  set left [llength $members]
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $leads $index]} {
      set size [expr {int(round($share - [lindex [dict get $leads $index] 1]))}]
      dict set sizes $index $size
      incr left -$size
    }
  }
  set plain [expr {$count - $led}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $leads $index]} {
      set size [expr {int(ceil($left / double($plain)))}]
      dict set sizes $index $size
      incr left -$size
      incr plain -1
    }
  }

  # The partition's chains are the lowest, so they take the western strips
  set start 0
  for {set index $first} {$index <= $last} {incr index} {
    set size  [dict get $sizes $index]
    set strip [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -real -index 2 -increasing [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -real -index 2 -decreasing [lrange $strip $half end]]]

    if {[dict exists $leads $index]} {
      set net [lindex [dict get $leads $index] 0]
    } else {
      set net [port_net $block "scan_in\[$index\]"]
    }
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set out [$inst findITerm QN]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $out connect $net
      }
    }

    # The RTL ties the scan output low: the last QN takes over the port, and
    # the tie goes once it drives nothing else.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie  [$port getNet]
    $port disconnect
    if {$tie ne "NULL"} {
      set loads [llength [$tie getBTerms]]
      foreach iterm [$tie getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
      if {!$loads} {
        foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie
      }
    }
    $port connect $net
    set length [llength $order]
    if {[dict exists $leads $index]} { incr length [lindex [dict get $leads $index] 1] }
    lappend lengths_out "$index $length"
    puts "Scan chain $index ($clock): [llength $order] flops here, $length in all"
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [join $lengths_out "\n"]
close $report
