# TIMING VIEW
# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The SDC is the
# functional one without driving cells, because write_timing_model would
# count the port's driver into every arc.
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SS fast FF typ TT} $corner]} {
  error "corner $corner is none of slow, fast and typ"
}
set pattern [dict get {slow SS fast FF typ TT} $corner]
foreach path [list $out/final.odb $::env(VIEW_SPEF)] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# LIBRARIES
# The SRAM views are typical only, so every corner reads the same file.
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${pattern}_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $out/final.odb
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The SDC asks only whether the switch exists, so a value of 0 would drop
# the drivers as well.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(SDC_FUNC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kcal_$corner $::env(VIEW_LIB)
