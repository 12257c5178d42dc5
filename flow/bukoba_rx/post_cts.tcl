# Port budgets count from the mean arrival at the registers, which exists
# only now that the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partitions' models time their inputs against the whole period, but
# the top may use only its side of each port budget. Repair aims 0.4 ns
# inside it, because extraction at the slow corner adds about 0.3 ns over
# these estimates on the long reset wire to the west partitions.
set top_side [expr {[mean_clock_arrival clk_core slow] + $::env(PARTITION_BUDGET) - 0.4}]
set budgeted {}
foreach pin [get_pins -of_objects [get_cells u_dec*] -filter "direction == input"] {
  if {![regexp {/(clk_core|scan_en|test_mode|scan_in\[[0-9]+\])$} [get_full_name $pin]]} {
    lappend budgeted $pin
  }
}
set_max_delay $top_side -to $budgeted

# The same holds from each partition output: the path from the pin to its end
# in the top may take the budget less the margin, counted as flat timing
# counts it from the mean arrival. A clock gate at the end, whose clock comes
# early, leaves the top less of it.
set mean [mean_clock_arrival clk_core slow]
foreach pin [get_pins -of_objects [get_cells u_dec*] -filter "direction == output"] {
  set name [get_full_name $pin]
  if {[regexp {/scan_out\[[0-9]+\]$} $name]} {
    continue
  }
  set paths [find_timing_paths -through $pin -path_delay max]
  if {[llength $paths] == 0} {
    continue
  }
  set arrival ""
  foreach point [get_property [lindex $paths 0] points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq ""} {
    error "post_cts: no arrival at $name"
  }
  set_max_delay [expr {$arrival + $::env(PARTITION_BUDGET) - 0.4 - $mean}] -through $pin
}

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
