source [file join [file dirname [info script]] corner_session.tcl]

set report [open $::env(CHECK_REPORT) w]
puts $report "Crossing report"
puts $report "Design: [$block getName]"
puts $report "Corner: $corner"
puts $report "Database: $::env(CHECK_ODB)"
puts $report "Parasitics: $parasitics"

# CLOCKS
# Every defined clock is listed from the SDC, whether it owns a path group or not.
set clocks [all_clocks]
puts $report "Clocks: [llength $clocks]"
foreach clock $clocks {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  puts $report [format "Clock: %s period %.3f sources %s" [get_name $clock] [get_property $clock period] $sources]
}

# STATIC INPUTS
# scan_en and test_mode stand still in functional operation, and scan_en is
# timed on core_clk, so its paths into lane and cfg registers would read as
# crossings. They are listed apart here and then set aside for the pairs.
set limit 100000
set static_inputs {scan_en test_mode}
foreach name $static_inputs {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "static input $name is not a port of the design"
  }
  set paths [find_timing_paths -from $port -path_delay max -group_path_count $limit -endpoint_path_count 1]
  set case [sta::pin_case_logic_value [sta::get_port_pin $port]]
  puts $report "Static: $name case $case paths [llength $paths]"
  foreach path $paths {
    set capture [get_property $path endpoint_clock]
    puts $report [format "Static path: %s -> %s clock %s slack %.1f" $name [get_full_name [get_property $path endpoint]] \
      [expr {$capture eq "NULL" ? "none" : [get_name $capture]}] [get_property $path slack]]
  }
}
# static inputs, listed above and kept out of the clock pairs
set_false_path -setup -from [get_ports $static_inputs]

# CLOCK PAIRS
# One path for every endpoint of every ordered pair of clocks, not only the
# worst, in the timer's own report format.
set total 0
set pairs 0
set paths_file $::env(CHECK_REPORT).paths
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    set options [list -from $launch -to $capture -path_delay max -group_path_count $limit -endpoint_path_count 1]
    set count [llength [find_timing_paths {*}$options]]
    if {$count >= $limit} {
      error "[get_name $launch] to [get_name $capture] reached the limit of $limit paths"
    }
    puts $report "Pair: [get_name $launch] -> [get_name $capture] paths $count"
    if {$count > 0} {
      sta::redirect_file_begin $paths_file
      report_checks {*}$options -format full -digits 1
      sta::redirect_file_end
      set paths_channel [open $paths_file]
      puts -nonewline $report [read $paths_channel]
      close $paths_channel
      incr pairs
    }
    puts $report "End pair: [get_name $launch] -> [get_name $capture]"
    incr total $count
  }
}

# PATH GROUPS
set groups [sta::path_group_names]
puts $report "Path groups: [llength $groups]"
foreach group $groups {
  puts $report "Path group: $group"
}

puts $report "Total: $total paths in $pairs clock pairs"
puts $report "End of report"
close $report
file delete $paths_file
puts "crossing report written to $::env(CHECK_REPORT)"
