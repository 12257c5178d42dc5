# routed slack by the committed constraints at each corner
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  puts "setup $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  puts "hold $corner"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
