source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)
set reach [ord::microns_to_dbu $::env(ECO_SPARE_REACH)]
set changes [open $::env(ECO_CHANGES) w]
set touched [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# net of a source label from the cone file
proc source_net {label} {
  lassign $label kind name pin
  switch $kind {
    reg - cell {
      set net [[find_iterm [find_inst $name] $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    new {
      return [dict get $::new_nets $name]
    }
    default {
      error "eco: cannot take a source $label"
    }
  }
}

proc source_place {label} {
  lassign $label kind name
  if {$kind eq "new"} {
    return [dict get $::new_places $name]
  }
  if {$kind in {reg cell}} {
    return [center [find_inst $name]]
  }
  return {}
}

proc lane_of {name} {
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    error "eco: $name is not in a lane"
  }
  return $lane
}

# routing state of the signed-off database, rows freed of fill cells
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# unused spare gates of each lane and master
set free_spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_lane(\d+)_\d+_\d+$} $name -> lane]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_lane*_low* [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free_spares "$lane [[$inst getMaster] getName]" $inst
  }
}

# New gates, inputs first. Each takes the nearest unused spare of its
# master in its lane within reach of the middle of the registers that it
# feeds and of its inputs, and otherwise a new cell at that middle.
set new_nets [dict create]
set new_places [dict create]
set new_cells {}
set added_loads [dict create]
set spare_count 0
foreach gate $eco_gates {
  lassign $gate index master_name out_pin inputs feeds
  set lane [lane_of [lindex $feeds 0]]
  foreach register $feeds {
    if {[lane_of $register] != $lane} {
      error "eco: gate $index feeds more than one lane"
    }
  }

  set points {}
  foreach register $feeds {
    lappend points [center [find_inst $register]]
  }
  foreach input $inputs {
    set point [source_place [lindex $input 1]]
    if {$point ne ""} {
      lappend points $point
    }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]

  set chosen NULL
  set best ""
  set candidates {}
  if {[dict exists $free_spares "$lane $master_name"]} {
    set candidates [dict get $free_spares "$lane $master_name"]
  }
  foreach spare $candidates {
    lassign [center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $spare
    }
  }

  set net [odb::dbNet_create $block "eco_lane${lane}_${index}_out"]
  dict set new_nets $index $net
  touch $net
  if {$chosen ne "NULL" && $best <= $reach} {
    dict set free_spares "$lane $master_name" [lsearch -all -inline -not -exact $candidates $chosen]
    set inst $chosen
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie_net [$iterm getNet]
        touch $tie_net
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch 1
      }
    }
    dict set new_places $index [center $inst]
    incr spare_count
    puts $changes [format "spare %s %s gate %d lane %d, %.1f um from its place" \
      [$inst getName] $master_name $index $lane [ord::dbu_to_microns $best]]
  } else {
    if {$chosen eq "NULL"} {
      set reason "no unused $master_name spare in lane $lane"
    } else {
      set reason [format "nearest unused spare %s is %.1f um away" [$chosen getName] [ord::dbu_to_microns $best]]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_lane${lane}_${index}"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict set new_places $index [list $x $y]
    puts $changes [format "added %s %s gate %d lane %d, %s" [$inst getName] $master_name $index $lane $reason]
  }

  [find_iterm $inst $out_pin] connect $net
  foreach input $inputs {
    lassign $input pin label
    set source [source_net $label]
    touch $source
    set iterm [find_iterm $inst $pin]
    $iterm connect $source
    if {[lindex $label 0] ne "new"} {
      dict lappend added_loads [$source getName] $iterm
    }
  }
}

# Data inputs onto the new cones. The scan data and enable pins of the scan
# flops stay as they are.
set old_nets {}
foreach entry $eco_registers {
  lassign $entry register label
  set iterm [find_iterm [find_inst $register] D]
  set old [$iterm getNet]
  touch $old
  if {[lsearch -exact $old_nets [$old getName]] < 0} {
    lappend old_nets [$old getName]
  }
  $iterm disconnect
  set net [source_net $label]
  touch $net
  $iterm connect $net
  puts $changes "register $register D from [$old getName] to [$net getName]"
}

# Sweep the old cones back from the data inputs: a gate goes once nothing
# reads its output. Registers, clock gates, SRAMs, ties, spares and port
# buffers stay.
proc kept {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^spare_|^input\d+$|^output\d+$|^port_buffer_} $name]
    || [regexp {^sg13g2_(s?df|s?lgcp|dl[hl]|tie)|^RM_} $master]}]
}

set removed_count 0
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  touch $net
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [kept $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  puts $changes "removed [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  incr removed_count
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $pending $input] < 0} {
      lappend pending $input
    }
  }
}

# Existing nets take the new loads on top of their own. Where that passes
# the cells' fanout limit, the new loads move behind buffers placed among
# them, a level at a time, until the net is within the limit.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set fanout_limit $::env(ECO_MAX_FANOUT)
if {![string is integer -strict $fanout_limit]} {
  error "eco: no fanout limit"
}
set buffer_master [$db findMaster $::env(ECO_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "eco: no master $::env(ECO_BUFFER)"
}
set buffer_count 0
foreach name [lsort [dict keys $added_loads]] {
  set net [$block findNet $name]
  set loads [dict get $added_loads $name]
  while {[load_count $net] > $fanout_limit} {
    if {[llength $loads] < 2} {
      error "eco: $name has [load_count $net] loads of its own, over the limit of $fanout_limit"
    }
    set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [center [$iterm getInst]] 0] }]]
    set loads [lmap entry $loads { lindex $entry 0 }]
    set groups [expr {max(1, ([llength $loads] + $fanout_limit - 1) / $fanout_limit)}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set buffers {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set points [lmap iterm $group { center [$iterm getInst] }]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
      set buffer [odb::dbInst_create $block $buffer_master "eco_buffer$buffer_count"]
      set output [odb::dbNet_create $block "eco_buffer${buffer_count}_out"]
      incr buffer_count
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend new_cells $buffer
      touch $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [find_iterm $buffer X] connect $output
      [find_iterm $buffer A] connect $net
      lappend buffers [find_iterm $buffer A]
      puts $changes "added [$buffer getName] $::env(ECO_BUFFER) for [llength $group] new loads of $name"
    }
    set loads $buffers
  }
}

# Legalize the new cells alone: every other cell is locked for the run and
# set back afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $changes [format "placed %s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# new wires for every touched net
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "rerouted $name"
  incr rerouted
}
global_connect
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# antenna repair, with another detailed route where it found any
set antenna_rounds 0
while {[check_antennas] > 0} {
  if {[incr antenna_rounds] > 3} {
    error "eco: antenna violations left after three repairs"
  }
  repair_antennas
  detailed_route {*}$route_args
}

set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations > 0} {
  error "eco: $violations routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts $changes "summary gates [llength $eco_gates] spares $spare_count buffers $buffer_count added [llength $new_cells] removed $removed_count registers [llength $eco_registers] rerouted $rerouted antenna_rounds $antenna_rounds"
close $changes
puts "eco: [llength $eco_gates] gates, $spare_count on spares, [llength $new_cells] new cells ($buffer_count buffers), $removed_count removed, [llength $eco_registers] registers, $rerouted nets rerouted, $antenna_rounds antenna rounds"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
