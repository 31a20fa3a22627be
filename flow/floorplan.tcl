# ============================================================================
# floorplan.tcl : keep-out and partition region of the top
# ============================================================================
#
# The outline itself comes from flow/outline.py, through DIE_AREA and
# CORE_AREA; the same numbers are read here from OUTLINE_TCL.

source $::env(OUTLINE_TCL)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc dbu {microns} { ord::microns_to_dbu $microns }

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The northeast corner holds no cells, pins or signal wires, out to the die
# edge. M8 and M9 carry only the supply over it.
set side [dbu $::outline(keepout)]
set keep_x [expr {[$core xMax] - $side}]
set keep_y [expr {[$core yMax] - $side}]

odb::dbBlockage_create $block $keep_x $keep_y [$die xMax] [$die yMax]

# Rows end at the keep-out, so that no tap or end cap lands inside it.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $keep_y || [[$row getBBox] xMax] <= $keep_x} continue
  set site   [$row getSite]
  set name   [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set sites  [expr {($keep_x - $x) / [$site getWidth]}]
  set pitch  [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
}
foreach layer {M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keep_x $keep_y [$die xMax] [$die yMax]
}

# On M1 and M2 the obstruction stands half a row clear of the rails along its
# edges, which pdngen otherwise cuts into pieces that lose their vias.
set clear [dbu 0.135]
foreach layer {M1 M2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$keep_x + $clear}] [expr {$keep_y + $clear}] [$die xMax] [$die yMax]
}

# ----------------------------------------------------------------------------
# Partition region
# ----------------------------------------------------------------------------
# txu_front stands along the west edge, a gap in from the core on three sides
# for the port buffers and the wires around it.
set gap [dbu $::outline(partition_gap)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txu_front"} continue
  $inst setOrient R0
  $inst setLocation [expr {[$core xMin] + $gap}] [expr {[$core yMin] + $gap}]
  $inst setPlacementStatus FIRM
  puts "Partition [$inst getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
}
