source flow/corners.tcl
set mode $::env(ECO_MODE)
set reports_dir $out/reports/eco_$mode
file mkdir $reports_dir

read_db $out/$::env(ECO_IN).odb
set ::clock_tree_built 1
# The SPEF is read before the SDC: at_mean_arrival picks each port's reference
# register when the SDC is read, and picked it on unwired nets before (run R3).
read_spef -corner slow $out/$::env(ECO_IN).spef
read_spef -corner fast $out/$::env(ECO_IN).spef
read_sdc $::env([string toupper SDC_$mode])
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}
set block [ord::get_db_block]

# ROUTED TIMING
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports_dir/hold_before.txt
set misses [sta::endpoint_violation_count min]
puts "hold misses before the round: $misses"
set slews [sta::max_slew_violation_count]
puts "slew misses before the round: $slews"

# THRESHOLD-VOLTAGE SWAP
# Each hold miss, and each endpoint within VT_HOLD_TARGET ps of one, at the
# fast corner, is slowed by giving a low-Vt cell on its path (the launching
# flop first, then the data cells in order) its regular-Vt twin. The twins
# share one layout and one set of pins, so the routes stand and only the GDS
# changes: no cell moves and no wire is touched. A swap stands only if every
# pin of the cell keeps VT_SETUP_KEEP ps of setup at the slow corner and the
# endpoint gains; otherwise it is undone. Run R4 left one scan link 0.9 ps
# short of hold at FF after the routed hold repair, where the capture leaf
# arrives 42 ps after the launch leaf; the swap adds about 8 ps there.
set hold_target [expr {[info exists ::env(VT_HOLD_TARGET)] ? $::env(VT_HOLD_TARGET) : 2.0}]
set setup_keep [expr {[info exists ::env(VT_SETUP_KEEP)] ? $::env(VT_SETUP_KEEP) : 25.0}]
set swap_log [open $reports_dir/vt_swaps.txt w]
puts $swap_log "# Threshold-voltage swaps of the $mode round (written by flow/eco.tcl)"
puts $swap_log "# instance from to endpoint hold_before hold_after setup_after"

proc pin_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc rvt_twin {inst} {
  set name [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {[llength $twin] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

set swapped 0
set left {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
  puts "vt swap pass $pass: [llength $ends] endpoints below $hold_target ps of hold"
  if {[llength $ends] == 0} {
    break
  }
  # The paths are read out before any swap, since a swap deletes them.
  set work {}
  foreach end $ends {
    set cells {}
    # The points run from the startpoint (a flop's clock pin, or a port) to
    # the endpoint; the clock network ahead of them is not among them.
    foreach point [get_property $end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] == 1 && [get_full_name $inst] ni $cells} {
        lappend cells [get_full_name $inst]
      }
    }
    lappend work [list [get_full_name [get_property $end endpoint]] $cells]
  }
  set left {}
  set done [dict create]
  foreach item $work {
    lassign $item end_pin cells
    set before [get_property [get_pins $end_pin] slack_min]
    if {$before >= $hold_target} {
      continue
    }
    set fixed 0
    foreach name $cells {
      set inst [get_cells $name]
      if {[dict exists $done $name]} {
        continue
      }
      set twin [rvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      set from [get_property $inst ref_name]
      replace_cell $inst $twin
      dict set done $name 1
      set after [get_property [get_pins $end_pin] slack_min]
      set setup [pin_setup_slack $inst]
      if {$after <= $before || $setup < $setup_keep} {
        replace_cell $inst $from
        puts $swap_log "# undone: $name $from $twin $end_pin [format %.1f $before] [format %.1f $after] [format %.1f $setup]"
        continue
      }
      puts $swap_log "$name $from $twin $end_pin [format %.1f $before] [format %.1f $after] [format %.1f $setup]"
      incr swapped
      set before $after
      if {$after >= $hold_target} {
        set fixed 1
        break
      }
    }
    if {!$fixed} {
      lappend left "$end_pin [format %.1f $before]"
    }
  }
}
puts "vt swaps: $swapped; endpoints still below $hold_target ps: [llength $left]"
foreach item $left {
  puts $swap_log "# left: $item"
}
close $swap_log

# The shift round's swaps are timed here in func too: a swap there is held to
# the shift clock's setup, and the core clock's is the tighter.
if {$mode eq "func" && [file exists $out/reports/eco_shift/vt_swaps.txt]} {
  set f [open $out/reports/eco_shift/vt_swaps.txt]
  foreach line [split [read $f] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex $line 0]
    puts "shift round swap $name: func setup [format %.1f [pin_setup_slack [get_cells $name]]] ps"
  }
  close $f
}

# After replace_cell, report_worst_slack kept a stale -2872.5 ps for setup in
# a trial on run R4's database while no path had negative slack, so the worst
# slacks are read from the path search.
foreach delay {max min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  puts "worst slack $delay after the swap: [format %.1f [get_property $worst slack]]"
}
set misses [sta::endpoint_violation_count min]
puts "hold misses after the swap: $misses"

# A round repairs only when ECO_REPAIR_MODES names its mode. In run R2 the
# shift round routed clean by the router's count, but the streamed layout had
# seven clock nets open (signoff lvs), and the func round's route on the
# shift round's database stopped three times on an open (DRT-0206). Until
# that is mended the rounds report and pass the routed database on.
set repair_modes [expr {[info exists ::env(ECO_REPAIR_MODES)] ? $::env(ECO_REPAIR_MODES) : ""}]
if {$misses > 0 && $mode in $repair_modes} {
  # HOLD REPAIR
  # The fill is taken out so that the new buffers find room, and each net
  # whose pins change loses its wires, so that the router rebuilds it whole.
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  global_route -start_incremental

  # Slew misses are reported and left. The one of run R1 is on the table
  # write-half select, which fans out to the tables' 512 mask pins. Splitting
  # that net (repair_design) or resizing its driver made the incremental route
  # stop on an open (DRT-0206) at the mask pins, in two trials.
  repair_timing -hold -hold_margin 4 -verbose

  # Cells that were there before are locked while the new ones are legalized,
  # so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new buffer that abuts an old cell took the access point of its SI pin in
  # a trial on run T3 (DRT-1231), so new cells keep a site clear on each side.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net of a new, moved or resized cell, and every net whose pins
  # changed, loses its wires, so that the router rebuilds it whole.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pin_counts $name] && [dict get $pin_counts $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets rebuilt: [dict size $touched]"
  global_route -end_incremental

  # INCREMENTAL ROUTE
  # The fill goes back before the router runs. Without it the cells' rails
  # had gaps, the first trial on run T3 kept about 950 violations, and the
  # router lost the access point of an untouched SI pin (DRT-1231).
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose

  # The trunk rule is taken off the clock nets first. Read back from the
  # database, it held the routed trunks' M2 stubs to double spacing from the
  # rails, and the first round on run N1 kept 859 M2 spacing violations, all
  # on clock nets, through two iterations. The trunks keep their routed width
  # and spacing, and sign-off holds them to the LEF's rules.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -output_drc $reports_dir/drc.rpt -verbose 1
}

write_db $out/$::env(ECO_OUT).odb
