source flow/corners.tcl
set mode $::env(HANDOFF_MODE)
if {![dict exists {func SDC_FUNC shift SDC_SHIFT} $mode]} {
  error "mode $mode is neither func nor shift"
}
set project_sdc $::env([dict get {func SDC_FUNC shift SDC_SHIFT} $mode])
foreach path [list $out/final.odb $::env(HANDOFF_SPEF_SS) $::env(HANDOFF_SPEF_FF) $project_sdc] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}
read_db $out/final.odb
read_spef -corner slow $::env(HANDOFF_SPEF_SS)
read_spef -corner fast $::env(HANDOFF_SPEF_FF)

# STAND-ALONE SDC
# With both corners loaded, each port budget refers to the register nearest
# the mean clock arrival at SS and FF alike. write_sdc gives every budget as a
# number on that register's clock pin, so the file needs no helper of the
# sign-off tool.
set ::clock_tree_built 1
read_sdc $project_sdc
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
