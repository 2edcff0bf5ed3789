source flow/corners.tcl
set reports_dir $out/reports/cts_shift
file mkdir $reports_dir

read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHLx* DLLx*}

# SHIFT HOLD
# In shift one clock reaches the lane, cfg and core trees, so the paths that
# cross between them in functional operation have hold checks here, and so
# do the reset bypasses. Setup at 200 MHz needs no repair.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

source flow/reports.tcl
estimate_parasitics -placement
stage_reports $reports_dir

global_connect
write_db $out/5_1_shift.odb
