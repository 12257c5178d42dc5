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

# every endpoint timed
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "check_setup: the constraints leave gaps"
}

# placed setup slack, derates and uncertainty in; the slow corner sets it
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3

# routing overflow estimate from a trial global route, not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/check_congestion.rpt
