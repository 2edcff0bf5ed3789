set platform $::env(PLATFORM_DIR)
set sdc $::env(CHECK_SDC)
foreach path [list $sdc $::env(CHECK_NETLIST)] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# STAND-ALONE FORM
# Object names in braces may hold a dollar sign of their own.
set channel [open $sdc]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*source\M} $line]} {
    error "$sdc line $number reads another file: $line"
  }
  regsub -all {\{[^{}]*\}} $line {} bare
  if {[regexp {\$|\mexpr\M|mean_arrival} $bare]} {
    error "$sdc line $number holds an unresolved value: $line"
  }
}
close $channel

# NETLIST
# Every Vt set is read, so that no logic cell is left a black box.
foreach vt {L R SL} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)

# READ BACK
# Any warning here is an object of the SDC that the netlist does not have.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "$sdc: $message"
}
set warnings [regexp -all -line {^.*(Warning|Error).*$} $log]
if {$warnings} {
  error "$sdc: $warnings warnings on reading it back"
}
puts "$sdc: read back clean on $::env(CHECK_NETLIST), clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
