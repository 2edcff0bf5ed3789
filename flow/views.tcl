# TIMING VIEW
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The SDC is the
# functional one without driving cells, because write_timing_model would
# count the port's driver into every arc.
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set pattern [dict get {slow SS fast FF} $corner]
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${pattern}_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $out/final.odb
read_spef $out/final.spef

set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(SDC_FUNC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kcal_$corner $out/kcal_$corner.lib
