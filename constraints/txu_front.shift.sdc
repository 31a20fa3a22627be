# ============================================================================
# txu_front.shift.sdc : partition timing in scan shift
# ============================================================================
#
# Budgets are the top's 40% of the shift period plus the 50 ps wire segment
# at the top, as derived in txu_front.sdc. Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period   10000
set segment  50

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode holds the scan enable on.
set_case_analysis 1 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------
set budget [expr {0.4 * $period + $segment}]
set inputs [all_inputs -no_clocks]

set_input_delay  {*}$core -max $budget $inputs
set_input_delay  {*}$core -min 0       $inputs
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0       [all_outputs]
