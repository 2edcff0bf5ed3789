source flow/corners.tcl
set reports_dir $out/reports/patch
file mkdir $reports_dir

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $out/patch/patch.tcl

# START STATE
# The fill comes out so that new cells find room, and the state of every
# cell and net is kept, so that moved cells and changed nets can be found.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pin_sets [dict create]
foreach net [$block getNets] {
  dict set pin_sets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# NETS OF THE PATCH
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco patch: no port $name"
  }
  set net [$bterm getNet]
  # An input port drives only its port buffer, whose output the patch takes.
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc patch_net {token} {
  set block [ord::get_db_block]
  if {[regexp {^@pin:(.*)/([^/]+)$} $token -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco patch: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
      $iterm connect $net
    }
    return $net
  }
  if {[regexp {^@port:(.*)$} $token -> name]} {
    return [port_net $name]
  }
  set net [$block findNet $token]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $token]
  }
  return $net
}

# NEW FLOPS
# Each takes the scan twin of its flop, as the floorplan stage gave every
# flop of the frozen netlist. Clock, scan input and scan enable follow once
# the flop has its place.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set new_flops {}
foreach item $eco_flops {
  lassign $item name kind clock
  regexp {^(\w+)_ASAP7_75t_(\w+)$} $kind -> base vt
  set master [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
  set inst [odb::dbInst_create $block $master $name]
  set qn [odb::dbNet_create $block "${name}_QN"]
  [$inst findITerm QN] connect $qn
  lappend new_flops [list $inst $clock]
}

# NEW GATES
set new_cells [lmap item $new_flops {lindex $item 0}]
foreach item $eco_cells {
  lassign $item name kind inputs pin output
  set inst [odb::dbInst_create $block [$db findMaster $kind] $name]
  [$inst findITerm $pin] connect [patch_net $output]
  lappend new_cells $inst
}
set reused [dict create]
foreach item $eco_cells {
  lassign $item name kind inputs
  set inst [$block findInst $name]
  foreach {pin token} $inputs {
    set net [patch_net $token]
    [$inst findITerm $pin] connect $net
    if {[string index $token 0] eq "@"} {
      dict lappend reused [$net getName] [$inst findITerm $pin]
    }
  }
}

# BUFFERS ON REUSED NETS
# A net of the frozen database that feeds new gates gets one new buffer for
# all of them. Without it, the decoded address nets of the register read mux
# each took up to 30 new loads on their first inverter (455 ps of slew in the
# first trial), and the resizer could not split them, since their frozen
# loads may not move.
set buffer_count 0
dict for {name iterms} $reused {
  set count [llength $iterms]
  set kind [expr {$count <= 3 ? "BUFx2_ASAP7_75t_R" : ($count <= 12 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R")}]
  set buffer [odb::dbInst_create $block [$db findMaster $kind] "eco11_buf_$buffer_count"]
  set fed [odb::dbNet_create $block "eco11_buf_${buffer_count}_Y"]
  incr buffer_count
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $fed
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fed
  }
  lappend new_cells $buffer
}
puts "eco patch: $buffer_count buffers on nets of the frozen database"

# ENDPOINTS
set loose {}
foreach item $eco_connections {
  lassign $item name pin token
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend loose $old
  }
  $iterm connect [patch_net $token]
}

# DEAD GATES
# A gate whose outputs no longer reach a pin or port is removed, back through
# its inputs, from the nets that the endpoints left.
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $loose]} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[net_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver isDoNotTouch]} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend loose $input
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco patch: [llength $new_flops] flops and [llength $eco_cells] gates added, [llength $eco_connections] pins\
  reconnected, [llength $removed] dead gates removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells that share its nets, clock
# and scan nets aside, and the mean is taken again until the new cells settle.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set core [$block getCoreArea]
set where [dict create]
foreach inst $new_cells {
  dict set where [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $where [$peer getName]]} {
          lassign [dict get $where [$peer getName]] x y
        } else {
          lassign [inst_center $peer] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    if {$count} {
      dict set where [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $where [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK SOURCES
# A flop's clock source is the clock gate or port behind its tree buffers.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return "@port:[$bterm getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      return "@pin:[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flops_by_source [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  dict lappend flops_by_source [clock_source $inst] $inst
}

proc nearest {insts x y} {
  set best ""
  set best_distance 1e30
  foreach inst $insts {
    lassign [inst_center $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# SCAN CHAINS
# The chains of the frozen database, as placement stitched them.
set chains [dict create]
set chain_domain [dict create]
set f [open $::env(ECO_CHAINS)]
foreach line [split [read $f] "\n"] {
  if {[regexp {^chain (\d+) domain (\S+)} $line -> chain domain]} {
    dict set chain_domain $chain $domain
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $f

# NEW FLOPS INTO THE TREES AND CHAINS
# Each new flop takes the clock leaf and the scan enable of the nearest flop
# behind the same clock source, and follows that flop in its chain. A
# synchronizer's first stage or the last flop of a chain is passed over, so
# that no chain ends on a first stage and the scan outputs keep their links.
set chain_log [open $reports_dir/new_flops.txt w]
foreach item $new_flops {
  lassign $item inst clock
  if {![dict exists $flops_by_source $clock]} {
    error "eco patch: no flop of the routed database is clocked from $clock"
  }
  lassign [inst_center $inst] x y
  set candidates {}
  foreach flop [dict get $flops_by_source $clock] {
    set qn [[$flop findITerm QN] getNet]
    if {[string match *sync.meta* [$qn getName]]} {
      continue
    }
    lappend candidates $flop
  }
  set neighbour [nearest $candidates $x $y]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set name [$neighbour getName]
  set found 0
  dict for {chain members} $chains {
    set position [lsearch -exact $members $name]
    if {$position >= 0 && $position < [llength $members] - 1} {
      set next [$block findInst [lindex $members [expr {$position + 1}]]]
      [$inst findITerm SI] connect [[$neighbour findITerm QN] getNet]
      set si [$next findITerm SI]
      $si disconnect
      $si connect [[$inst findITerm QN] getNet]
      dict set chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
      puts $chain_log "[$inst getName] chain $chain after $name, clock [[$inst findITerm CLK] getNet] from $clock"
      set found 1
      break
    }
  }
  if {!$found} {
    error "eco patch: $name, the neighbour of [$inst getName], is at no inner place of a chain"
  }
}
close $chain_log

set f [open $out/scan_chains.txt w]
dict for {chain members} $chains {
  set length [llength $members]
  puts $f "chain $chain domain [dict get $chain_domain $chain] length $length inversions $length"
  foreach name $members {
    puts $f "  $name"
  }
}
close $f

# SPARE CELLS
# About one per cent of the logic cells, in groups that a metal-only change
# needs, spread over the units by their cell area. Each group has its own
# tie cell. The gates are dont_touch; the flop is left free, with its clock
# on the nearest ungated leaf, so that a later tree build can take it.
set spare_kinds {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set logic_cells 0
set unit_file [open $reports_dir/unit_cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  if {![regexp {^((u|g)_[^.]*)\.} [$inst getName] -> unit]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|TIE|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [inst_center $inst] x y
  puts $unit_file "[string map {\\ {}} $unit]\t[expr {int($x)}]\t[expr {int($y)}]\t$area"
}
close $unit_file
set groups [expr {int(round(0.01 * $logic_cells / [llength $spare_kinds]))}]
exec python3 flow/spare_plan.py $reports_dir/unit_cells.tsv $reports_dir/spare_plan.tsv --groups $groups \
  > $reports_dir/spare_plan.txt
puts "eco patch: $logic_cells unit cells, $groups spare groups"

set ungated {}
dict for {source flops} $flops_by_source {
  if {[string match @port:* $source]} {
    lappend ungated {*}$flops
  }
}
set spares {}
set f [open $reports_dir/spare_plan.tsv]
foreach line [split [string trim [read $f]] "\n"] {
  lassign [split $line "\t"] unit group x y
  set prefix "spare_${unit}_$group"
  regsub -all {[^A-Za-z0-9_]} $prefix _ prefix
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set index 0
  foreach kind $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $kind] ${prefix}_$index]
    incr index
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $low
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect [[[nearest $ungated $x $y] findITerm CLK] getNet]
    } else {
      $inst setDoNotTouch 1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  $tie setDoNotTouch 1
}
close $f
puts "eco patch: [llength $spares] spare cells with their tie cells"

# REPAIR OF THE NEW LOGIC
# Only nets driven by new gates may take buffers, and only new gates may be
# resized: every other cell and net is held by its dont_touch flag, which the
# resizer reads, and the flags are cleared again afterwards (the spare gates
# keep theirs). The flops are not resized, since scan flops are not in the
# resizer's cell list.
set held {}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach net [$block getNets] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {($driver eq "NULL" || ![dict exists $new_names [$driver getName]]) && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch] && [$inst findITerm SI] eq "NULL"} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
set new_pins [get_pins -of_objects [get_cells eco11_*]]
foreach delay {max min} {
  set worst [lindex [find_timing_paths -path_delay $delay -through $new_pins -sort_by_slack -group_path_count 1] 0]
  puts "eco patch: worst $delay slack through the new gates [format %.1f [get_property $worst slack]] ps before repair (estimate)"
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning
foreach object $held {
  $object setDoNotTouch 0
}

# TIMING OF THE NEW LOGIC
# On placement estimates, which read the frozen paths worse than their
# extracted timing; the hold rounds and sign-off judge the routed block.
set new_pins [get_pins -of_objects [get_cells eco11_*]]
report_checks -path_delay max -through $new_pins -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports_dir/new_paths_setup.txt
report_checks -path_delay min -through $new_pins -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports_dir/new_paths_hold.txt
foreach delay {max min} {
  set worst [lindex [find_timing_paths -path_delay $delay -through $new_pins -sort_by_slack -group_path_count 1] 0]
  puts "eco patch: worst $delay slack through the new gates [format %.1f [get_property $worst slack]] ps (estimate)"
}
report_check_types -max_slew -max_capacitance -violators > $reports_dir/electrical.txt

# LEGALIZATION
# The frozen cells are locked, so only new cells move. A new cell keeps a site
# clear on each side, as in the hold rounds, for the pin access of its
# neighbours.
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added [$inst getName]
  }
}
set_placement_padding -instances [get_cells $added] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTED NETS
# Every net of a new cell and every net whose pins changed loses its wires,
# so that the router rebuilds it whole.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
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
  if {[dict exists $pin_sets $name]
      && [dict get $pin_sets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $name $net
  }
}
# The router keeps the wires of untouched nets, and in the first trial 1,483
# shorts and spacing faults between such wires on M2 and the new cells stayed
# through 64 passes. A net whose M1 or M2 wires cross a new cell is therefore
# routed again too, found from a copy of the database in a session of its own.
# Its pin is taken off and put back, so that the incremental global route
# gives it new guides.
set new_list [open $reports_dir/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $new_list [$inst getName]
  }
}
close $new_list
write_db $out/7_placed.odb
exec -ignorestderr openroad -python -no_init flow/eco_overlap.py $out/7_placed.odb \
  $reports_dir/new_cells.txt $reports_dir/overlap_nets.txt >@ stdout
set f [open $reports_dir/overlap_nets.txt]
set crossing 0
foreach name [split [string trim [read $f]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    continue
  }
  dict set touched $name $net
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr crossing
}
close $f
puts "eco patch: $crossing more nets cross the new cells"

# Every net with the trunk rule is routed again, and keeps the rule. Read back
# from the database with the rule, the routed trunks' M2 stubs are held to
# double spacing from the rails, and run P5 kept about 500 faults through ten
# passes. With the rule taken off, the router ripped trunks up in part and
# left 23 of them open in run D1. Routed afresh, they come out as in the
# first route of release 1.0.
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  dict set touched [$net getName] $net
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr trunks
}
puts "eco patch: $trunks more trunk nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco patch: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE
# The fill goes back before the router runs, as in the hold rounds.
# global_connect passes over dont_touch cells, so the spares lose the flag
# while their supply pins are joined.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set spare_gates {}
foreach inst $spares {
  if {[$inst isDoNotTouch]} {
    lappend spare_gates $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
check_placement -verbose
write_db $out/7_patch.odb

# DETAILED ROUTE
# In a session of its own for each attempt, from the saved database. The
# router can stop on a pin of an untouched cell that finds no access point
# (DRT-1231, at 30% of the first pass in the first trial); that cell's nets
# are then freed and the route starts again. A second route in the same
# session kept the stopped pass's partial wires and 1,483 faults with them.
file delete $reports_dir/freed_cells.txt
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set log $out/logs/7_route_$attempt.log
  if {![catch {exec -ignorestderr openroad -exit -no_init -threads $::env(THREADS) flow/eco_route.tcl -log $log > /dev/null} message]} {
    break
  }
  set f [open $log]
  set text [read $f]
  close $f
  if {$attempt == 6 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> name pin]} {
    error "eco patch: detailed route failed, see $log: $message"
  }
  puts "eco patch: route attempt $attempt stopped on $name/$pin"
  set f [open $reports_dir/freed_cells.txt a]
  puts $f $name
  close $f
}

# RECORD
set f [open $reports_dir/removed.txt w]
foreach item $removed {
  puts $f [join $item " "]
}
close $f
set f [open $reports_dir/spares.txt w]
foreach inst $spares {
  puts $f "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $f
