set corner $::env(WINDOW_CORNER)

proc refuse {message} {
  puts "FAIL $message"
  puts "scan enable window $::corner: FAIL"
  exit 1
}

# inputs
set inputs {}
foreach key {WINDOW_TOP_NETLIST WINDOW_PARTITION_NETLIST WINDOW_TOP_SPEF WINDOW_PARTITION_SPEF WINDOW_SDC} {
  set path [expr {[info exists ::env($key)] ? $::env($key) : ""}]
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    refuse "input: $key names no readable file ($path)"
  }
  dict set inputs $key $path
}
set out_dir [expr {[info exists ::env(WINDOW_DIR)] ? $::env(WINDOW_DIR) : ""}]
if {$out_dir eq "" || ![file isdirectory $out_dir]} {
  refuse "input: no output folder given ($out_dir)"
}
if {![info exists ::env(WINDOW_LIBS)] || [llength $::env(WINDOW_LIBS)] == 0} {
  refuse "input: no Liberty files given"
}

foreach lib $::env(WINDOW_LIBS) {
  if {![file isfile $lib] || [catch { read_liberty $lib } error]} {
    refuse "input: cannot read $lib"
  }
}
foreach key {WINDOW_PARTITION_NETLIST WINDOW_TOP_NETLIST} {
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
set levels [concat top $partitions]

# parasitics of each level, the partition's once for every copy
set top_spef [dict get $inputs WINDOW_TOP_SPEF]
set partition_spef [dict get $inputs WINDOW_PARTITION_SPEF]
if {[catch { read_spef $top_spef } error]} {
  refuse "input: cannot read $top_spef: $error"
}
foreach instance $partitions {
  if {[catch { read_spef -path $instance $partition_spef } error]} {
    refuse "input: cannot read $partition_spef for $instance: $error"
  }
}

# Only the clocks, their uncertainty, the port driver and the derates are
# taken from the shift constraints. Their case analysis and port delays would
# hold the enable still, and their hold exceptions on the crossing receivers
# would drop checks that the enable's change needs.
set sdc [dict get $inputs WINDOW_SDC]
set kept {create_clock 0 set_clock_uncertainty 0 set_driving_cell 0 set_timing_derate 0}
set lines {}
if {[catch { open $sdc } file]} {
  refuse "input: cannot read $sdc: $file"
}
foreach line [split [read $file] "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {[dict exists $kept $command]} {
    dict incr kept $command
    lappend lines $line
  }
}
close $file
dict for {command count} $kept {
  if {$count == 0} {
    refuse "input: $sdc has no $command"
  }
}
set window_sdc [file join $out_dir $corner.sdc]
set file [open $window_sdc w]
puts $file [join $lines "\n"]
close $file
if {[catch { read_sdc $window_sdc } error]} {
  refuse "input: cannot read $window_sdc: $error"
}
set_propagated_clock [all_clocks]

# every clock port runs at the tester's one period and phase
set shift_clocks {clk_core clk_fe clk_apb}
set period ""
foreach name $shift_clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq "" || [lmap source [get_property $clock sources] { get_full_name $source }] ne [list $name]} {
    refuse "input: $sdc gives no clock $name on its port"
  }
  set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
  set clock_period [get_property $clock period]
  if {$period eq ""} {
    set period $clock_period
    set fall [lindex $waveform 1]
  }
  if {abs($clock_period - $period) > 1e-6 || abs([lindex $waveform 0]) > 1e-6 || abs([lindex $waveform 1] - $fall) > 1e-6} {
    refuse "input: $name runs at $clock_period ns with edges $waveform, not with [lindex $shift_clocks 0] ($period ns, fall at $fall ns)"
  }
  dict set falls $name $fall
}

puts [format "scan enable window: corner %s, shift clocks %.3f ns, the enable changes at their falling edge %.3f ns after the rising edge" $corner $period $fall]
puts "constraints [join [dict keys $kept] {, }] from $sdc"
puts "top netlist [dict get $inputs WINDOW_TOP_NETLIST], parasitics $top_spef"
puts "partition netlist [dict get $inputs WINDOW_PARTITION_NETLIST], parasitics $partition_spef in [join $partitions {, }]"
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

# Expected scan enable loads: every instance of a kit cell with a scan enable
# pin (scan flops and scan clock gates), counted in the netlist files and
# found in the linked design.
set scan_cells {}
foreach cell [get_lib_cells */*] {
  if {"SCE" in [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]} {
    lappend scan_cells [get_name $cell]
  }
}
if {[llength $scan_cells] == 0} {
  refuse "input: no cell of the Liberty files has a scan enable pin"
}
foreach key {WINDOW_TOP_NETLIST WINDOW_PARTITION_NETLIST} {
  set count 0
  set modules 0
  set file [open [dict get $inputs $key]]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
    }
    set first [lindex [split [string trim $line]] 0]
    if {$first ni $scan_cells} continue
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $line]} {
      close $file
      refuse "input: cannot parse the instance line '[string trim $line]' of [dict get $inputs $key]"
    }
    incr count
  }
  close $file
  if {$modules != 1} {
    refuse "input: [dict get $inputs $key] holds $modules modules, expected 1"
  }
  dict set netlist_count $key $count
}
set expected_count [expr {[dict get $netlist_count WINDOW_TOP_NETLIST] + [llength $partitions] * [dict get $netlist_count WINDOW_PARTITION_NETLIST]}]
set expected {}
foreach pin [get_pins -hierarchical */SCE] {
  if {[get_property $pin is_hierarchical]} continue
  if {[get_property [get_property $pin instance] ref_name] ni $scan_cells} continue
  dict set expected [get_full_name $pin] 1
}
puts "scan_en: [dict size $expected] scan enable pins in the design, $expected_count instances in the netlists ([dict get $netlist_count WINDOW_TOP_NETLIST] top, [dict get $netlist_count WINDOW_PARTITION_NETLIST] a partition)"
if {[dict size $expected] != $expected_count || $expected_count == 0} {
  refuse "scan_en: the linked design and the netlist files disagree on the scan enable pins"
}

# Gates that a port's network reaches through buffers and inverters, across
# the partition pins; diodes are left out.
proc network_gates {port} {
  set gates {}
  set drivers [list [get_ports $port]]
  set seen {}
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
        if {[get_property $pin is_hierarchical]} {
          lappend loads {*}[get_fanout -from $pin -pin_levels 1]
        } else {
          lappend loads $pin
        }
      }
      foreach pin $loads {
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [get_property $pin is_hierarchical] || [get_property $pin is_port]
            || [get_property $pin direction] ne "input"} continue
        dict set seen $name 1
        set cell [get_property $pin instance]
        set lib_cell [get_lib_cells -of_objects $cell]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] == 0} continue
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend next {*}$outputs
        } else {
          lappend gates [list $name [get_name $lib_cell]]
        }
      }
    }
    set drivers $next
  }
  return $gates
}

proc level_of {name} {
  set level top
  regexp {^(u_dec[0-9]+)/} $name -> level
  return $level
}

proc load_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set lib_cell [get_lib_cells -of_objects [get_property $pin instance]]
  if {[get_property $lib_cell is_memory]} {
    return SRAM
  }
  if {[get_property $lib_cell is_clock_gate]} {
    return "clock gate"
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  return other
}

# Late and early path of every load that a port reaches, from its change at
# the falling edge of each shift clock to the next and the last rising edge
# of the load's own clock. Arrivals count from that falling edge.
proc measure {port} {
  global falls
  set path_limit 1000000
  set loads {}
  foreach side {max min} key {late early} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      refuse "$port: $path_limit $side paths or more, the list may be cut off"
    }
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set pin [get_full_name $endpoint]
      set launch [get_name [get_property $end startpoint_clock]]
      if {[get_full_name [get_property $end startpoint]] ne $port || ![dict exists $falls $launch]} {
        refuse "$port: path to $pin starts at [get_full_name [get_property $end startpoint]] on $launch"
      }
      set arrival [expr {[get_property $end arrival] - [dict get $falls $launch]}]
      set slack [get_property $end slack]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] || $arrival < 0} {
        refuse "$port: no arrival after the falling edge at $pin ($arrival, slack $slack)"
      }
      dict set loads $pin $key [list $arrival $slack]
      if {![dict exists $loads $pin kind]} {
        dict set loads $pin kind [load_kind $endpoint]
        dict set loads $pin clock [get_name [get_property $end endpoint_clock]]
      }
    }
  }
  return $loads
}

# arrival at a partition pin, read at the loads inside it
proc pin_arrival {port instance} {
  global falls
  set fall [lindex [dict values $falls] 0]
  set late ""
  set early ""
  foreach pin [get_fanout -from [get_pins $instance/$port] -pin_levels 1] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set max [get_property $pin arrival_max]
    set min [get_property $pin arrival_min]
    if {![string is double -strict $max] || ![string is double -strict $min]} continue
    set late [expr {$late eq "" ? $max : max($late, $max)}]
    set early [expr {$early eq "" ? $min : min($early, $min)}]
  }
  if {$late eq ""} {
    return {- -}
  }
  return [list [format %.3f [expr {$late - $fall}]] [format %.3f [expr {$early - $fall}]]]
}

# One row a level and one for the whole block. Every level must have loads,
# every load a setup and a hold check, and no slack may be negative.
proc judge {port loads failures} {
  global levels
  set rows {}
  set one_sided {}
  dict for {pin checks} $loads {
    if {![dict exists $checks late] || ![dict exists $checks early]} {
      lappend one_sided $pin
      continue
    }
    lassign [dict get $checks late] late setup
    lassign [dict get $checks early] early hold
    foreach row [list [level_of $pin] all] {
      if {![dict exists $rows $row]} {
        dict set rows $row [dict create count 0 late $late slowest $pin early $early setup $setup setup_pin $pin hold $hold hold_pin $pin]
      }
      set stats [dict get $rows $row]
      dict incr stats count
      if {$late > [dict get $stats late]} {
        dict set stats late $late
        dict set stats slowest $pin
      }
      if {$early < [dict get $stats early]} {
        dict set stats early $early
      }
      if {$setup < [dict get $stats setup]} {
        dict set stats setup $setup
        dict set stats setup_pin $pin
      }
      if {$hold < [dict get $stats hold]} {
        dict set stats hold $hold
        dict set stats hold_pin $pin
      }
      dict set rows $row $stats
    }
  }
  if {[llength $one_sided] > 0} {
    puts "FAIL $port: [llength $one_sided] loads with only one of setup and hold, such as [lindex $one_sided 0]"
    incr failures
  }

  puts [format "%-9s %-6s %6s %8s %8s %8s %8s %8s %8s  %s" port level loads "pin late" "pin early" latest earliest setup hold "slowest load"]
  foreach row [concat $levels all] {
    set at_pin {- -}
    if {[string match u_dec* $row]} {
      set at_pin [pin_arrival $port $row]
      if {$at_pin eq {- -}} {
        puts "FAIL $port $row: no arrival at the partition pin"
        incr failures
      }
    }
    if {![dict exists $rows $row]} {
      puts [format "%-9s %-6s %6d %8s %8s %8s %8s %8s %8s  %s" $port $row 0 {*}$at_pin - - - - -]
      continue
    }
    set stats [dict get $rows $row]
    puts [format "%-9s %-6s %6d %8s %8s %8.3f %8.3f %8.3f %8.3f  %s" $port $row [dict get $stats count] {*}$at_pin \
      [dict get $stats late] [dict get $stats early] [dict get $stats setup] [dict get $stats hold] [dict get $stats slowest]]
  }
  foreach row $levels {
    if {![dict exists $rows $row]} {
      puts "FAIL $port $row: no load reached"
      incr failures
      continue
    }
    foreach check {setup hold} {
      set slack [dict get $rows $row $check]
      if {$slack < 0} {
        puts [format "FAIL %s %s: %s slack %.3f ns at %s" $port $row $check $slack [dict get $rows $row ${check}_pin]]
        incr failures
      }
    }
  }
  if {[dict exists $rows all]} {
    set stats [dict get $rows all]
    puts [format "%s %s: %d loads, least setup slack %.3f ns at %s, least hold slack %.3f ns at %s" \
      [expr {$failures ? "FAIL" : "PASS"}] $port [dict get $stats count] \
      [dict get $stats setup] [dict get $stats setup_pin] [dict get $stats hold] [dict get $stats hold_pin]]
  }
  return $failures
}

# scan enable, with test_mode held high as in shift
set_case_analysis 1 [get_ports test_mode]
foreach name $shift_clocks {
  set_input_delay 0.0 -clock $name -clock_fall -add_delay [get_ports scan_en]
}
set scan_loads [measure scan_en]
set unreached {}
foreach pin [dict keys $expected] {
  if {![dict exists $scan_loads $pin]} {
    lappend unreached $pin
  }
}
set others [expr {[dict size $scan_loads] - [dict size $expected] + [llength $unreached]}]
puts "scan_en: [expr {[dict size $expected] - [llength $unreached]}] of [dict size $expected] scan enable pins reached, $others other loads"
set scan_failures 0
if {[llength $unreached] > 0} {
  puts "FAIL scan_en: [llength $unreached] of the loads cannot be reached, such as [lindex $unreached 0]"
  incr scan_failures
}

# the chains of every shift clock must be timed against their own clock
set domains {}
dict for {pin checks} $scan_loads {
  dict incr domains [dict get $checks clock]
}
puts "scan_en: loads by capturing clock, [join [lmap name $shift_clocks { format "%s %d" $name [expr {[dict exists $domains $name] ? [dict get $domains $name] : 0}] }] {, }]"
foreach name $shift_clocks {
  if {![dict exists $domains $name]} {
    puts "FAIL scan_en: no load captured by $name"
    incr scan_failures
  }
}
incr failures [judge scan_en $scan_loads $scan_failures]
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 3
report_checks -from [get_ports scan_en] -path_delay min -fields {fanout cap slew} -digits 3

# test_mode, with scan_en free as well, so that both its shift and its
# capture paths are timed
unset_case_analysis [get_ports test_mode]
foreach name $shift_clocks {
  set_input_delay 0.0 -clock $name -clock_fall -add_delay [get_ports test_mode]
}
set gates [network_gates test_mode]
foreach level $levels {
  set found {}
  foreach gate $gates {
    lassign $gate pin lib_cell
    if {[level_of $pin] eq $level} {
      lappend found "$pin ($lib_cell)"
    }
  }
  puts "test_mode gates $level: [llength $found], [join $found {, }]"
}
set test_loads [measure test_mode]
set kinds {}
dict for {pin checks} $test_loads {
  dict incr kinds "[level_of $pin] [dict get $checks kind]"
}
foreach level $levels {
  set found {}
  foreach kind {register "clock gate" SRAM port other} {
    if {[dict exists $kinds "$level $kind"]} {
      lappend found "[dict get $kinds "$level $kind"] $kind"
    }
  }
  puts "test_mode loads $level: [expr {[llength $found] ? [join $found {, }] : "none"}]"
}
set test_failures 0
if {[llength $gates] == 0 || [dict size $test_loads] == 0} {
  puts "FAIL test_mode: reaches [llength $gates] gates and [dict size $test_loads] timed loads"
  incr test_failures
}
incr failures [judge test_mode $test_loads $test_failures]
report_checks -from [get_ports test_mode] -path_delay max -fields {fanout cap slew} -digits 3
report_checks -from [get_ports test_mode] -path_delay min -fields {fanout cap slew} -digits 3

puts "scan enable window $corner: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
