# ============================================================================
# select_loop.tcl : setup slack of the scheduler's select loop
# ============================================================================
#
# The partition's routed netlist with one corner's sign-off parasitics and
# the func constraints. The loop's registers are those that the flow
# repairs against its reserve (RESERVE_CELLS of flow/txu_front/cts.mk).
# Paths start at registers: the assertion of rst_n into the same registers
# is the reset timing's (make reset-timing), not the loop's. Fails when no
# endpoint matches or a cell has no timing view.

if {[catch {
    foreach library $::env(LOOP_LIBS) { read_liberty $library }
    read_verilog $::env(LOOP_NETLIST)
    link_design txu_front

    set boxes 0
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] ni {"" NULL}} continue
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} { incr boxes }
    }
    if {$boxes} { error "$boxes cells without a timing view" }

    read_spef $::env(LOOP_SPEF)
    read_sdc $::env(LOOP_SDC)

    set pins {}
    foreach pattern $::env(LOOP_CELLS) {
        foreach cell [get_cells -quiet $pattern] {
            set data [get_pins -quiet -of_objects $cell -filter "direction == input"]
            foreach pin $data {
                if {[get_property $pin lib_pin_name] in {D}} { lappend pins $pin }
            }
        }
    }
    if {![llength $pins]} { error "no select-loop register matches $::env(LOOP_CELLS)" }
    puts "select loop: [llength $pins] register inputs"

    report_checks -path_delay max -from [all_registers] -to $pins -format full_clock_expanded -digits 1
    set slack [get_property [lindex [find_timing_paths -path_delay max -from [all_registers] -to $pins] 0] slack]
    puts [format "select loop: worst setup slack %.1f ps" $slack]
} error]} {
    puts "select loop: $error"
    exit 1
}
exit 0
