source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_ODB)
read_sdc $::env(ECO_TIMING_SDC)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_TIMING_SPEF)

# the loop's scaled minima: bits 0 to 9 of each row group's snapshot
set loop_pins {}
foreach pin [get_pins *snapshot*/D] {
  if {[regexp {snapshot\[(\d+)\]} [get_full_name $pin] -> bit] && $bit % 20 < 10} {
    lappend loop_pins $pin
  }
}
if {[llength $loop_pins] != 240} {
  error "timing: [llength $loop_pins] loop endpoints, 240 expected"
}

foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -to $loop_pins] 0]
  puts [format "loop %s %s %.4f" $delay $corner [get_property $path slack]]
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
  puts [format "worst %s %s %.4f" $delay $corner [get_property $path slack]]
}
report_checks -path_delay max -scenes slow -to $loop_pins -digits 3

# routed length of the ECO's new nets
set lengths {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match eco_lane*_out [$net getName]]} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "timing: [$net getName] is not routed"
    }
    lappend lengths [ord::dbu_to_microns [$wire getLength]]
  }
}
if {[llength $lengths] > 0} {
  set lengths [lsort -real $lengths]
  puts [format "new nets %d, %.0f um, median %.1f um, longest %.1f um" [llength $lengths] \
    [tcl::mathop::+ {*}$lengths] [lindex $lengths [expr {[llength $lengths] / 2}]] [lindex $lengths end]]
}
