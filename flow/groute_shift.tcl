source flow/corners.tcl
set reports_dir $out/reports/groute_shift
file mkdir $reports_dir

read_db $out/6_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}

# GLOBAL ROUTE
# Shift is timed on global routes made in this session.
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# SHIFT HOLD
# The port budgets count from the register nearest the mean clock arrival,
# and that register is chosen when the SDC is read, so it is read again on
# the routed clock trees. Read only before any parasitics in run R3, it chose a
# register 38 ps later than sign-off's, and 746 lane input paths missed hold
# at SS in shift.
read_sdc $::env(SDC_SHIFT)
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 8 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_timing.rpt
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
source flow/reports.tcl
stage_reports $reports_dir

write_db $out/6_1_groute_shift.odb
