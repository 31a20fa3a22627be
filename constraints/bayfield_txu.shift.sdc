# ============================================================================
# bayfield_txu.shift.sdc : top timing in scan shift
# ============================================================================
#
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz from the same source, rising edges aligned.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode holds the scan enable on.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------
# Each reset clears its synchronizer asynchronously, and rst_n also clears the
# partition's reset register behind it; the registers behind them reset
# synchronously from the first edge of their clock at which the reset is low.
# The timer carries a path from a register's clear or preset to its output
# only with these arcs enabled, so the assertion is timed from the reset port
# like any other input, within the port's budget (specification, section 9).
set ::sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only (0.7 V, 25 C). At SS and FF their delays
# and checks are bounded by the kit's own cells between its TT view and its
# SS and FF views (specification, section 9.3; scripts/sram_bound.py):
# delays of 40 ps or more lie at 1.16 to 1.62 times TT at SS and at 0.61 to
# 0.87 times at FF, and register checks of 40 ps or more at 1.37 to 1.59
# and 0.64 to 0.72 times. Each corner takes the pessimistic end of its
# bound, and the typical view's own 10% on the other side. Sign-off names
# the corner (SIGNOFF_ROLE); the flow, which times its slow and fast
# corners in one session, takes both corners' delay ends and the slow
# corner's setup check, and leaves the hold check at the typical value,
# which binds at FF.
#
#   corner      delay early  delay late  setup check  hold check
#   slow        0.90         1.62        1.62         1.62
#   typical     0.90         1.10        1.00         1.00
#   fast        0.61         1.10        1.00         1.00
#   flow        0.61         1.62        1.62         1.00
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set sram_role flow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set sram_role $::env(SIGNOFF_ROLE)
}
set sram_bound [dict create \
  slow    {0.90 1.62 1.62 1.62} \
  typical {0.90 1.10 1.00 1.00} \
  fast    {0.61 1.10 1.00 1.00} \
  flow    {0.61 1.62 1.62 1.00}]
lassign [dict get $sram_bound $sram_role] sram_early sram_late sram_setup sram_hold
set_timing_derate -early $sram_early -cell_delay $srams
set_timing_derate -late  $sram_late  -cell_delay $srams
set_timing_derate -late  $sram_setup -cell_check $srams
set_timing_derate -early $sram_hold  -cell_check $srams

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Every port, 40% of the period against its own clock
# ----------------------------------------------------------------------------
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                        s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                        s_axi_rready axi_rst_n scan_in[15]}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
                        scan_out[15]}]
set core_in  [all_inputs -no_clocks]
set core_out [all_outputs]
foreach port $axi_in  { set core_in  [lsearch -all -inline -not -exact $core_in  $port] }
foreach port $axi_out { set core_out [lsearch -all -inline -not -exact $core_out $port] }

set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out
set_input_delay  {*}$axi  -max 4000 $axi_in
set_input_delay  {*}$axi  -min 0    $axi_in
set_output_delay {*}$axi  -max 4000 $axi_out
set_output_delay {*}$axi  -min 0    $axi_out
