# CLOCKS
# The top drives every clock port from the scan clock during shift.
create_clock -name scan_clk -period 5000 [get_ports {core_clk s_lane0_clk s_lane1_clk s_lane2_clk s_lane3_clk w_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROL
# Test mode is high, so every reset comes straight from its port. scan_en is
# left free, so that both the shift paths and the capture paths after a shift
# are timed on the scan clock, and its own changes reach every SE pin in time.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Every port has 40% of the scan period, the reset ports too, since test
# mode takes resets straight from the pins.
set outside [at_mean_arrival scan_clk]
set clock_ports [get_ports {core_clk s_lane0_clk s_lane1_clk s_lane2_clk s_lane3_clk w_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
