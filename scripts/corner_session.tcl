set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
foreach name {CHECK_ODB CHECK_SDC CHECK_CORNER CHECK_PARASITICS CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {![dict exists {ss SS ff FF} $corner]} {
  error "corner $corner is neither ss nor ff"
}
set library_corner [dict get {ss SS ff FF} $corner]
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# LIBRARIES
# One corner per session, so that no figure mixes corners. The Vt sets are
# the ones the database uses, and the SRAM views are typical only, as in the
# flow, so the SDC derates them by 10%.
set vt_sets {}
set macro_masters {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict set vt_sets $vt 1
  }
}
foreach vt [dict keys $vt_sets] {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${library_corner}_*]]
    if {[llength $found] == 0} {
      error "no $group ${vt}VT Liberty at $library_corner under $platform/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro [dict keys $macro_masters] {
  if {![file isfile $platform/lib/NLDM/$macro.lib]} {
    error "no Liberty view of macro $macro"
  }
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Physical-only cells have no signal pin. Every other master needs a timing view.
set untimed {}
dict for {master db_master} $masters {
  set signal 0
  foreach mterm [$db_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"} {
      set signal 1
    }
  }
  if {$signal && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend untimed $master
  }
}
if {[llength $untimed]} {
  error "masters without a Liberty view: $untimed"
}

# CONSTRAINTS
# The trees exist, so the SDC refers port delays to the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# PARASITICS
# A trial on a database without detailed routing asks for the estimate from
# global routing, and its reports say so.
if {$::env(CHECK_PARASITICS) eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  if {![file isfile $::env(CHECK_PARASITICS)]} {
    error "$::env(CHECK_PARASITICS) does not exist"
  }
  read_spef $::env(CHECK_PARASITICS)
  set parasitics "extracted, $::env(CHECK_PARASITICS)"
}

# The timer builds its graph on the first report, and a property read
# before it fails.
report_worst_slack -max -digits 1

# A SPEF of another database leaves most drivers unannotated.
if {$::env(CHECK_PARASITICS) ne "estimate"} {
  set annotation_file $::env(CHECK_REPORT).annotation
  sta::redirect_file_begin $annotation_file
  report_parasitic_annotation
  sta::redirect_file_end
  set channel [open $annotation_file]
  set annotation [read $channel]
  close $channel
  file delete $annotation_file
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation summary"
  }
  set signal_nets [llength [lsearch -all -not -regexp [lmap net [$block getNets] {$net getSigType}] {POWER|GROUND}]]
  if {$unannotated > $signal_nets / 2} {
    error "$unannotated drivers of $signal_nets signal nets have no parasitics from $::env(CHECK_PARASITICS)"
  }
}
