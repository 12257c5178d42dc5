# The base flow leaves a Metal2 obstruction over the open output of every
# spare cell (flow/ldpc_dec/spare_pins.tcl). The change takes away those of
# the spares that it uses, and no held wire may lie in their place.

# the obstructions over the output pins of the cells, {obstruction cell layer
# xl yl xh yh} each; a cell without one stops the change
proc spare_reservations {block insts} {
  set found {}
  foreach inst $insts {
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {$layer ni {Metal1 Metal2} || [$box xMin] >= [$pin xMax] || [$pin xMin] >= [$box xMax]
            || [$box yMin] >= [$pin yMax] || [$pin yMin] >= [$box yMax]} {
          continue
        }
        lappend found [list $obstruction [$inst getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
      }
    }
    if {$count == 0} {
      error "eco: [$inst getName] has no obstruction over its output, so the base did not keep it free"
    }
  }
  return $found
}

# windows {xl yl xh yh} indexed by square buckets of the given size
proc window_index {windows bucket} {
  set index [dict create]
  foreach window $windows {
    lassign $window xl yl xh yh
    for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
      for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
        dict lappend index "$i $j" $window
      }
    }
  }
  return $index
}

# whether a net has a Metal1 or Metal2 shape that overlaps a window
proc net_in_windows {net index bucket} {
  foreach rect [wire_rects $net {Metal1 Metal2}] {
    lassign $rect layer xl yl xh yh
    for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
      for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
        if {![dict exists $index "$i $j"]} {
          continue
        }
        foreach window [dict get $index "$i $j"] {
          lassign $window wxl wyl wxh wyh
          if {$xl < $wxh && $wxl < $xh && $yl < $wyh && $wyl < $yh} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# routed signal nets, other than those named in skip, with a shape in the
# windows
proc nets_in_windows {block windows skip} {
  set bucket [expr {20 * [[[$block getTech] findLayer Metal2] getPitch]}]
  set index [window_index $windows $bucket]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    if {[net_in_windows $net $index $bucket]} {
      lappend found [$net getName]
    }
  }
  return $found
}
