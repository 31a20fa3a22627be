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
# partition's reset register behind it. The registers behind them reset
# synchronously. The timer carries a path from a register's clear or preset
# to its output only with these arcs enabled, so the assertion is timed from
# the reset port like any other input. The layout flow reads
# bayfield_txu.sdc alone, without them: the exceptions below leave the
# assertion more than the flow would ask of it.
set ::sta_preset_clear_arcs_enabled 1

# rst_n closes quad_ready, filter_valid, miss_valid and fill_credit through
# the synchronizer's output (and the partition's rst_n), and the interface
# specification, section 4, asks them to be low from the first edge at which
# rst_n is low, that is within their output budget after that edge. The
# hold check stays at the launching edge. make reset-async asserts the
# outputs low after each such edge.
set_multicycle_path -setup 2 -fall_from [get_ports rst_n] -to $core_gated
set_multicycle_path -hold  1 -fall_from [get_ports rst_n] -to $core_gated

# Every other register of the core takes the reset on the third edge at the
# latest. rst_n stays low for at least four edges, and the synchronizer
# releases two edges after it rises, so each register then holds its reset
# value for at least two more edges and leaves reset with nothing from
# before it. No port takes a transfer in between: the core outputs are
# closed, and the AXI slave refuses accesses from the port itself (below).
# The hold check stays at the launching edge. make reset-async asserts this
# with every unit's reset delayed to the third edge.
set_multicycle_path -setup 3 -fall_from [get_ports rst_n] -to [get_clocks clk]
set_multicycle_path -hold  2 -fall_from [get_ports rst_n] -to [get_clocks clk]

# The synchronizer's output falls only through its clear, together with its
# first flip-flop, so no edge of clk launches a fall from it. With the arcs
# enabled the timer still times one into the partition, through quad_ready's
# gate and, in flat timing, through the clear of the partition's reset
# flip-flop. The fall itself is timed from the port above. make reset-async
# asserts at every edge of clk that the output is low whenever its first
# flip-flop is.
set_false_path -from [get_cells u_core_reset.rst_n_sync*] -fall_through [get_pins u_front/rst_n]

# The AXI slave refuses accesses from the first edge at which rst_n is low
# through its own path from the port, which keeps the single-cycle budget.
# The synchronizer's output, ORed with that path, falls later and moves
# nothing there. It also resets the register port's address and data, which
# are read only by a write that the slave already refuses. Both have until
# the next edge of axi_clk, well within the reset's four edges. The hold
# check stays at the launching edge. make reset-async asserts that the
# refusal is already up whenever the synchronizer's output falls.
set_multicycle_path -setup -end 2 -fall_from [get_ports rst_n] \
    -through [get_pins u_core_reset.rst_n_sync*/QN] -to [get_clocks axi_clk]
set_multicycle_path -hold  -end 1 -fall_from [get_ports rst_n] \
    -through [get_pins u_core_reset.rst_n_sync*/QN] -to [get_clocks axi_clk]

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
