# ============================================================================
# scan_swap.tcl : replace flip-flops with scan flip-flops
# ============================================================================
#
# DFFHQNx1..x3 become SDFHx1..x3 of the same flavour, with SE on scan_en
# and SI left open for scan_stitch.tcl. The masters differ in their pins, so
# each flop is made anew under its own name. SCAN_EXCLUDE names flops that
# stay out of the chains (the reset synchronizers, whose output would
# otherwise toggle the reset during shift).

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name    [$inst getName]
  set skip    0
  foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
  if {$skip} continue
  set nets    {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }

  # Registers held by keep_registers.tcl are released here
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan swap: $swapped flip-flops replaced"
