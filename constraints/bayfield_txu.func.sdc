# ============================================================================
# bayfield_txu.func.sdc : top timing in mission mode
# ============================================================================

# Mission mode holds the scan shift off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bayfield_txu.sdc]

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------
# Each reset clears its synchronizer asynchronously, and rst_n also clears the
# partition's reset register behind it; the registers behind them reset
# synchronously from the first edge of their clock at which the reset is low.
# The timer carries a path from a register's clear or preset to its output
# only with these arcs enabled, so the assertion is timed from the reset port
# like any other input, within the port's budget (specification, section 9).
# The layout flow reads bayfield_txu.sdc alone, without them, so that its
# repair does not trade register paths for an assertion that it cannot meet
# (integration notes, section 7).
set ::sta_preset_clear_arcs_enabled 1

# The AXI ready and valid outputs are gated by the AXI synchronizer's output,
# which axi_rst_n clears asynchronously. The interface specification,
# section 4, asks them to be low from the first edge of axi_clk at which
# axi_rst_n is low, that is within their output budget after that edge: one
# axi_clk cycle later than the edge that launches the reset's budget. The
# hold check stays at the launching edge. make reset-async asserts the
# outputs low after each such edge in simulation.
set_multicycle_path -setup 2 -from [get_ports axi_rst_n] -to $axi_out
set_multicycle_path -hold  1 -from [get_ports axi_rst_n] -to $axi_out

# axi_rst_n also reaches, through the same output, two core-domain
# registers that it does not reset: the core's copy of the AXI reset and the
# register-write strobe that the copy masks. The AXI reset acts from the next
# edge of axi_clk, on which an edge of clk falls, and its budget of half an
# axi_clk cycle ends on the edge of clk between the two. At that middle edge
# the strobe may see the reset or not: the toggle that it compares changes
# only on edges of axi_clk, so the strobe then either carries a write that
# the slave accepted before the reset or drops it whole, and the interface
# specification, section 3.2, allows both. The check therefore ends on the edge of clk that
# falls on the next edge of axi_clk, and the hold check stays at the
# launching edge.
set_multicycle_path -setup -end 2 -from [get_ports axi_rst_n] -to [get_clocks clk]
set_multicycle_path -hold  -end 1 -from [get_ports axi_rst_n] -to [get_clocks clk]
