source flow/setup.tcl
read_db $out/6_1_groute_shift.odb
set reports_dir $reports/route
file mkdir $reports_dir

# FILL
# Filler cells close the rows ahead of routing, so that the router sees the
# rails and wells as they will stand.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router follows the guides that the global route left in the database,
# on the same layers. M1 holds only cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports_dir/drc.rpt -verbose 1

write_db $out/7_route.odb
