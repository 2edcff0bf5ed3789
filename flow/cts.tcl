source flow/corners.tcl
set reports_dir $out/reports/cts
file mkdir $reports_dir

read_db $out/4_place.odb
read_sdc $::env(SDC_FUNC)

# PARASITIC ESTIMATE
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the twelve SRAMs on a macro tree of their own,
# clocked well before the registers that drive their inputs. Their clock pins
# are taken off the net here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins disconnected: [llength $macro_clock_pins]"

# CLOCK TREES
# One tree per clock port. Gated branches are levelled against the free ones.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside the nearest leaf buffer on
# the ungated part of its tree, fed from the same branch, so the macro is
# clocked with the registers beside it. An SRAM clock pin loads 25 fF, and
# hung straight on a leaf or branch net it made that net up to 80 ps late.
proc ungated {buffer} {
  while {1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return 0
    }
  }
}

proc leaf_buffers {clock} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set buffer [$driver getInst]
      if {[string match clkbuf* [$buffer getName]]} {
        dict set leaves [$buffer getName] $buffer
      }
    }
  }
  set found {}
  foreach buffer [dict values $leaves] {
    if {[ungated $buffer]} {
      lappend found $buffer
    }
  }
  return $found
}

set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm original
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set leaves [dict create]
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm original
  set clock [dict get $clock_of_port $original]
  if {![dict exists $leaves $clock]} {
    dict set leaves $clock [leaf_buffers $clock]
  }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach buffer [dict get $leaves $clock] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  set branch [[$nearest findITerm A] getNet]
  foreach entry $entries {
    [lindex $entry 0] connect $branch
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$branch getName]] -filter "direction == input"] {
    if {[[sta::sta_to_db_pin $pin] getInst] eq [$iterm getInst]} {
      lappend loads $pin
    }
  }
  lassign [$nearest getLocation] bx by
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$branch getName]] -load_pins $loads \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name ${clock}_macro -net_name ${clock}_macro_net
  puts [format "SRAM clock %s: %d pins on a buffer beside %s, %.1f um away" $macro [llength $loads] \
    [$nearest getName] [expr {$best / double($dbu)}]]
}

# GATED BRANCHES
# The builder levels gated branches only coarsely, and the registers behind
# a clock gate came out about 20 ps ahead of the ungated ones. A gate whose
# registers lead the ungated mean of their tree by more than 10 ps gets one
# buffer in front of its clock pin.
proc clock_gate_of {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

estimate_parasitics -placement
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
foreach name {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  set ungated {}
  set gated [dict create]
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
      lappend ungated [get_property $pin arrival_max_rise]
    } else {
      dict lappend gated $gate [get_property $pin arrival_max_rise]
    }
  }
  set reference [mean $ungated]
  set padded 0
  foreach pin $gate_pins {
    set gate [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $gated $gate] && $reference - [mean [dict get $gated $gate]] > 10.0} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_gate_delay -net_name ${name}_gate_delay_net
      incr padded
    }
  }
  puts [format "%s: %d of %d clock gates padded, ungated mean %.1f ps" $name $padded [dict size $gated] $reference]
}

# INSERTION DELAY
# The core tree and each lane tree must reach a mean insertion of 350 ps at
# SS, because the top balances them against its own clock paths. A tree that
# comes out shorter gets a chain of buffers at its clock port, which delays
# every sink alike and leaves the skew as built. Arrivals here are the late
# ones at SS, which carry the 5% derate, so the nominal figure is the late
# one over 1.05. Insertion counts from the clock pin: the delay of the
# driving cell that the SDC puts on the port (about 65 ps on the core port)
# belongs to the top, and the timing views are written without it.
set late_derate 1.05
set insertion_target 350.0

proc driver_delay {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc tree_arrivals {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  return [list $registers $macros]
}

estimate_parasitics -placement
foreach name {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  set port [lindex [get_property [get_clocks $name] sources] 0]
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set nominal [expr {([mean [lindex [tree_arrivals $name] 0]] - [driver_delay $name]) / $late_derate}]
  set step 0.0
  set count 0
  while {$count < 40 && $nominal + max($step, 10.0) / 2 < $insertion_target} {
    set needed 1
    if {$count >= 2 && $step > 5.0} {
      set needed [expr {max(1, int(($insertion_target - $nominal) / $step))}]
    }
    for {set i 0} {$i < $needed} {incr i} {
      set port_net [get_nets [[$bterm getNet] getName]]
      set loads [get_pins -of_objects $port_net -filter "direction == input"]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port_net -load_pins $loads -location $location \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
    estimate_parasitics -placement
    set previous $nominal
    set nominal [expr {([mean [lindex [tree_arrivals $name] 0]] - [driver_delay $name]) / $late_derate}]
    if {$count > 0} {
      set step [expr {($nominal - $previous) / $needed}]
    }
    incr count $needed
  }
  puts [format "%s: %d delay buffers, nominal insertion %.1f ps" $name $count $nominal]
}

# SRAM CLOCKS NO LATER THAN THE REGISTERS
# A macro's own buffer beside a leaf buffer still came out 15 to 48 ps after
# the register mean, which costs hold on every macro input. A macro clock pin
# later than its target moves its buffer up to the net that feeds the branch
# buffer, one level at a time, until it is early. The target is the earlier of
# the tree's register mean and the mean of the registers that drive the
# macro's inputs, less 10 ps, because routing moved four table clock pins of
# run T3 3 to 17 ps past their drivers.
set macro_margin 10.0
proc driver_mean {inst} {
  set inputs {}
  foreach term [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $term direction] ne "input" || [string match *clk [get_property $term lib_pin_name]]} {
      continue
    }
    if {[llength [get_nets -quiet -of_objects $term]]} {
      lappend inputs $term
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq "" || [get_property $cell ref_name] in {fakeram7_128x64 fakeregfile_128x64}} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [mean $arrivals]
}

set register_mean [dict create]
foreach name {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  dict set register_mean $name [mean [lindex [tree_arrivals $name] 0]]
}
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm original
  set clock [dict get $clock_of_port $original]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set target [dict get $register_mean $clock]
  set drivers [driver_mean [$iterm getInst]]
  if {$drivers ne ""} {
    set target [expr {min($target, $drivers)}]
  }
  set target [expr {$target - $macro_margin}]
  set moves 0
  while {$moves < 4} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $target} {
      break
    }
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set parent_driver [[$input getNet] getFirstOutput]
    if {$parent_driver eq "NULL"} {
      break
    }
    set parent_input [[$parent_driver getInst] findITerm A]
    if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} {
      break
    }
    set parent [$parent_input getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    incr moves
  }
  puts [format "SRAM clock %s: %.1f ps against a target of %.1f ps after %d moves" $macro \
    [get_property $pin arrival_max_rise] $target $moves]
}
detailed_placement

# PORT BUDGETS AND REPAIR
# Port budgets count from the mean clock arrival, so the SDC is read again
# with the trees built. Hold is repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK RULE
# Roots and trunks, the clock nets that feed only buffers and clock gates,
# are routed at double spacing and more than double width. The kit's width
# tables allow no double width (M4 and M5 take 0.024 or 0.12 um, M6 and M7
# 0.032 or 0.16 um), and a trial with twice the width kept about 650 width
# and rectangle violations through 30 router iterations. The trunks therefore
# take the next legal width on the clock layers M4 to M7, and the short pin
# stubs on M2 and M3 keep the minimum. The port nets keep the default rule,
# because a wide wire on a clock pin made a bent pin shape in run T3
# (Rect_Only on M4 and M5, M4.AUX.3 at w_clk).
create_ndr -name clock_trunk -width {M2:M3 *1 M4:M5 0.12 M6:M7 0.16} -spacing {M2:M7 *2}
set trunks 0
foreach net [sta::find_all_clk_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunks
  }
}
puts "clock trunk nets: $trunks"

# REPORTS
estimate_parasitics -placement
set summary [open $reports_dir/trees.txt w]
puts $summary [format "%-10s %6s %6s %9s %9s %9s %9s %7s %7s" clock sinks macros "mean(ps)" "nominal" "min(ps)" "max(ps)" "skew" "driver"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [tree_arrivals $name] registers macros
  set sorted [lsort -real $registers]
  set driver [driver_delay $name]
  set line [format "%-10s %6d %6d %9.1f %9.1f %9.1f %9.1f %7.1f %7.1f" $name [llength $registers] [llength $macros] \
    [mean $registers] [expr {([mean $registers] - $driver) / $late_derate}] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] $driver]
  if {[llength $macros] > 0} {
    set sorted [lsort -real $macros]
    append line [format "   macros %.1f to %.1f" [lindex $sorted 0] [lindex $sorted end]]
  }
  puts $summary $line
  puts $line
}
puts $summary "Late arrivals at SS, 5% derate included, at register clock pins from the clock port. Nominal is the mean less the port driver, over 1.05."
close $summary

source flow/reports.tcl
stage_reports $reports_dir
report_cts -out_file $reports_dir/cts.txt

global_connect
write_db $out/5_cts.odb
