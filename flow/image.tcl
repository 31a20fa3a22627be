# ============================================================================
# image.tcl : picture of a placed layout
# ============================================================================

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# The supply straps above M6 hide the cells, so only M1 to M6 are drawn.
set hidden {}
foreach layer {M7 M8 M9 V6 V7 V8} { lappend hidden -display_option [list Layers/$layer false] }

set box  [[ord::get_db_block] getBBox]
set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
save_image -resolution [expr {$size / 1200.0}] {*}$hidden $::env(IMAGE)
