source flow/corners.tcl
set mode $::env(ECO_MODE)
set reports_dir $out/reports/eco_$mode
file mkdir $reports_dir

read_db $out/$::env(ECO_IN).odb
set ::clock_tree_built 1
read_sdc $::env([string toupper SDC_$mode])
read_spef -corner slow $out/$::env(ECO_IN).spef
read_spef -corner fast $out/$::env(ECO_IN).spef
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
