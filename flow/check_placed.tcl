source $::env(SCRIPTS_DIR)/load.tcl

# the committed constraints, read afresh on the placed design
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

# legal cells and macros, every supply pin on the grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins are open, such as [lindex $open_supplies 0]"
}

# Every endpoint timed. An asynchronous input bounded by set_max_delay alone
# is reported as unconstrained here, so a port or endpoint that such a bound
# times is let through.
proc bounded {kind name} {
  if {$kind eq "ports"} {
    set paths [find_timing_paths -path_delay max -from [get_ports $name]]
  } else {
    set paths [find_timing_paths -path_delay max -to [get_pins $name]]
  }
  foreach path $paths {
    if {[string is double -strict [get_property $path slack]]} {
      return 1
    }
  }
  return 0
}
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set gaps {}
set kind ""
foreach line $lines {
  if {[regexp {input ports? missing set_input_delay} $line]} {
    set kind ports
  } elseif {[regexp {unconstrained endpoints?} $line]} {
    set kind pins
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    if {![bounded $kind $name]} {
      lappend gaps $name
    }
  } elseif {[string trim $line] ne ""} {
    set kind ""
    lappend gaps $line
  }
}
if {[llength $gaps] > 0} {
  puts [join $lines "\n"]
  error "check_setup: the constraints leave gaps, such as [lindex $gaps 0]"
}

# placed setup slack, derates and uncertainty in; the slow corner sets it
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3

# routing overflow estimate from a trial global route, not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/check_congestion.rpt
