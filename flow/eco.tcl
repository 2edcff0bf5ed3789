source flow/corners.tcl
set reports_dir $out/reports/eco
file mkdir $reports_dir

read_db $out/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}

# ROUTED TIMING
# The routed database is extracted as sign-off will extract it, and the
# ECO acts only on what that timing shows.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_route.spef
read_spef -corner slow $out/7_route.spef
read_spef -corner fast $out/7_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]

# REPAIR
# Cells are added or resized only where the routed slack is negative, and
# only their nets are routed again.
if {$setup < 0 || $hold < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -repair_tns 100 -verbose
  }
  repair_timing -hold -hold_margin 5 -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/drc.rpt -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
}

write_db $out/8_eco.odb
