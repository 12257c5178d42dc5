# Distribution networks planned from their placed loads: the scan enable and
# the registered resets as buffer trees, and the tie-offs in groups. Each is
# built before placement repair and kept under dont_touch, since the repair
# steps rebuild cells and nets put in by hand unless they are kept so.
set ::network_fanout 8

proc network_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads split in halves across their longer side until a group holds at most
# the fanout limit and fits in the reach
proc network_groups {loads size reach} {
  set count [llength $loads]
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($reach == 0 || $width + $height <= $reach) || $count == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$groups > 1 ? ($groups / 2) * $size : $count / 2}]
  return [concat [network_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [network_groups [lrange $sorted $cut end] $size $reach]]
}

proc network_middle {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc network_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc network_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "output" && [$iterm isOutputSignal] || $direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "networks: [$inst getName] has no $direction pin"
}

# the loads of a net behind the buffers that repair put in, which are taken
# out, each with the parity of the inverters in front of it
proc network_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^rebuffer\d+$} [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} $master]} {
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
      set output [[network_pin $inst output] getNet]
      set loads [concat $loads [network_loads $output $next]]
      foreach pin [$inst getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

# an inverter tree from a net to its loads, one level of groups at a time;
# masters lists the inverter of each level from the leaves up, and a tree of
# the wrong parity gets one more inverter at its root
proc network_build {root name level masters parity} {
  set block [ord::get_db_block]
  set depth 0
  set cells 0
  while {[llength $level] > $::network_fanout || $depth % 2 != $parity} {
    set master [lindex $masters [expr {min($depth, [llength $masters] - 1)}]]
    set next {}
    set index 0
    foreach group [network_groups $level $::network_fanout 0] {
      lassign [network_middle $group] x y
      set cell_name "${name}_tree${depth}_$index"
      set inverter [network_cell $master $cell_name $x $y]
      set net [odb::dbNet_create $block "${cell_name}_net"]
      [network_pin $inverter output] connect $net
      foreach load $group {
        [lindex $load 2] connect $net
      }
      lappend ::network_kept $inverter $net
      lappend next [list $x $y [network_pin $inverter input]]
      incr index
      incr cells
    }
    set level $next
    incr depth
  }
  foreach load $level {
    [lindex $load 2] connect $root
  }
  lappend ::network_kept $root
  puts "networks: $name [llength $level] at the root, $cells inverters in $depth levels"
}

# loads behind an odd number of inverters of the old tree get a tree of odd
# depth, the others one of even depth; a scan chain that shifts from the net
# stays on its root
proc network_tree {net_name masters} {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "networks: no net $net_name"
  }
  set loads {{} {}}
  foreach load [network_loads $root 0] {
    lassign $load iterm parity
    $iterm disconnect
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$parity} {
        error "networks: [[$iterm getInst] getName] shifts in $net_name inverted"
      }
      $iterm connect $root
      continue
    }
    lset loads $parity end+1 [concat [network_point $iterm] $iterm]
  }
  puts "networks: $net_name [llength [lindex $loads 0]] loads, [llength [lindex $loads 1]] inverted"
  foreach parity {0 1} suffix {even odd} {
    if {[llength [lindex $loads $parity]] > 0} {
      network_build $root "${net_name}_$suffix" [lindex $loads $parity] $masters $parity
    }
  }
  set count [expr {[llength [$root getITerms]] - 1}]
  if {$count > $::network_fanout} {
    error "networks: $net_name drives $count loads"
  }
}

# the tie-offs of one value regrouped, each group on the tie nearest its
# middle; the spares keep their own
proc network_ties {master cell_reach block_reach} {
  set block [ord::get_db_block]
  set network_fanout $::network_fanout
  set loads {}
  set ties {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [regexp {^spare_} [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[network_pin $inst output] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set inst_of_load [$iterm getInst]
        set kind [expr {[[$inst_of_load getMaster] isBlock] ? [$inst_of_load getName] : "cells"}]
        dict lappend loads $kind [concat [network_point $iterm] $iterm]
      }
    }
  }
  set before [llength $ties]
  set index 0
  set load_count 0
  # SRAM pins are grouped along their own macro, the registers' pins together
  dict for {kind group_loads} $loads {
    set reach [expr {$kind eq "cells" ? $cell_reach : $block_reach}]
    foreach group [network_groups $group_loads $network_fanout $reach] {
      lassign [network_middle $group] x y
      if {$kind ne "cells"} {
        set box [[$block findInst $kind] getBBox]
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - 2000 : [$box yMax] + 2000}]
      }
      set name "tie_${master}_$index"
      set tie [network_cell $master $name $x $y]
      set net [odb::dbNet_create $block "${name}_net"]
      [network_pin $tie output] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
        incr load_count
      }
      lappend ::network_kept $tie $net
      incr index
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "networks: $master $load_count loads, $index ties in place of $before"
}

set ::network_kept {}
network_tree scan_en {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
network_tree rst {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

network_ties sg13g2_tielo [ord::microns_to_dbu 150] [ord::microns_to_dbu 40]
network_ties sg13g2_tiehi [ord::microns_to_dbu 150] [ord::microns_to_dbu 40]
global_connect

foreach object $::network_kept {
  $object setDoNotTouch 1
}
