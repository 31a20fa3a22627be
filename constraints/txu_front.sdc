# ============================================================================
# txu_front.sdc : partition timing for the flow, scan_en free
# ============================================================================
#
# Port budgets
#
# Every port of the partition is registered inside it, quad_ready behind a
# gate from rst_n, so the rest of each port path lies in the top: a wire segment from the partition pin to a top
# port or top register, and the top's own logic. The partition therefore
# takes the top's budget for the same signal and adds the segment to it.
#
#   segment       50 ps    about 100 um of buffered M4/M5 wire at the top
#                          (32 ohm/um, 0.17 fF/um) with one BUFx4 stage
#
#   ports                   top budget          partition budget
#   quad_*                  400 ps              400 + 50 = 450 ps
#   all other ports         50% = 500 ps        500 + 50 = 550 ps
#   every port, shift       40% = 4000 ps       4000 + 50 = 4050 ps
#
# The ports that face top logic (issue_*, alloc_*, reg_*, issue_hold,
# entry_free, inval_request, inval_done, rst_n, scan_*) take the top's
# half-period rule, so the top keeps 450 ps of each of those cycles for its
# wire and logic.
#
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period   1000
set segment  50

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Quad interface (top west edge)
# ----------------------------------------------------------------------------
set quad_in  [get_ports {quad_valid quad_data[*]}]
set quad_out [get_ports quad_ready]
set_input_delay  {*}$core -max [expr {400 + $segment}] $quad_in
set_input_delay  {*}$core -min 0                       $quad_in
set_output_delay {*}$core -max [expr {400 + $segment}] $quad_out
set_output_delay {*}$core -min 0                       $quad_out

# rst_n closes quad_ready, and the interface lets the port fall within its
# budget after the first edge at which the reset is low. At the release the
# reset register holds the level-of-detail unit in reset for one more edge,
# so quad_ready cannot rise before the budget after that edge either. make
# reset-async asserts both.
set_multicycle_path -setup 2 -from [get_ports rst_n] -to $quad_out
set_multicycle_path -hold  1 -from [get_ports rst_n] -to $quad_out

# ----------------------------------------------------------------------------
# Issue and allocation to the top's cache pipeline
# ----------------------------------------------------------------------------
set half [expr {0.5 * $period + $segment}]

set issue_in  [get_ports {issue_hold entry_free}]
set issue_out [get_ports {issue_valid issue_lookup_valid[*] issue_line[*] issue_entry[*]
                          issue_lane_valid[*] issue_lane_lookup[*] issue_lane_word[*]
                          issue_lane_slots[*] alloc_valid alloc_entry[*] alloc_weight[*]
                          alloc_half[*] alloc_fetch[*] alloc_last}]
set_input_delay  {*}$core -max $half $issue_in
set_input_delay  {*}$core -min 0     $issue_in
set_output_delay {*}$core -max $half $issue_out
set_output_delay {*}$core -min 0     $issue_out

# ----------------------------------------------------------------------------
# Register access from the top's AXI slave
# ----------------------------------------------------------------------------
set reg_in  [get_ports {reg_write reg_addr[*] reg_wdata[*] reg_wstrb[*]}]
set reg_out [get_ports {reg_rdata[*] reg_busy}]
set_input_delay  {*}$core -max $half $reg_in
set_input_delay  {*}$core -min 0     $reg_in
set_output_delay {*}$core -max $half $reg_out
set_output_delay {*}$core -min 0     $reg_out

# ----------------------------------------------------------------------------
# Cache invalidation handshake with the top's tag control
# ----------------------------------------------------------------------------
set inval_in  [get_ports inval_done]
set inval_out [get_ports inval_request]
set_input_delay  {*}$core -max $half $inval_in
set_input_delay  {*}$core -min 0     $inval_in
set_output_delay {*}$core -max $half $inval_out
set_output_delay {*}$core -min 0     $inval_out

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
set test_in  [get_ports {rst_n scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $half $test_in
set_input_delay  {*}$core -min 0     $test_in
set_output_delay {*}$core -max $half $test_out
set_output_delay {*}$core -min 0     $test_out
