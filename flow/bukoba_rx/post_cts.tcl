# The tree builder keeps its own cells to the cells' fanout limit of 8 but
# not the clock port, which drove nine cells on clk_apb in one build. The
# surplus goes behind one buffer at the loads that lie closest together, and
# the repair below takes up the delay that it adds to their branches.
set fanout_limit 8
foreach clock_port {clk_core clk_fe clk_apb} {
  set port_net [get_nets -of_objects [get_ports $clock_port]]
  set loads [get_pins -of_objects $port_net -filter "direction == input"]
  set moved [expr {[llength $loads] - $fanout_limit + 1}]
  if {$moved <= 1} {
    continue
  }

  set places {}
  foreach load $loads {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
    lappend places [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] [get_full_name $load]]
  }

  set places [lsort -real -index 0 $places]
  set best ""
  for {set first 0} {$first + $moved <= [llength $places]} {incr first} {
    set group [lrange $places $first [expr {$first + $moved - 1}]]
    set xs [lmap load $group { lindex $load 0 }]
    set ys [lmap load $group { lindex $load 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$best eq "" || $span < $best} {
      set best $span
      set chosen $group
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $chosen { lindex $load 0 }]] / $moved}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $chosen { lindex $load 1 }]] / $moved}]
  insert_buffer -load_pins [get_pins [lmap load $chosen { lindex $load 2 }]] -buffer_cell sg13g2_buf_4 \
    -location [list $x $y] -buffer_name clock_split_$clock_port -net_name clock_split_$clock_port
  puts [format "clock port %s: %d of %d loads behind a buffer at (%.2f %.2f)" $clock_port $moved [llength $loads] $x $y]
}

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
# these estimates on the long reset wire to the west partitions. The bound
# ends at the model's setup check, which adds the pin's clock arrival and
# the model's negative setup, so it leaves the top more than its side and
# flat timing holds the inputs to the budget.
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
