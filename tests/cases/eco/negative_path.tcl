# The ECO's timing check must stop on a negative path: the paths into the
# loop's snapshot registers of the base partition pass the check as they are,
# and must stop it once the core clock's setup uncertainty takes half its
# period.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_NEW_PATHS_TCL)
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set registers {}
foreach pin [get_pins *snapshot*/D] {
  set name [get_full_name $pin]
  if {[regexp {snapshot\[(\d+)\]} $name -> bit] && $bit % 20 < 10} {
    lappend registers [string range $name 0 end-2]
  }
}
if {[llength $registers] != 240} {
  puts "negative-path case: [llength $registers] loop registers, 240 expected"
  exit 1
}

if {[catch {check_new_paths $registers} message]} {
  puts "negative-path case: the base failed the check: $message"
  exit 1
}
set clock [get_clocks clk_core]
set_clock_uncertainty -setup [expr {[get_property $clock period] / 2}] $clock
if {![catch {check_new_paths $registers} message]} {
  puts "negative-path case: the check passed with half the period taken"
  exit 1
}
if {![string match "eco: the worst new path misses its max delay at the slow corner by *" $message]} {
  puts "negative-path case: the check stopped for another reason: $message"
  exit 1
}
puts "negative-path case: stopped as expected, $message"
