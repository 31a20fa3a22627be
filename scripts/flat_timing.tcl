# ============================================================================
# flat_timing.tcl : one flat timing session across both levels
# ============================================================================
#
# The settings come from the environment (scripts/flat_timing.py sets them),
# and every report goes to FLAT_SESSION_DIR. Times are in the Liberty's unit,
# ps on ASAP7.

set session  $::env(FLAT_SESSION_DIR)
set instance $::env(FLAT_BLOCK_INSTANCE)
set scale    $::env(FLAT_PERIOD_SCALE)
set count    $::env(FLAT_PATH_COUNT)

proc worst_paths {side args} {
    report_checks -path_delay $side -group_path_count $::count -endpoint_path_count 1 -sort_by_slack {*}$args
}

if {[catch {

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------
    foreach library $::env(FLAT_LIBS) { read_liberty $library }
    read_verilog $::env(FLAT_BLOCK_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $::env(FLAT_TOP)

    # Linking only warns about a cell that it cannot find and leaves an empty
    # box, which would drop the partition or a macro from timing unnoticed.
    # Physical-only cells have no Liberty view and are expected.
    set boxes {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        if {[get_property $cell liberty_cell] ni {"" NULL}} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict incr boxes $master }
    }
    if {[dict size $boxes]} { error "cells without a timing view: $boxes" }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    read_spef $::env(FLAT_TOP_SPEF)
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    report_parasitic_annotation

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # The port delays count from the mean arrival of the built tree.
    set ::clock_tree_built 1
    source $::env(FLAT_SDC)

    # A scale below 1 shortens every clock by the same factor, so the clocks
    # keep their ratio. Both modes use a 50% duty cycle.
    if {$scale != 1} {
        foreach clock [all_clocks] {
            set period [expr {[get_property $clock period] * $scale}]
            create_clock -name [get_name $clock] -period $period -waveform [list 0 [expr {$period / 2}]] \
                [get_property $clock sources]
        }
    }
    set_propagated_clock [all_clocks]
    report_clock_properties

    # ------------------------------------------------------------------------
    # Totals
    # ------------------------------------------------------------------------
    set figures [open $session/figures.tsv w]
    puts $figures "setup_wns\t[worst_slack -max]"
    puts $figures "setup_tns\t[total_negative_slack -max]"
    puts $figures "hold_wns\t[worst_slack -min]"
    puts $figures "hold_tns\t[total_negative_slack -min]"
    close $figures

    worst_paths max > $session/setup.rpt
    worst_paths min > $session/hold.rpt

    # ------------------------------------------------------------------------
    # Paths by side of the partition boundary
    # ------------------------------------------------------------------------
    # Registers are split by name. The SRAM macros are no registers to the
    # timer, and all of them stand at the top.
    set inside  {}
    set srams   [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    if {![llength $srams]} { error "no SRAM macro" }
    set outside $srams
    foreach cell [all_registers] {
        if {[string match $instance/* [get_full_name $cell]]} { lappend inside $cell } else { lappend outside $cell }
    }
    if {![llength $inside]} { error "no register inside $instance" }

    # Reset assertion: each reset port drives the clears of its synchronizer,
    # and the timer passes from a clear to the register's output only with
    # its preset and clear arcs enabled, which the constraints do. Each class
    # runs from the port through the outputs of the registers whose clear or
    # preset the port reaches, and on to the registers, clock-gate enables
    # and ports that the reset acts on, the partition's own reset register
    # and the registers behind it included. The clears that a port reaches
    # are the endpoints of its recovery checks.
    set async_pins [all_registers -async_pins]
    set reset_classes {}
    foreach {class port} {reset_core_assert rst_n reset_axi_assert axi_rst_n} {
        set recovery $session/${class}_recovery.json
        report_checks -path_delay max -from [get_ports $port] -to $async_pins \
            -group_path_count 1000 -endpoint_path_count 1 -format json > $recovery
        set stream [open $recovery]
        set text [read $stream]
        close $stream
        set outputs {}
        foreach {match pin} [regexp -all -inline {"endpoint": *"([^"]+)"} $text] {
            foreach output [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] \
                                -filter "direction == output"] {
                lappend outputs $output
            }
        }
        if {![llength $outputs]} { error "$port reaches no register clear or preset" }
        lappend reset_classes $class [list -from [get_ports $port] -through $outputs]
    }

    set classes [dict create {*}$reset_classes \
        top_to_block    [list -from $outside      -to $inside] \
        block_to_top    [list -from $inside       -to $outside] \
        inside_block    [list -from $inside       -to $inside] \
        ports_to_block  [list -from [all_inputs]  -to $inside] \
        block_to_ports  [list -from $inside       -to [all_outputs]] \
        sram_reads      [list -from $srams] \
        sram_inputs     [list -to $srams]]

    file delete $session/boundary.rpt
    dict for {class range} $classes {
        foreach side {max min} {
            worst_paths $side {*}$range -format json > $session/${class}_$side.json
            set report [open $session/boundary.rpt a]
            puts $report "\n==== $class, [dict get {max setup min hold} $side]\n"
            close $report
            report_checks -path_delay $side {*}$range >> $session/boundary.rpt
        }
    }

} error]} {
    puts "flat_timing: $error"
    exit 1
}

puts "flat_timing: session complete"
