# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name lane0_clk -period 1882.352 [get_ports s_lane0_clk]
create_clock -name lane1_clk -period 1882.352 [get_ports s_lane1_clk]
create_clock -name lane2_clk -period 1882.352 [get_ports s_lane2_clk]
create_clock -name lane3_clk -period 1882.352 [get_ports s_lane3_clk]
create_clock -name cfg_clk -period 8000 [get_ports w_clk]

set_clock_uncertainty -setup 28.235 [get_clocks core_clk]
set_clock_uncertainty -setup 56.47 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# TEST CONTROL
# Functional operation has test_mode low, which selects the synchronized
# resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation. It reaches the scan flops of all six
# domains from one port, and is timed in shift mode, where one scan clock
# drives them all and its changes between shift and capture matter.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
# The timing views are written without the drivers, because the model
# would count the driver's delay into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SOUTH LANE INPUTS
set outside [at_mean_arrival lane0_clk]
set_input_delay {*}$outside -max 750 [get_ports {s_lane0_data s_lane0_frame}]
set_input_delay {*}$outside -min 150 [get_ports {s_lane0_data s_lane0_frame}]
set outside [at_mean_arrival lane1_clk]
set_input_delay {*}$outside -max 750 [get_ports {s_lane1_data s_lane1_frame}]
set_input_delay {*}$outside -min 150 [get_ports {s_lane1_data s_lane1_frame}]
set outside [at_mean_arrival lane2_clk]
set_input_delay {*}$outside -max 750 [get_ports {s_lane2_data s_lane2_frame}]
set_input_delay {*}$outside -min 150 [get_ports {s_lane2_data s_lane2_frame}]
set outside [at_mean_arrival lane3_clk]
set_input_delay {*}$outside -max 750 [get_ports {s_lane3_data s_lane3_frame}]
set_input_delay {*}$outside -min 150 [get_ports {s_lane3_data s_lane3_frame}]

# SOUTH TRIM AND TONE OUTPUTS
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 470 [get_ports {s_lane0_trim s_lane1_trim s_lane2_trim s_lane3_trim s_tone_en}]
set_output_delay {*}$outside -min 0 [get_ports {s_lane0_trim s_lane1_trim s_lane2_trim s_lane3_trim s_tone_en}]

# NORTH OUTPUTS
set_output_delay {*}$outside -max 425 [get_ports {n_data n_valid n_frame}]
set_output_delay {*}$outside -min 0 [get_ports {n_data n_valid n_frame}]

# WEST REGISTER PORT
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 3200 [get_ports {w_req w_write w_addr w_wdata}]
set_input_delay {*}$outside -min 0 [get_ports {w_req w_write w_addr w_wdata}]
set_output_delay {*}$outside -max 3200 [get_ports {w_ack w_err w_rdata}]
set_output_delay {*}$outside -min 0 [get_ports {w_ack w_err w_rdata}]

# EAST SCAN PORTS
# Chains 0 to 3 belong to the lanes, chain 4 to cfg and the rest to core, so
# each scan bit is timed on its own chain's clock at 40% of that period.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set clock lane${chain}_clk
  } elseif {$chain == 4} {
    set clock cfg_clk
  } else {
    set clock core_clk
  }
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}
# The scan enable budget stands here as well, although case analysis holds
# the port in this mode.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 376.47 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# LANE TO CORE CROSSINGS
# Gray write pointers cross through two-stage synchronizers and the FIFO words
# are read only after the pointer shows them written, so the lane and core
# clocks are asynchronous. Each path is bounded to keep pointer and word skew
# inside the synchronizer window, and has no hold check.
foreach lane {lane0_clk lane1_clk lane2_clk lane3_clk} {
  # asynchronous lane-to-core crossing, bounded
  set_max_delay -ignore_clock_latency 700 -from [get_clocks $lane] -to [get_clocks core_clk]
  # asynchronous lane-to-core crossing, no hold relation
  set_false_path -hold -from [get_clocks $lane] -to [get_clocks core_clk]
}

# REGISTER PORT CROSSINGS
# The request level crosses into core through a synchronizer and qualifies the
# held address and data, so the bundle is bounded without a hold check.
set_max_delay -ignore_clock_latency 700 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# asynchronous cfg-to-core crossing, no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge level crosses back through a synchronizer and qualifies the
# held read data and error, bounded the same way.
set_max_delay -ignore_clock_latency 700 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# asynchronous core-to-cfg crossing, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESET INPUTS
# Reset ports are asynchronous and enter each domain through a reset
# synchronizer. Each is referred to its own domain's clock, with no budget of
# its own, and bounded from the port so that its tree stays short.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside 0 [get_ports w_rst_n]
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$outside 0 [get_ports s_lane${lane}_rst_n]
}
set reset_ports [get_ports {core_rst_n s_lane0_rst_n s_lane1_rst_n s_lane2_rst_n s_lane3_rst_n w_rst_n}]
# asynchronous reset assertion, bounded from the port
set_max_delay -ignore_clock_latency 700 -from $reset_ports
# asynchronous reset assertion, no hold relation
set_false_path -hold -from $reset_ports
