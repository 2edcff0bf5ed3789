set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)
set reports_dir $out/reports/groute
file mkdir $reports_dir

# LIBRARIES
# Timing after global routing is reported at SS for setup and at SS and FF
# for hold, as after the clock tree.
define_corners slow fast
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty -corner slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_*]] 0]
    read_liberty -corner fast [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_*]] 0]
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# ROUTING RESOURCES
# Signals use M2 to M7 and clocks M4 to M7, and M7 is already obstructed in
# the three reserved bands. With a quarter of every layer held back, the first
# global route used at most 29% of M2 and 20% of M3 and cleared its local
# overflow in three extra iterations, so no layer needs more.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 \
  -congestion_report_file $reports_dir/congestion.rpt \
  -verbose

# TIMING
estimate_parasitics -global_routing
set summary $reports_dir/summary.txt
report_tns -digits 1 > $summary
report_wns -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
with_output_to_variable area {report_design_area}
set file [open $summary a]
puts $file $area
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports_dir/hold.txt
report_clock_latency -scenes slow -digits 1 > $reports_dir/clock_latency.txt

# Worst setup and hold slack by start, so that the port paths that the SDC
# refers to the mean clock arrival stand apart from the register paths.
proc slack_of {args} {
  set found {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    lappend found [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  return $found
}
set reset_ports [get_ports {core_rst_n s_lane0_rst_n s_lane1_rst_n s_lane2_rst_n s_lane3_rst_n w_rst_n}]
set data_ports {}
foreach port [all_inputs] {
  if {[lsearch -exact {scan_en test_mode core_rst_n s_lane0_rst_n s_lane1_rst_n s_lane2_rst_n s_lane3_rst_n w_rst_n
    core_clk s_lane0_clk s_lane1_clk s_lane2_clk s_lane3_clk w_clk} [get_full_name $port]] < 0} {
    lappend data_ports $port
  }
}
set classes [open $reports_dir/classes.txt w]
puts $classes [format "%-14s %10s %10s" start "setup(ps)" "hold(ps)"]
foreach {name start} [list registers [all_registers] data_inputs $data_ports scan_en [get_ports scan_en] \
  resets $reset_ports] {
  lassign [slack_of -from $start] setup hold
  puts $classes [format "%-14s %10s %10s" $name $setup $hold]
  report_checks -from $start -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/setup_$name.txt
}
close $classes

write_db $out/6_groute.odb
