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

# REPAIR
# A round of hold repair with an incremental global route and detailed route
# in this session stopped without a message while the router built its guide
# query (run T3). Until that is mended the stage only reports the routed
# timing and passes the routed database on.
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports_dir/hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports_dir/setup.txt

write_db $out/8_eco.odb
