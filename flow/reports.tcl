# Timing summary, worst paths and worst slack by class of start point, so
# that the port paths that the SDC refers to the mean clock arrival stand
# apart from the register paths.
proc slack_of {args} {
  set found {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    lappend found [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  return $found
}

proc stage_reports {reports_dir} {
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
}
