# The partition's distribution networks as the routed layout holds them: the
# scan enable and reset trees and the tie-offs must stand as the flow built
# them, under dont_touch and within the fanout limit, and reach every pin
# that they serve. Timing figures are reported, not judged.
foreach lib $::env(NETWORKS_LIBS) {
  read_liberty $lib
}
read_db $::env(NETWORKS_ODB)
set block [ord::get_db_block]
set fanout_limit 8
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# a bad layout for the check's own case: one leaf net of the scan enable
# tree gets a buffer as the repair would insert it
if {[info exists ::env(NETWORKS_CASE)] && $::env(NETWORKS_CASE) eq "buffer"} {
  set leaf [$block findNet scan_en_even_tree0_0_net]
  $leaf setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] rebuffer_case]
  set moved [odb::dbNet_create $block rebuffer_case_net]
  foreach iterm [lrange [sinks $leaf] 0 3] {
    $iterm disconnect
    $iterm connect $moved
  }
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $moved
  puts "case: rebuffer_case takes 4 loads of scan_en_even_tree0_0_net"
}

# walk a tree from its root; cells named for the network are its own, any
# other buffer or inverter under a repair name stands where it should not
proc network_walk {net prefix parity} {
  global fanout_limit
  if {![$net isDoNotTouch]} {
    fail "[$net getName] is not dont_touch"
  }
  set loads [sinks $net]
  if {[llength $loads] > $fanout_limit} {
    fail "[$net getName] drives [llength $loads] loads"
  }
  set reached {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match "${prefix}_*tree*" $name]} {
      if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
      set reached [concat $reached [network_walk [output_net $inst] $prefix $next]]
    } elseif {[regexp {^(rebuffer|split|wire|fanout|max_length|load_slew|hold|input|output)} $name]
              && [regexp {^sg13g2_(buf|inv|dly)} $master]} {
      fail "$name ($master) stands in the $prefix network"
    } else {
      lappend reached [list $iterm $parity]
    }
  }
  return $reached
}

# scan enable, from behind the port buffer
set scan_net [[$block findBTerm scan_en] getNet]
set port_loads [sinks $scan_net]
if {[llength $port_loads] == 1} {
  set scan_net [output_net [[lindex $port_loads 0] getInst]]
}
set scan_reached [network_walk $scan_net scan_en 0]
set scan_pins 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL"} {
    incr scan_pins
  }
}
set good 0
foreach load $scan_reached {
  lassign $load iterm parity
  if {[[$iterm getMTerm] getName] ne "SCE"} {
    fail "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  } elseif {$parity} {
    fail "scan_en reaches [[$iterm getInst] getName]/SCE inverted"
  } else {
    incr good
  }
}
if {$good != $scan_pins} {
  fail "scan_en reaches $good of $scan_pins scan enable pins"
}
puts "scan_en: $good of $scan_pins scan enable pins"

# registered reset, both polarities from the register
set reset_reached [network_walk [$block findNet rst] rst 0]
set polarity {0 0}
foreach load $reset_reached {
  lset polarity [lindex $load 1] [expr {[lindex $polarity [lindex $load 1]] + 1}]
}
puts "rst: [lindex $polarity 0] loads direct, [lindex $polarity 1] inverted"
if {[llength $reset_reached] == 0} {
  fail "rst reaches no load"
}

# tie-offs outside the spares, and every RESET_B held high
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr ties
  if {![$inst isDoNotTouch]} {
    fail "[$inst getName] is not dont_touch"
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [sinks $net]] == 0} {
    fail "[$inst getName] drives nothing"
  } elseif {[llength [sinks $net]] > $fanout_limit} {
    fail "[$inst getName] drives [llength [sinks $net]] pins"
  }
}
set held 0
set registers 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
    incr held
  }
}
if {$held != $registers} {
  fail "RESET_B held high at $held of $registers registers"
}
puts "ties: $ties tie cells, RESET_B held high at $held of $registers registers"

# figures at this corner from the extracted layout
read_sdc $::env(NETWORKS_SDC)
read_spef $::env(NETWORKS_SPEF)
set_propagated_clock [all_clocks]
set corner $::env(NETWORKS_CORNER)
# the scan enable from the pin to its slowest load at the slow corner and to
# its fastest at the fast one, with the case analysis taken off
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set scan_pins [get_pins -hierarchical */SCE]
if {$corner eq "slow"} {
  set port_arrival [get_property [get_ports scan_en] arrival_max]
  set edge 0
  foreach pin $scan_pins {
    set arrival [get_property $pin arrival_max]
    if {$arrival > $edge} {
      set edge $arrival
      set edge_pin [get_full_name $pin]
    }
  }
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -hierarchical scan_en_*tree*] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "scan_en $corner: %.3f ns from the pin to the slowest load %s, worst slew %.3f ns" \
    [expr {$edge - $port_arrival}] $edge_pin $worst]
} else {
  set port_arrival [get_property [get_ports scan_en] arrival_min]
  set edge 1e9
  foreach pin $scan_pins {
    set arrival [get_property $pin arrival_min]
    if {$arrival < $edge} {
      set edge $arrival
      set edge_pin [get_full_name $pin]
    }
  }
  puts [format "scan_en $corner: %.3f ns from the pin to the fastest load %s" [expr {$edge - $port_arrival}] $edge_pin]
}
set_case_analysis 0 [get_ports scan_en]
set reset_register [get_cells -of_objects [get_pins -of_objects [get_nets rst] -filter "direction == output"]]
foreach delay {max min} check {setup hold} {
  set path [find_timing_paths -from $reset_register -through [get_nets -hierarchical rst_*tree*] -path_delay $delay]
  if {$path eq ""} {
    fail "no $check path from the reset register"
  } else {
    puts [format "rst release $corner: %s slack %.3f ns at %s" $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

if {$failures > 0} {
  puts "networks $corner: FAIL, $failures failures"
  exit 1
}
puts "networks $corner: PASS"
