source flow/setup.tcl
set reports_dir $out/reports/patch
read_db $out/7_patch.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# FREED CELLS
# A cell on which an earlier route stopped (DRT-1231, a pin without access
# point) has the wires of its nets destroyed, and the nets get new guides.
set freed_file $reports_dir/freed_cells.txt
if {[file exists $freed_file]} {
  set f [open $freed_file]
  set names [split [string trim [read $f]] "\n"]
  close $f
  global_route -start_incremental
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "eco route: nets of [llength $names] cells freed"
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/drc.rpt -verbose 1
write_db $out/7_route.odb
