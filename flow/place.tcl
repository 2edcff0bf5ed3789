source flow/setup.tcl
read_db $out/3_pdn.odb
read_sdc $::env(SDC_FUNC)

# PARASITIC ESTIMATE
# The kit's layer values, with clock wires on M5 (19 ohm/um against the
# platform's 51 for every clock wire).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Port buffers first, so that each port has one driver next to its pin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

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
report_design_area >> $reports_dir/summary.txt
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
# Register-launched classes, with the scan enable tree apart: scan_en fans
# out to every scan flop and gets its own tree after placement.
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
