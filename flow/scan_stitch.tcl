# SETTINGS
if {![info exists scan_chain_file]} {
  set scan_chain_file $::env(FLOW_DIR)/scan_chains.txt
}

# The first register of every sync_2ff is found by the net that carries it
# (meta, kept by name in synthesis). Instance names are derived from the
# neighbouring nets and do not name the register reliably.
if {![info exists scan_sync_patterns]} {
  set scan_sync_patterns {{*sync.meta} {*sync.meta\[*\]}}
}

# Chains 0 to 3 are the lanes, chain 4 the register port, 5 to 15 the core.
set scan_chain_domains {s_lane0_clk 0 s_lane1_clk 1 s_lane2_clk 2 s_lane3_clk 3 w_clk 4}
set scan_core_domain core_clk
set scan_core_chains {5 6 7 8 9 10 11 12 13 14 15}

# CELL CLASSES
proc scan_cell_kind {master} {
  set name [$master getName]
  if {[info exists ::scan_cell_kinds($name)]} {
    return $::scan_cell_kinds($name)
  }
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  set kind other
  if {[lsearch $pins SI] >= 0 && [lsearch $pins SE] >= 0 && [lsearch $pins QN] >= 0 && [lsearch $pins CLK] >= 0} {
    set kind scan_flop
  } elseif {[lsearch $pins GCLK] >= 0 && [lsearch $pins CLK] >= 0} {
    set kind clock_gate
  } else {
    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] == 1} {
      if {[get_property $lib_cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set kind inverter
      }
    }
  }
  set ::scan_cell_kinds($name) $kind
  return $kind
}

proc scan_kind {inst} {
  return [scan_cell_kind [$inst getMaster]]
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: [$inst getName] has no signal input"
}

proc scan_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: [$inst getName] has no signal output"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_location {block port} {
  lassign [[$block findBTerm $port] getFirstPinLocation] placed x y
  if {!$placed} {
    error "scan stitch: port $port is not placed"
  }
  return [list $x $y]
}

# CLOCK DOMAINS
# A scan flop's domain is the clock port that its CLK pin reaches through
# clock gates (GCLK to CLK) and buffers. An inverter or any other cell on the
# way stops the stitch, because the chains assume rising-edge flops on an
# unbroken clock.
proc scan_clock_port {flop} {
  set iterm [$flop findITerm CLK]
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan stitch: clock of [$flop getName] is open at [[$iterm getInst] getName]"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    switch [scan_kind $inst] {
      clock_gate {
        set iterm [$inst findITerm CLK]
      }
      buffer {
        set iterm [scan_input_pin $inst]
      }
      default {
        error "scan stitch: clock of [$flop getName] passes [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  error "scan stitch: clock of [$flop getName] does not reach a port"
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[scan_kind $inst] ne "scan_flop"} {
    continue
  }
  if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
    error "scan stitch: [$inst getName] is a falling-edge scan flop, which these chains do not order"
  }
  lappend scan_flops $inst
  set ::scan_domain([$inst getName]) [scan_clock_port $inst]
}
set domain_counts {}
foreach inst $scan_flops {
  dict incr domain_counts $::scan_domain([$inst getName])
}
puts "scan flops: [llength $scan_flops] ($domain_counts)"

# SYNCHRONIZER PAIRS
# From a first-stage net, back through buffers and inverters to the flop that
# drives it, and forward to the flops whose D it reaches.
proc scan_source_flop {net} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    switch [scan_kind $inst] {
      scan_flop {
        return $inst
      }
      buffer - inverter {
        set net [[scan_input_pin $inst] getNet]
      }
      default {
        return NULL
      }
    }
  }
  return NULL
}

proc scan_fanout {net {depth 0}} {
  set reached {}
  if {$net eq "NULL" || $depth > 8} {
    return $reached
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [scan_kind $inst] {
      buffer - inverter {
        lappend reached {*}[scan_fanout [[scan_output_pin $inst] getNet] [expr {$depth + 1}]]
      }
      default {
        lappend reached [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend reached [list port [$bterm getName]]
  }
  return $reached
}

set ::sync_second [dict create]
foreach pattern $scan_sync_patterns {
  set matched 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    incr matched
    set first [scan_source_flop $net]
    if {$first eq "NULL"} {
      error "scan stitch: synchronizer net [$net getName] is not driven by a scan flop"
    }
    set loads [scan_fanout $net]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D" || [scan_kind [lindex $loads 0 0]] ne "scan_flop"} {
      error "scan stitch: synchronizer net [$net getName] reaches $loads, not one D pin"
    }
    set second [lindex $loads 0 0]
    if {$::scan_domain([$first getName]) ne $::scan_domain([$second getName])} {
      error "scan stitch: synchronizer stages [$first getName] and [$second getName] are clocked apart"
    }
    dict set ::sync_second [$first getName] $second
  }
  puts "synchronizer first stages: pattern $pattern matched $matched nets"
}
if {[dict size $::sync_second] == 0} {
  error "scan stitch: no synchronizer first stage found by $scan_sync_patterns"
}
puts "synchronizer first stages: [dict size $::sync_second]"

# CHAIN MEMBERS
# A synchronizer pair is placed as one item, first stage then second stage, so
# the first stage feeds nothing but its own second stage.
set paired {}
foreach second [dict values $::sync_second] {
  lappend paired [$second getName]
}
set chain_items [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[lsearch -exact $paired $name] >= 0} {
    continue
  }
  set flops [list $inst]
  if {[dict exists $::sync_second $name]} {
    set flops [list $inst [dict get $::sync_second $name]]
  }
  lassign [scan_center [lindex $flops end]] x y
  set domain $::scan_domain($name)
  if {$domain eq $scan_core_domain} {
    set chain core
  } elseif {[dict exists $scan_chain_domains $domain]} {
    set chain [dict get $scan_chain_domains $domain]
  } else {
    error "scan stitch: $name is clocked from $domain, which has no chain"
  }
  dict lappend chain_items $chain [list $x $y $flops]
}

# Core items are cut by x into eleven groups of near-equal flop count.
set core_items [lsort -integer -index 0 [dict get $chain_items core]]
set core_total 0
foreach item $core_items {
  incr core_total [llength [lindex $item 2]]
}
set group 0
set count 0
foreach item $core_items {
  set chain [lindex $scan_core_chains $group]
  dict lappend chain_items $chain $item
  incr count [llength [lindex $item 2]]
  if {$count >= round(($group + 1) * $core_total / double([llength $scan_core_chains]))} {
    incr group
  }
}
dict unset chain_items core

# CHAIN ORDER
# Serpentine over horizontal bands of the chain's own box. A band about
# 1.7 flop pitches tall balances the sweeps across the box against the
# zigzag inside each band.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc scan_serpentine {items row_height} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $row_height)}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $items])}]
  set band [expr {max(1, round($band / $row_height)) * $row_height}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set index [expr {($y - $bottom) / $band}]
    set key [expr {$index % 2 == 0 ? $x : -$x}]
    lappend keyed [list $index $key $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each chain runs in the direction that puts its ends nearer its scan pins.
set scan_chains [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chain_items $chain]} {
    error "scan stitch: chain $chain has no flops"
  }
  set items [scan_serpentine [dict get $chain_items $chain] $row_height]
  set scan_in [scan_port_location $block "scan_in\[$chain\]"]
  set scan_out [scan_port_location $block "scan_out\[$chain\]"]
  set forward [expr {[scan_distance $scan_in [lindex $items 0]] + [scan_distance [lindex $items end] $scan_out]}]
  set backward [expr {[scan_distance $scan_in [lindex $items end]] + [scan_distance [lindex $items 0] $scan_out]}]
  if {$backward < $forward} {
    set items [lreverse $items]
  }
  set flops {}
  foreach item $items {
    lappend flops {*}[lindex $item 2]
  }
  dict set scan_chains $chain $flops
}

# STITCH
proc scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# scan_out is tied low in the RTL, behind its port buffer. The pin of the
# buffer (or the port) on the tie net moves to the chain, and a tie cell left
# without loads is removed.
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect $net
    return 0
  }
  set sink $bterm
  set tied [$bterm getNet]
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver [scan_driver $tied]
    if {$driver eq "NULL" || [scan_kind [$driver getInst]] ne "buffer"} {
      break
    }
    set sink [scan_input_pin [$driver getInst]]
    set tied [$sink getNet]
  }
  set tie NULL
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![regexp {^TIELO} [[$tie getMaster] getName]]} {
      error "scan stitch: $port is driven by [$tie getName], not a low tie"
    }
  }
  $sink disconnect
  $sink connect $net
  set loads [expr {[llength [$tied getITerms]] + [llength [$tied getBTerms]]}]
  if {$tie ne "NULL" && $loads == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
    return 1
  }
  if {$tie eq "NULL" && $loads == 0} {
    odb::dbNet_destroy $tied
  }
  return 0
}

set ties_removed 0
dict for {chain flops} $scan_chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $flops {
    scan_connect [$flop findITerm SI] $previous
    set previous [scan_output_net $block $flop]
  }
  incr ties_removed [scan_drive_port $block "scan_out\[$chain\]" $previous]
}
puts "scan_out tie cells removed: $ties_removed"

# CHECK
# Every scan flop in exactly one chain, each SI on the QN of its predecessor,
# each scan_out behind the last QN, no chain across a domain, and every
# synchronizer first stage feeding its own second stage only.
proc scan_check_chains {block chains flops} {
  set failures {}
  set seen [dict create]
  dict for {chain members} $chains {
    set domain $::scan_domain([[lindex $members 0] getName])
    set expected [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $members {
      set name [$flop getName]
      dict incr seen $name
      if {$::scan_domain($name) ne $domain} {
        lappend failures "chain $chain crosses from $domain to $::scan_domain($name) at $name"
      }
      if {[[$flop findITerm SI] getNet] ne $expected} {
        lappend failures "chain $chain position $position: SI of $name is not on the previous QN"
      }
      set expected [[$flop findITerm QN] getNet]
      incr position
    }
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set hop 0} {$hop < 8} {incr hop} {
      set driver [scan_driver $net]
      if {$driver eq "NULL" || [scan_kind [$driver getInst]] ne "buffer"} {
        break
      }
      set net [[scan_input_pin [$driver getInst]] getNet]
    }
    if {$net ne $expected} {
      lappend failures "chain $chain: scan_out is not driven by the last QN"
    }
  }
  foreach flop $flops {
    set name [$flop getName]
    if {![dict exists $seen $name]} {
      lappend failures "$name is in no chain"
    } elseif {[dict get $seen $name] > 1} {
      lappend failures "$name is in [dict get $seen $name] chains"
    }
  }
  dict for {first second} $::sync_second {
    set first_inst [[ord::get_db_block] findInst $first]
    foreach load [scan_fanout [[$first_inst findITerm QN] getNet]] {
      if {[lindex $load 0] ne $second} {
        lappend failures "synchronizer first stage $first feeds [lindex $load 0] [lindex $load 1]"
      }
    }
  }
  return $failures
}

set failures [scan_check_chains $block $scan_chains $scan_flops]
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "scan stitch FAIL: $failure"
  }
  error "scan stitch: [llength $failures] faults in the chains"
}

# REPORT
# Every flop inverts, since the scan flops have only QN, and nothing stands
# between a QN and the next SI.
set dbu [$block getDbUnitsPerMicron]
set chain_file [open $scan_chain_file w]
puts "chain domain        length inversions wire_um  first / last flop"
set total 0
dict for {chain flops} $scan_chains {
  set length [llength $flops]
  incr total $length
  set wire [scan_distance [scan_port_location $block "scan_in\[$chain\]"] [scan_center [lindex $flops 0]]]
  for {set i 1} {$i < $length} {incr i} {
    set wire [expr {$wire + [scan_distance [scan_center [lindex $flops [expr {$i - 1}]]] [scan_center [lindex $flops $i]]]}]
  }
  set wire [expr {$wire + [scan_distance [scan_center [lindex $flops end]] [scan_port_location $block "scan_out\[$chain\]"]]}]
  set domain $::scan_domain([[lindex $flops 0] getName])
  puts [format "%5d %-13s %6d %10d %7.0f  %s / %s" $chain $domain $length $length [expr {$wire / double($dbu)}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $chain_file "chain $chain domain $domain length $length inversions $length"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file
if {$total != [llength $scan_flops]} {
  error "scan stitch: chains hold $total flops of [llength $scan_flops]"
}
puts "scan chains: 16, $total flops, written to $scan_chain_file"
