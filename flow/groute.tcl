source flow/corners.tcl
set reports_dir $out/reports/groute
file mkdir $reports_dir

read_db $out/5_1_shift.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# ROUTING RESOURCES
# Signals use M2 to M7 and clocks M4 to M7, and M7 is already obstructed in
# the three reserved bands. With a quarter of every layer held back, the first
# global route used at most 29% of M2 and 20% of M3 and cleared its local
# overflow in three extra iterations, so no layer needs more.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 \
  -congestion_report_file $reports_dir/congestion.rpt \
  -verbose

# REPAIR ON GLOBAL ROUTES
# In run R1 the placement estimates missed what routing made of the table
# write-half select's buffer tree (349 ps of slew here, 329 ps routed, against
# 320 ps) and of a few short scan links, which were 1 ps over hold here and
# 3 ps under it once extracted. Slew, setup and hold are therefore repaired
# once more on the global routes, hold with a margin for that difference, and
# the changed nets are routed again.
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the SDC is read, so the SDC is read again on the
# routed trees (run R3 read it only before any parasitics, see the shift
# route stage).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_timing.rpt
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
source flow/reports.tcl
stage_reports $reports_dir
report_clock_latency -scenes slow -digits 1 > $reports_dir/clock_latency.txt

write_db $out/6_groute.odb
