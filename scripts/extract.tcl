set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
foreach name {EXTRACT_ODB EXTRACT_SPEF_SS EXTRACT_SPEF_FF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set rules $platform/rcx_patterns.rules
foreach path [list $::env(EXTRACT_ODB) $rules] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}
read_db $::env(EXTRACT_ODB)
set block [ord::get_db_block]

# A database without detailed routing would give a SPEF of pin
# capacitances only, which reads as clean timing.
set routed 0
set signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$::env(EXTRACT_ODB) has no detailed routing on any of its $signals signal nets"
}
puts "detailed routing on $routed of $signals signal nets"

# EXTRACTION
# The kit has one rule set, so both corners take the same extraction. Each
# corner still gets its own file, which its timing session reads alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach spef [list $::env(EXTRACT_SPEF_SS) $::env(EXTRACT_SPEF_FF)] {
  file mkdir [file dirname $spef]
  write_spef $spef
  set channel [open $spef]
  set nets 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    }
  }
  close $channel
  if {$nets < $routed} {
    error "$spef holds $nets nets, fewer than the $routed routed ones"
  }
  puts "$spef: $nets nets"
}
