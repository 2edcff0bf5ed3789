set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)

# LIBRARIES
# Setup is timed at SS and hold at SS and FF. The SRAM views are typical
# only, so both corners read the same file and the SDC derates them by 10%.
define_corners slow fast
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty -corner slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_*]] 0]
    read_liberty -corner fast [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_*]] 0]
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}
