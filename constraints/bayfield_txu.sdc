# ============================================================================
# bayfield_txu.sdc : top timing for the flow, scan_en free
# ============================================================================
#
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk is clk's source divided by two, rising edges aligned, so paths
# between the two domains are timed synchronously and carry no exception.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Quad interface (west edge)
# ----------------------------------------------------------------------------
set quad_in  [get_ports {quad_valid quad_data[*]}]
set quad_out [get_ports quad_ready]
set_input_delay  {*}$core -max 400 $quad_in
set_input_delay  {*}$core -min 0   $quad_in
set_output_delay {*}$core -max 400 $quad_out
set_output_delay {*}$core -min 0   $quad_out

# ----------------------------------------------------------------------------
# Filter interface (east edge)
# ----------------------------------------------------------------------------
set filter_in  [get_ports filter_ready]
set filter_out [get_ports {filter_valid filter_data[*] filter_last}]
set_input_delay  {*}$core -max 400 $filter_in
set_input_delay  {*}$core -min 0   $filter_in
set_output_delay {*}$core -max 400 $filter_out
set_output_delay {*}$core -min 0   $filter_out

# ----------------------------------------------------------------------------
# Miss requests and fills (north edge)
# ----------------------------------------------------------------------------
set memory_in  [get_ports {miss_ready fill_valid fill_data[*] fill_id[*]}]
set memory_out [get_ports {miss_valid miss_data[*] fill_credit}]
set_input_delay  {*}$core -max 550 $memory_in
set_input_delay  {*}$core -min 0   $memory_in
set_output_delay {*}$core -max 550 $memory_out
set_output_delay {*}$core -min 0   $memory_out

# ----------------------------------------------------------------------------
# AXI4-Lite slave (south edge, axi_clk)
# ----------------------------------------------------------------------------
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                        s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                        s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi -max 900 $axi_in
set_input_delay  {*}$axi -min 0   $axi_in
set_output_delay {*}$axi -max 900 $axi_out
set_output_delay {*}$axi -min 0   $axi_out

# ----------------------------------------------------------------------------
# Resets and scan (south edge), half a period of their clock
# ----------------------------------------------------------------------------
set core_test_in  [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                              scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                              scan_in[14]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14]}]
set_input_delay  {*}$core -max 500 $core_test_in
set_input_delay  {*}$core -min 0   $core_test_in
set_output_delay {*}$core -max 500 $core_test_out
set_output_delay {*}$core -min 0   $core_test_out

set axi_test_in  [get_ports {axi_rst_n scan_in[15]}]
set axi_test_out [get_ports scan_out[15]]
set_input_delay  {*}$axi -max 1000 $axi_test_in
set_input_delay  {*}$axi -min 0    $axi_test_in
set_output_delay {*}$axi -max 1000 $axi_test_out
set_output_delay {*}$axi -min 0    $axi_test_out

# The core reset's synchronizer closes quad_ready (through the partition's
# rst_n), filter_valid, miss_valid and fill_credit. Its output rises only at
# the release, and the registers behind these gates leave reset at the next
# edge at the earliest, so the rise has until the outputs' budget after that
# edge. make reset-async asserts that they are low when it rises.
set core_gated [get_ports {quad_ready filter_valid miss_valid fill_credit}]
set core_sync  [get_cells u_core_reset.rst_n_sync*]
set_multicycle_path -setup 2 -from $core_sync -to $core_gated
set_multicycle_path -hold  1 -from $core_sync -to $core_gated
