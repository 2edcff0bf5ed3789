source flow/corners.tcl
set reports_dir $out/reports/final
file mkdir $reports_dir

read_db $out/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# HAND-OFF
# Extraction drops the router's patches from the database in memory, so the
# database, DEF and netlists are written first.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same
# parasitics. M8 and M9 carry no signal.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

# REPORTS
source flow/reports.tcl
stage_reports $reports_dir
report_clock_latency -digits 1 > $reports_dir/clock_latency.txt
