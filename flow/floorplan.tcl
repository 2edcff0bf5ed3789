source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $out/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# OUTLINE
# A 1.6:1 die with its long edges north and south, sized at RTL freeze from the
# routed first pass: its 13,900 um2 of cells, taps and macros fill 52% of a
# 207.7 x 128.8 um core. The height is a whole number of rows, the width a
# whole number of 54 nm grid steps, and the core keeps five rows of margin.
set row_height 0.27
set die_height [expr {487 * $row_height}]
set die_width [expr {round(1.6 * $die_height / 0.054) * 0.054}]
set margin [expr {5 * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# COLUMNS
# West to east: register port, lanes 0 to 3, then calibration. A lane column
# is a sixth of the die wide, half the period of the reserved M7 bands, so
# that its two tables, stacked at the column's west edge, fall between the
# bands in every column and take their supply straight down from M7. The
# table pins face east into the slot logic, a 25.6 um wide channel per table.
set lane_width [expr {$die_width / 6.0}]
set edge_gap 1.08
set lane_x0 [expr {13.35 - $edge_gap}]
proc lane_column {lane} {
  set x0 [expr {$::lane_x0 + $lane * $::lane_width}]
  return [list $x0 [expr {$x0 + $::lane_width}]]
}

# MACROS
# The table and record instances are found by master, in name order, which
# follows the slot and lane numbers of the hierarchy.
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# The macros' M4 pins stand at a 0.144 um pitch, 0.06 um above a multiple of
# it, and the M4 tracks at 0.048 um from 0.012 um. A macro whose origin is off
# that grid puts its pins between tracks, and the detailed router then found
# no access to a few of them (DRT-0255), so the origin is taken down to a
# multiple of 0.048 um.
proc place_at {inst x y orient} {
  set y [expr {floor($y / 0.048) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Each lane's tables stand upright at the west edge of its column, slot N
# below slot N+4, both with their pins turned east (MY). The upper table ends
# 16 um under the north edge to leave room for the output register row, and
# the pair is 2.16 um apart, so that the tap halo leaves no row between them.
set tables [macros_of fakeregfile_128x64]
if {[llength $tables] != 8} {
  error "expected 8 table macros, found [llength $tables]"
}
set table_master [[lindex $tables 0] getMaster]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set upper_y [expr {$core_y1 - 16.0 - $table_height}]
set lower_y [expr {$upper_y - 2.16 - $table_height}]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lane_column $lane] x0 x1
  place_at [lindex $tables $lane] [expr {$x0 + $edge_gap}] $lower_y MY
  place_at [lindex $tables [expr {$lane + 4}]] [expr {$x0 + $edge_gap}] $upper_y MY
}

# Record macros stand in one stack at the east edge, east of the last band,
# with their pins turned west towards the solver, centred on the core height.
set records [macros_of fakeram7_128x64]
if {[llength $records] != 4} {
  error "expected 4 record macros, found [llength $records]"
}
set record_master [[lindex $records 0] getMaster]
set record_width [expr {[$record_master getWidth] / double($dbu)}]
set record_height [expr {[$record_master getHeight] / double($dbu)}]
set record_gap 2.16
set stack_height [expr {4 * $record_height + 3 * $record_gap}]
set record_x [expr {$core_x1 - $edge_gap - $record_width}]
set record_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - $stack_height) / 2.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set y [expr {$record_y0 + $lane * ($record_height + $record_gap)}]
  place_at [lindex $records $lane] $record_x $y R0
}

# ROWS AND TAPS
# Rows stop 4 um short of a macro's side edges, so that the pins keep their
# access on M2 to M4 and the hold buffers of the macro inputs stand just
# beyond, and 1 um short of its top and bottom. Taps follow the kit's
# distance.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 4.08 \
  -halo_width_y 1.08

# M7 RESERVED BANDS
# The top routes the sampling clock and serializer lanes in three vertical
# bands of M7, each a ninth of the die width, at 1/9, 4/9 and 7/9.
set m7 [$tech findLayer M7]
foreach start {1 4 7} {
  set x0 [expr {$start * $die_width / 9.0}]
  set x1 [expr {($start + 1) * $die_width / 9.0}]
  odb::dbObstruction_create $block $m7 [um $x0] 0 [um $x1] [um $die_height]
}

# ROUTING LAYERS
# M1 carries only cell pins, M8 and M9 only the supply.
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

# PINS
# North and south pins on M5, west and east pins on M4. Lane pins sit under
# their columns, the core clock, reset and tone enable in the middle of the
# south edge, and each lane's two output slots above its column.
proc edge_range {x0 x1} {
  return [format "%.3f-%.3f" $x0 $x1]
}
set middle [expr {$die_width / 2.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lane_column $lane] x0 x1
  set south "s_lane${lane}_clk s_lane${lane}_rst_n s_lane${lane}_data* s_lane${lane}_frame s_lane${lane}_trim*"
  set_io_pin_constraint -pin_names $south -region bottom:[edge_range $x0 $x1]
  set low [expr {16 * $lane}]
  set high [expr {16 * ($lane + 4)}]
  set north {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend north "n_data\[[expr {$low + $bit}]\]" "n_data\[[expr {$high + $bit}]\]"
  }
  set_io_pin_constraint -pin_names $north -region top:[edge_range $x0 $x1]
}
set_io_pin_constraint -pin_names {core_clk core_rst_n s_tone_en} \
  -region bottom:[edge_range [expr {$middle - 3.0}] [expr {$middle + 3.0}]]
set_io_pin_constraint -pin_names {n_valid n_frame} \
  -region top:[edge_range [expr {$middle - 3.0}] [expr {$middle + 3.0}]]
set_io_pin_constraint -pin_names {w_clk w_rst_n w_req w_write w_addr* w_wdata* w_ack w_err w_rdata*} \
  -region left:*
# The record stack covers the middle of the east edge, so the test pins sit
# north of it, where their port buffers find rows.
set test_y0 [expr {$record_y0 + $stack_height + 2.0}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} \
  -region right:[edge_range $test_y0 [expr {$die_height - 2.0}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# SCAN FLOPS
# Every plain flop becomes its scan twin, scan enable on the port and scan
# input on its own output until placement stitches the chains. The reset
# synchronizers keep their asynchronous flops, which have no scan twin.
set scan_enable [$block findNet scan_en]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
    continue
  }
  if {![dict exists $twins $base]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops swapped: $swapped"

write_db $out/2_floorplan.odb
