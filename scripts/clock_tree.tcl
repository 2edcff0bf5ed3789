source [file join [file dirname [info script]] corner_session.tcl]

# Insertion delay and skew are nominal figures at the corner, so the OCV
# derates of the SDC are taken out for this report.
unset_timing_derate

set report [open $::env(CHECK_REPORT) w]
puts $report "Clock tree report"
puts $report "Design: [$block getName]"
puts $report "Corner: $corner"
puts $report "Database: $::env(CHECK_ODB)"
puts $report "Parasitics: $parasitics"

proc instance_of {pin} {
  return [[sta::sta_to_db_pin $pin] getInst]
}

# TREES
# The registers of a tree are the flip-flops clocked by it, which the timer
# lists without the clock gates. An SRAM clock pin is compared with the mean
# clock arrival of the registers that drive its inputs: every input of a
# one-clock macro, and the inputs of its own port (r or w) on a two-clock one.
set clocks [all_clocks]
set macros_seen [dict create]
puts $report "Trees: [llength $clocks]"
foreach clock $clocks {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock $name has [llength $sources] sources"
  }
  set source [lindex $sources 0]
  set port_arrival [get_property $source arrival_max_rise]

  # The SDC's driving cell on the port shows as the delay from the port to
  # the first loads. It stays in the insertion, and is listed apart.
  set port_net [[$block findBTerm [get_full_name $source]] getNet]
  set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "clock port [get_full_name $source] drives nothing"
  }
  set driver_delay [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]

  set registers {}
  set macro_pins {}
  set clock_pin_of [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [instance_of $pin]
    if {[[$inst getMaster] isBlock]} {
      foreach term [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $term direction] eq "input" && [string match *clk [get_property $term lib_pin_name]]} {
          dict set macro_pins [get_full_name $term] $term
          dict set macros_seen [$inst getName] 1
        }
      }
    } else {
      lappend registers $pin
      dict set clock_pin_of [$inst getName] $pin
    }
  }
  set macro_pins [dict values $macro_pins]
  puts $report [format "Tree: %s port %s port_arrival %.1f driving_cell %.1f registers %d macro_pins %d" \
    $name [get_full_name $source] $port_arrival [expr {$driver_delay - $port_arrival}] [llength $registers] \
    [llength $macro_pins]]
  foreach pin $registers {
    puts $report [format "Register: %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }

  foreach pin $macro_pins {
    set clock_name [get_property $pin lib_pin_name]
    set macro_terms [get_pins -of_objects [get_cells -of_objects $pin]]
    set clock_count [llength [lsearch -all -glob [lmap term $macro_terms {get_property $term lib_pin_name}] *clk]]
    set inputs {}
    foreach term $macro_terms {
      set term_name [get_property $term lib_pin_name]
      if {[get_property $term direction] ne "input" || [string match *clk $term_name]} {
        continue
      }
      if {[llength [get_nets -quiet -of_objects $term]] == 0} {
        continue
      }
      if {$clock_count == 1 || [string index $term_name 0] eq [string index $clock_name 0]} {
        lappend inputs $term
      }
    }
    set drivers {}
    if {[llength $inputs]} {
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {sta::sta_to_db_pin $start} db_pin] || $db_pin eq "" || $db_pin eq "NULL"} {
          continue
        }
        set driver [[$db_pin getInst] getName]
        if {[dict exists $clock_pin_of $driver]} {
          dict set drivers $driver [get_property [dict get $clock_pin_of $driver] arrival_max_rise]
        }
      }
    }
    set mean 0.0
    if {[dict size $drivers]} {
      set mean [expr {[tcl::mathop::+ {*}[dict values $drivers]] / double([dict size $drivers])}]
    }
    puts $report [format "Macro pin: %s %.1f inputs %d drivers %d driver_mean %.1f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [llength $inputs] [dict size $drivers] $mean]
  }
}
set macro_count [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {[dict size $macros_seen] != $macro_count} {
  error "[dict size $macros_seen] of $macro_count macros are clocked by a defined clock"
}
puts $report "End of report"
close $report
puts "clock tree report written to $::env(CHECK_REPORT)"
