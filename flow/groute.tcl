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

# TIMING
estimate_parasitics -global_routing
source flow/reports.tcl
stage_reports $reports_dir
report_clock_latency -scenes slow -digits 1 > $reports_dir/clock_latency.txt

write_db $out/6_groute.odb
