# ============================================================================
# txu_front.func.sdc : partition timing in mission mode
# ============================================================================

# Mission mode holds the scan shift off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txu_front.sdc]

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------
# rst_n clears the partition's reset register asynchronously, and the
# registers behind it reset synchronously from the first edge of clk at which
# rst_n is low. The timer carries a path from a register's clear or preset to
# its output only with these arcs enabled, so the assertion is timed from the
# reset port like any other input, within the port's budget (specification,
# section 9).
set ::sta_preset_clear_arcs_enabled 1

# rst_n asserts asynchronously at the top: the top's reset port, within its
# budget of half a period, clears the top's synchronizer, whose output reaches
# this pin. The pin therefore takes the top's 500 ps, 100 ps for the
# synchronizer's clear to its buffered output at SS, and the segment: 650 ps.
# The release comes from the synchronizer's flip-flop within that budget.
#
# The layout flow reads txu_front.sdc alone, without the clear arcs and with
# the half-period budget for rst_n, so that its repair does not trade the
# partition's register paths for an assertion that it cannot meet
# (integration notes, section 7).
set_input_delay  {*}$core -max [expr {0.5 * $period + 100 + $segment}] [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]
