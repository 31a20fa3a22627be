# ============================================================================
# reset_timing.tcl : assertion of each reset port, one level
# ============================================================================
#
# Reads one routed level as the sign-off command exports it, with its
# constraints, and reports for each reset port the worst setup and hold
# path from the port through the outputs of the registers whose clears it
# reaches, on to the registers, clock-gate enables and ports behind them,
# and then the worst path of the port's fall by any route, the gates ahead
# of the clears included. The timer passes a clear only with its preset and
# clear arcs enabled, which the constraints do. A port whose class holds no
# path prints "no path". The settings come from the environment: RESET_LIBS, RESET_NETLIST,
# RESET_TOP, RESET_SPEF, RESET_SDC, RESET_PORTS, RESET_ROLE and RESET_DIR.
# Times are in the Liberty's unit, ps on ASAP7.

if {[catch {
    foreach library $::env(RESET_LIBS) { read_liberty $library }
    read_verilog $::env(RESET_NETLIST)
    link_design $::env(RESET_TOP)
    read_spef $::env(RESET_SPEF)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_ROLE) $::env(RESET_ROLE)
    source $::env(RESET_SDC)
    set_propagated_clock [all_clocks]

    set async_pins [all_registers -async_pins]
    foreach port $::env(RESET_PORTS) {
        # The clears that the port reaches are its recovery checks' endpoints
        set recovery $::env(RESET_DIR)/${port}_recovery.json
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

        foreach {side check} {max setup min hold} {
            set json $::env(RESET_DIR)/${port}_$check.json
            report_checks -path_delay $side -from [get_ports $port] -through $outputs \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format json > $json
            report_checks -path_delay $side -from [get_ports $port] -through $outputs \
                -sort_by_slack > $::env(RESET_DIR)/${port}_$check.rpt
            set stream [open $json]
            set text [read $stream]
            close $stream
            if {[regexp {"endpoint": *"([^"]+)"} $text match endpoint]
                && [regexp {"slack": *([-0-9.eE+]+)} $text match slack]} {
                puts [format "reset_timing: %s %s %.1f ps to %s" $port $check [expr {$slack * 1e12}] $endpoint]
            } else {
                puts "reset_timing: $port $check no path"
            }
        }

        # Every path of the fall, the gates ahead of the clears included
        foreach {side check} {max setup min hold} {
            set json $::env(RESET_DIR)/${port}_fall_$check.json
            report_checks -path_delay $side -fall_from [get_ports $port] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format json > $json
            report_checks -path_delay $side -fall_from [get_ports $port] \
                -sort_by_slack > $::env(RESET_DIR)/${port}_fall_$check.rpt
            set stream [open $json]
            set text [read $stream]
            close $stream
            if {[regexp {"endpoint": *"([^"]+)"} $text match endpoint]
                && [regexp {"slack": *([-0-9.eE+]+)} $text match slack]} {
                puts [format "reset_timing: %s fall %s %.1f ps to %s" $port $check [expr {$slack * 1e12}] $endpoint]
            } else {
                puts "reset_timing: $port fall $check no path"
            }
        }
    }
} error]} {
    puts "reset_timing: error: $error"
    exit 1
}
puts "reset_timing: session complete"
