source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
source $::env(ECO_MAP)
set changes [open $::env(ECO_CHANGES) w]
set touched [dict create]
set cells_before [llength [$block getInsts]]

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

# A pin leaves its net. A tie net that would be left without loads takes a
# tied pin of an unused spare of the same cluster from a tie net that keeps
# others, so that no tie cell is left driving nothing.
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  touch $net
  $net setDoNotTouch 0
  $iterm disconnect
  if {[load_count $net] == 0 && [regexp {^(spare_\w+_low)\d+$} [$net getName] -> prefix]} {
    set donor [tied_pin $prefix $net]
    set from [$donor getNet]
    touch $from
    $from setDoNotTouch 0
    [$donor getInst] setDoNotTouch 0
    $donor disconnect
    $donor connect $net
    [$donor getInst] setDoNotTouch 1
    $from setDoNotTouch 1
    puts $::changes "retied [[$donor getInst] getName]/[[$donor getMTerm] getName] from [$from getName] to [$net getName]"
  }
  $net setDoNotTouch 1
}

proc load_count {net} {
  set loads 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# a tied pin of an unused spare on another tie net of the cluster, whose net
# keeps at least one other load
proc tied_pin {prefix net} {
  foreach other [$::block getNets] {
    if {$other eq $net || ![string match ${prefix}* [$other getName]] || [load_count $other] < 2} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {![$iterm isOutputSignal] && ![dict exists $::mapped [[$iterm getInst] getName]]} {
        return $iterm
      }
    }
  }
  error "eco: no tied pin of an unused spare left for [$net getName]"
}

# The obstructions over the outputs of the spares that the change uses go
# before any routing; those of the other spares stay for a later change.
source $::env(ECO_SPARE_PINS_TCL)
set reservations [spare_reservations $block [lmap entry $eco_map {find_inst [lindex $entry 1]}]]
set windows {}
foreach reservation $reservations {
  lappend windows [lrange $reservation 3 end]
  odb::dbObstruction_destroy [lindex $reservation 0]
}
puts "eco: [llength $reservations] obstructions over [llength $eco_map] spare outputs released, [llength [$block getObstructions]] left"

# routing state of the signed-off database; fill stays where it is
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# spares onto the new gates, outputs first so that later gates find them
set mapped [dict create]
foreach entry $eco_map {
  dict set mapped [lindex $entry 1] 1
}
set new_nets [dict create]
foreach entry $eco_map {
  lassign $entry index spare master pin lane inputs
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $spare is not a $master"
  }
  set net [odb::dbNet_create $block "eco_lane${lane}_${index}_out"]
  dict set new_nets $index $net
  touch $net
  $inst setDoNotTouch 0
  [find_iterm $inst $pin] connect $net
}
foreach entry $eco_map {
  lassign $entry index spare master pin lane inputs
  set inst [find_inst $spare]
  foreach input $inputs {
    lassign $input input_pin label
    set iterm [find_iterm $inst $input_pin]
    release $iterm
    set net [source_net $label]
    touch $net
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  puts $changes "spare $spare $master gate $index lane $lane"
}

# Data inputs onto the new cones; scan data and enable pins stay. A gate that
# drove a data pin and has no load left loses its output wire, and the rest
# of the old cone stays placed and wired, so no pin floats.
set dead 0
foreach entry $eco_registers {
  lassign $entry register label
  set iterm [find_iterm [find_inst $register] D]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [source_net $label]
  touch $net
  $iterm connect $net
  puts $changes "register $register D from [$old getName] to [$net getName]"
  set loads 0
  set driver NULL
  foreach other [$old getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    if {$driver ne "NULL"} {
      puts $changes "dead [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
      incr dead
    }
    dict unset touched [$old getName]
    odb::dbNet_destroy $old
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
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
global_route -end_incremental

# Every path into the rewired registers must keep setup and hold slack with
# placement parasitics, before the detailed route. The port budgets count
# from the clock tree, as in the final report.
source $::env(ECO_NEW_PATHS_TCL)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_new_paths [lmap entry $eco_registers {lindex $entry 0}]

# Every net that the change leaves keeps its wires: they are FIXED for the
# detailed route, ROUTED again after it, and must come back shape for shape.
# None may have Metal1 or Metal2 where an obstruction was released. The nets
# with such a shape within one Metal2 pitch of a used spare's pin, which
# had to stay free before the base kept the outputs clear, are counted.
source $::env(ECO_WIRE_TYPE_TCL)
set covered [nets_in_windows $block $windows $touched]
if {[llength $covered] > 0} {
  error "eco: [llength $covered] nets have Metal1 or Metal2 over a used spare's output: [lrange $covered 0 9]"
}
set pitch [[[$block getTech] findLayer Metal2] getPitch]
set near_windows {}
foreach entry $eco_map {
  foreach iterm [[find_inst [lindex $entry 1]] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend near_windows [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
  }
}
set near [nets_in_windows $block $near_windows $touched]

set fixed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    lappend fixed $net
  }
}
set kept [fix_wires $fixed]
puts "eco: [dict size $kept] nets kept with FIXED wires, [llength $covered] over a released obstruction, [llength $near] within a Metal2 pitch of a used spare's pin"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

set changed [unfix_wires $block $kept]
foreach name $changed {
  puts $changes "changed $name"
}
if {[llength $changed] > 0} {
  error "eco: the router changed the wires of [llength $changed] nets that were FIXED"
}

# Diodes would be new cells, so an antenna violation stops the change.
set antenna [check_antennas]
if {$antenna > 0} {
  error "eco: $antenna antenna violations, and a metal-only change adds no diode"
}

set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
global_connect
check_placement -verbose

puts $changes "summary gates [llength $eco_map] registers [llength $eco_registers] dead $dead rerouted $rerouted held [dict size $kept] moved 0 cells $cells_before"
close $changes
puts "eco: [llength $eco_map] spares used, [llength $eco_registers] registers, $dead dead gates, $rerouted nets rerouted, [dict size $kept] held and none moved, cell count $cells_before unchanged"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
