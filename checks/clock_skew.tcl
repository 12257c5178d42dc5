set corner $::env(SKEW_CORNER)

proc refuse {message} {
  puts "FAIL $message"
  puts "clock skew $::corner: FAIL"
  exit 1
}

# inputs
set inputs {}
foreach key {SKEW_TOP_NETLIST SKEW_PARTITION_NETLIST SKEW_TOP_SPEF SKEW_PARTITION_SPEF SKEW_SDC} {
  set path [expr {[info exists ::env($key)] ? $::env($key) : ""}]
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    refuse "input: $key names no readable file ($path)"
  }
  dict set inputs $key $path
}
if {![info exists ::env(SKEW_LIBS)] || [llength $::env(SKEW_LIBS)] == 0} {
  refuse "input: no Liberty files given"
}
set bound [expr {[info exists ::env(SKEW_BOUND)] ? $::env(SKEW_BOUND) : ""}]
if {![string is double -strict $bound] || $bound <= 0} {
  refuse "input: no bound given ($bound)"
}

foreach lib $::env(SKEW_LIBS) {
  if {![file isfile $lib] || [catch { read_liberty $lib } error]} {
    refuse "input: cannot read $lib"
  }
}
foreach key {SKEW_PARTITION_NETLIST SKEW_TOP_NETLIST} {
  if {[catch { read_verilog [dict get $inputs $key] } error]} {
    refuse "input: cannot read [dict get $inputs $key]: $error"
  }
}
if {[catch { link_design bukoba_rx } error]} {
  refuse "input: cannot link bukoba_rx: $error"
}

set partitions [lsort [lmap cell [get_cells -quiet u_dec*] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  refuse "input: found [llength $partitions] partition copies ($partitions), expected 4"
}

# parasitics of each level, the partition's once for every copy
set top_spef [dict get $inputs SKEW_TOP_SPEF]
set partition_spef [dict get $inputs SKEW_PARTITION_SPEF]
if {[catch { read_spef $top_spef } error]} {
  refuse "input: cannot read $top_spef: $error"
}
foreach instance $partitions {
  if {[catch { read_spef -path $instance $partition_spef } error]} {
    refuse "input: cannot read $partition_spef for $instance: $error"
  }
}

# The mean-arrival helper that the constraints source measures the tree only
# once it is marked as built.
set ::clock_tree_built 1
set sdc [dict get $inputs SKEW_SDC]
if {[catch { read_sdc $sdc } error]} {
  refuse "input: cannot read $sdc: $error"
}
set_propagated_clock [all_clocks]

puts "clock skew: corner $corner, constraints $sdc"
puts "top netlist [dict get $inputs SKEW_TOP_NETLIST], parasitics $top_spef"
puts "partition netlist [dict get $inputs SKEW_PARTITION_NETLIST], parasitics $partition_spef in [join $partitions {, }]"
set failures 0

# Every driver that has a load must be annotated, so that a SPEF of another
# layout or read at the wrong path fails here. Tie cells and pins that drive
# nothing are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  if {[get_property $driver is_port] == 0 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "FAIL parasitics: [llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
  incr failures
} else {
  puts "PASS parasitics: every loaded driver annotated"
}

# Arrival at a sink is taken midway between its early and late arrival, as
# the mean arrival of the port budgets is, so the derates cancel.
set order [list "top registers" "top SRAMs"]
foreach instance $partitions {
  lappend order "$instance SRAMs"
}
foreach instance $partitions {
  lappend order "$instance registers"
}
set reached {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set sinks [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  set others [llength [concat [all_registers -clock_pins -fall_clock $clock] [all_registers -clock_pins -clock $clock -level_sensitive]]]
  puts "$name: period [format %.3f $period] ns, [llength $sinks] sinks on the rising edge"
  if {[llength $sinks] == 0} {
    puts "FAIL $name: no sinks"
    incr failures
    continue
  }
  if {$others > 0} {
    puts "FAIL $name: $others sinks on the falling edge or level-sensitive, not measured"
    incr failures
  }

  set groups {}
  set unclocked {}
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    set clocks [lmap other [get_property $pin clocks] { get_name $other }]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$clocks ne [list $name] || ![string is double -strict $early] || ![string is double -strict $late]
        || $early < 0 || $late >= $period} {
      lappend unclocked $pin_name
      continue
    }
    set level top
    regexp {^(u_dec[0-9]+)/} $pin_name -> level
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "SRAMs" : "registers"}]
    dict lappend groups "$level $kind" [expr {($early + $late) / 2}]
    dict set reached "$level $kind" 1
  }
  if {[llength $unclocked] > 0} {
    puts "FAIL $name: [llength $unclocked] sinks without a single arrival of this clock, such as [lindex $unclocked 0]"
    incr failures
  }
  if {![dict exists $groups "top registers"]} {
    puts "FAIL $name: no registers of the top, so no reference for the offsets"
    incr failures
    continue
  }

  # insertion delay by group, offsets from the mean of the top's registers
  set reference [expr {[tcl::mathop::+ {*}[dict get $groups "top registers"]] / [llength [dict get $groups "top registers"]]}]
  puts [format "%-8s %-18s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max spread offset]
  set all {}
  set means {}
  foreach group $order {
    if {![dict exists $groups $group]} continue
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $group $mean
    lappend all {*}$times
    puts [format "%-8s %-18s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f" $name $group [llength $times] $low $mean $high [expr {$high - $low}] [expr {$mean - $reference}]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "%-8s %-18s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f" $name "all sinks" [llength $all] $low $mean $high [expr {$high - $low}] [expr {$mean - $reference}]]
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "%-8s %-18s %6d %8.3f %8s %8.3f %8.3f" $name "group means" [dict size $means] $low - $high [expr {$high - $low}]]

  # register mean of each partition copy against the top's
  foreach instance $partitions {
    if {![dict exists $means "$instance registers"]} continue
    set offset [expr {[dict get $means "$instance registers"] - $reference}]
    set ok [expr {abs($offset) <= $bound}]
    puts [format "%s %s %s: offset %+.3f ns from the top's registers, bound %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $name $instance $offset $bound]
    incr failures [expr {!$ok}]
  }
}

# every partition copy must be reached by some clock at both kinds of sink
foreach instance $partitions {
  foreach kind {registers SRAMs} {
    if {![dict exists $reached "$instance $kind"]} {
      puts "FAIL $instance: no clocked $kind"
      incr failures
    }
  }
}

puts "clock skew $corner: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
