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
# registers behind it reset synchronously. The timer carries a path from a
# register's clear or preset to its output only with these arcs enabled, so
# the assertion is timed from the reset port like any other input.
set ::sta_preset_clear_arcs_enabled 1

# The assertion reaches this pin through the top's port budget of half a
# period, the port's input and hold buffers, the clear of the top's
# synchronizer and the top's reset net: 1,000 ps in all. The release comes
# from the synchronizer's flip-flop within the half-period budget of
# txu_front.sdc.
set_input_delay {*}$core -fall -max 1000 [get_ports rst_n]

# rst_n closes quad_ready at once (txu_front.sdc). Every other register takes
# the reset on the third edge at the latest. The reset stays low for at least
# four edges and is released two edges after it rises, so each register
# then holds its reset value for at least two more edges and leaves reset
# with nothing from before it. No port takes a transfer in between, because
# quad_ready is closed and the top closes the other core outputs the same
# way. The hold check stays at the launching edge. make reset-async asserts
# this with every unit's reset delayed to the third edge.
set_multicycle_path -setup 3 -fall_from [get_ports rst_n] -to [get_clocks clk]
set_multicycle_path -hold  2 -fall_from [get_ports rst_n] -to [get_clocks clk]
