set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

# LIBRARIES
# Standard cells first, because the first Liberty read sets the units (ps, fF).
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
