source flow/setup.tcl
read_db $out/3_pdn.odb
read_sdc $::env(SDC_FUNC)

# PARASITIC ESTIMATE
# The kit's layer values, with clock wires on M5 (19 ohm/um against the
# platform's 51 for every clock wire).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# buffer_ports and repair_design skip a net that case analysis holds, so
# test_mode and scan_en are released while they run. Otherwise the 60 fF of
# wire from the east edge to the reset synchronizers is left on the port, and
# its slew spreads through the synchronizers' bypass gates into every reset net.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set_case_analysis 0 $test_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitched by location once the flops have their places, ahead of the
# detailed placement.
set block [ord::get_db_block]
set scan_chain_file $out/scan_chains.txt
source flow/scan_stitch.tcl

# The scan inputs had no load when the ports were buffered, so each gets its
# port buffer here, beside its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] -load_pins $loads \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name scan_in_buffer -net_name scan_in_buffer_net
}

# SCAN ENABLE TREE
# scan_en reaches about 10,000 SE pins of scan flops and clock gates, and
# timing-driven placement leaves it a slew-driven tree several thousand
# buffers large. That tree is removed. The SE pins of each clock domain are
# split by recursive bisection into compact groups, each driven by a buffer at
# its centroid, and the buffers are grouped again until one root is left.
# Each root, and the register port's SE pins 230 um from the port, hangs on a
# repeater chain of its own from the port buffer. One buffer beside the port
# that drove all roots left up to 660 ps of slew at the far lane roots.
proc scan_enable_net {} {
  set port_net [[ord::get_db_block] findNet scan_en]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  return [get_nets [[[$port_buffer findITerm Y] getNet] getName]]
}

proc buffers_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend found [get_full_name $cell]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[buffers_below [get_nets -of_objects $output]]
    }
  }
  return $found
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $pin [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc pin_groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lsort -real [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -real [lmap pin $pins {lindex $pin 2}]]
  set axis 1
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 2
  }
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [pin_groups [lrange $sorted $half end] $limit]]
}

proc build_tree {net pins name levels} {
  set level 0
  while {[llength $pins] > 1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] limit cell
    set inputs {}
    foreach group [pin_groups $pins $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set loads [lmap pin $group {lindex $pin 0}]
      insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name ${name}_$level -net_name ${name}_${level}_net
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
        -filter "direction == output"]]
      lappend inputs [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    }
    puts "scan enable $name level $level: [llength $inputs] $cell"
    set pins $inputs
    incr level
  }
  return $pins
}

proc build_chain {net pins name cell spacing} {
  set start [pin_location [get_pins -of_objects $net -filter "direction == output"]]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
  set dx [expr {$x - [lindex $start 1]}]
  set dy [expr {$y - [lindex $start 2]}]
  set count [expr {max(1, int(ceil(hypot($dx, $dy) / $spacing)))}]
  set loads [lmap pin $pins {lindex $pin 0}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set location [list [expr {[lindex $start 1] + $fraction * $dx}] [expr {[lindex $start 2] + $fraction * $dy}]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    set net [get_nets -of_objects [lindex $loads 0]]
  }
  puts "scan enable $name: $count $cell"
}

set placed_tree [buffers_below [scan_enable_net]]
if {[llength $placed_tree] > 0} {
  remove_buffers {*}$placed_tree
}
set scan_enable [scan_enable_net]
set domains [dict create]
foreach pin [get_pins -of_objects $scan_enable -filter "direction == input"] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  set clock [get_name [lindex [get_property [lindex $clock_pin 0] clocks] 0]]
  dict lappend domains $clock [pin_location $pin]
}
set levels {{16 BUFx4f_ASAP7_75t_L} {12 BUFx6f_ASAP7_75t_L} {8 BUFx12f_ASAP7_75t_L} {8 BUFx16f_ASAP7_75t_L}}
set roots {}
dict for {clock pins} $domains {
  if {$clock ne "cfg_clk"} {
    lappend roots {*}[build_tree $scan_enable $pins scan_enable_$clock $levels]
  }
}
set trunk 0
foreach root $roots {
  build_chain $scan_enable [list $root] scan_enable_trunk_$trunk BUFx16f_ASAP7_75t_L 75.0
  incr trunk
}
build_chain $scan_enable [dict get $domains cfg_clk] scan_enable_cfg_clk BUFx16f_ASAP7_75t_L 75.0

# ELECTRICAL REPAIR
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports

# SETUP REPAIR
repair_timing -setup -repair_tns 100 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set reports_dir $reports/place
file mkdir $reports_dir
report_tns -digits 1 > $reports_dir/summary.txt
report_wns -digits 1 >> $reports_dir/summary.txt
report_worst_slack -max -digits 1 >> $reports_dir/summary.txt
report_worst_slack -min -digits 1 >> $reports_dir/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/summary.txt
with_output_to_variable area {report_design_area}
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set summary [open $reports_dir/summary.txt a]
puts $summary $area
puts $summary "cells by Vt: $vt_counts"
close $summary
check_setup -verbose > $reports_dir/check_setup.txt

# Worst paths of each class, found by instance name and macro master.
proc report_class {name args} {
  set file $::reports_dir/$name.txt
  set slack "none"
  if {[catch {find_timing_paths {*}$args -path_delay max -group_path_count 5 -sort_by_slack} paths]} {
    set paths {}
  }
  if {[llength $paths] > 0} {
    set slack [format %.1f [get_property [lindex $paths 0] slack]]
    report_checks {*}$args -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $file
  }
  puts [format "%-16s %10s" $name $slack]
}
proc cells_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "no cells match $pattern"
  }
  return $cells
}
set tables [get_cells -filter "ref_name == fakeregfile_128x64"]
set records [get_cells -filter "ref_name == fakeram7_128x64"]
set registers [all_registers]
proc registers_of {clocks} {
  return [all_registers -clock [get_clocks $clocks]]
}
puts "class            slack (ps)"
report_class registers -from $registers
report_class scan_enable -from [get_ports scan_en]
set solver [cells_of $::env(SOLVER_PATTERN)]
report_class solver_loop -from $solver -to $solver
report_class sram_read -from [concat $tables $records]
report_class multiply -from $registers -to [cells_of $::env(MULTIPLY_PATTERN)]
report_class swap_fanout -from [cells_of $::env(SWAP_PATTERN)]
report_class south_outputs -from $registers -to [get_ports {s_lane0_trim s_lane1_trim s_lane2_trim s_lane3_trim s_tone_en}]
report_class north_outputs -from $registers -to [get_ports {n_data n_valid n_frame}]
report_class lane_crossings -from [registers_of {lane0_clk lane1_clk lane2_clk lane3_clk}] -to [registers_of core_clk]
report_class cfg_crossings -from [registers_of cfg_clk] -to [registers_of core_clk]
report_class ack_crossings -from [registers_of core_clk] -to [registers_of cfg_clk]
report_class reset_inputs -from [get_ports {core_rst_n s_lane0_rst_n s_lane1_rst_n s_lane2_rst_n s_lane3_rst_n w_rst_n}]

global_connect
write_db $out/4_place.odb
