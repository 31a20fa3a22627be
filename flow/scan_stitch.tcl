# ============================================================================
# scan_stitch.tcl : scan chains by clock and location
# ============================================================================
#
# SCAN_CHAINS names each clock port and its chains, as clk:8-14 axi_clk:15-15.
# The flops of a clock are cut into vertical strips of equal count, one a
# chain, and each chain climbs its strip's west half and comes back down the
# east half, so that it starts and ends at the south edge with the scan pins.
# SDFH has only QN, so every stage inverts.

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
# Chains
# ----------------------------------------------------------------------------
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :-] clock first last
  set count [expr {$last - $first + 1}]
  set members [lsort -real -index 1 [lmap inst [dict get $flops $clock] {
    list $inst {*}[location $inst]
  }]]
  set size [expr {int(ceil([llength $members] / double($count)))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -real -index 2 -increasing [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -real -index 2 -decreasing [lrange $strip $half end]]]

    set index [expr {$first + $chain}]
    set net   [port_net $block "scan_in\[$index\]"]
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
    puts "Scan chain $index ($clock): [llength $order] flops"
  }
}
