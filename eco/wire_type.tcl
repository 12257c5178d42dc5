# Wire types of routed nets. The router keeps a net whose wire is FIXED as
# it is and routes around it, so the ECO gives every net that it does not
# touch a FIXED wire for the detailed route and its ROUTED type back after.

# the wire of a net as a list of its path opcodes and their operands
proc wire_ops {net} {
  set dec [odb::dbWireDecoder]
  $dec begin [$net getWire]
  set ops {}
  while {1} {
    set op [$dec next]
    switch $op {
      0 {lappend ops [list path [$dec getLayer] [$dec getWireType]]}
      1 {lappend ops [list junction [$dec getJunctionValue] [$dec getWireType]]}
      2 {lappend ops [list short [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]]}
      3 {lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]]}
      4 {lappend ops [list point [$dec getJunctionId] {*}[$dec getPoint]]}
      5 {lappend ops [list point_ext [$dec getJunctionId] {*}[$dec getPoint_ext]]}
      6 {lappend ops [list via [$dec getJunctionId] [$dec getVia]]}
      7 {lappend ops [list tech_via [$dec getJunctionId] [$dec getTechVia]]}
      8 {lappend ops [list rect {*}[$dec getRect]]}
      9 {lappend ops [list iterm [$dec getITerm]]}
      10 {lappend ops [list bterm [$dec getBTerm]]}
      11 {lappend ops [list rule [$dec getRule]]}
      12 {return $ops}
      default {error "wire_ops: opcode $op in the wire of [$net getName]"}
    }
  }
}

# the same opcodes without the wire types, to compare two wires' shapes
proc wire_shapes {ops} {
  set shapes {}
  foreach entry $ops {
    switch [lindex $entry 0] {
      path - junction - short - vwire {lappend shapes [lrange $entry 0 end-1]}
      default {lappend shapes $entry}
    }
  }
  return $shapes
}

# write a net's wire from a list of wire_ops, with every path of one type
proc write_wire {net ops type} {
  set enc [odb::dbWireEncoder]
  $enc begin [$net getWire]
  set ids [dict create]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set entry [lindex $ops $i]
    lassign $entry kind a b c
    # a rule follows its path in the encoding
    set rule NULL
    set next [lindex $ops [expr {$i + 1}]]
    if {$kind in {path junction} && [lindex $next 0] eq "rule"} {
      set rule [lindex $next 1]
    }
    switch $kind {
      path {
        if {$rule ne "NULL"} {$enc newPath $a $type $rule} else {$enc newPath $a $type}
      }
      junction {
        set id [dict get $ids $a]
        if {$rule ne "NULL"} {$enc newPath $id $type $rule} else {$enc newPath $id $type}
      }
      short {$enc newPathShort [dict get $ids $a] $b $type}
      vwire {$enc newPathVirtualWire [dict get $ids $a] $b $type}
      point {dict set ids $a [$enc addPoint $b $c]}
      point_ext {dict set ids $a [$enc addPoint $b $c [lindex $entry 4]]}
      via {dict set ids $a [$enc addVia $b]}
      tech_via {dict set ids $a [$enc addTechVia $b]}
      rect {$enc addRect $a $b $c [lindex $entry 4]}
      iterm {$enc addITerm $a}
      bterm {$enc addBTerm $a}
      rule {}
    }
  }
  $enc end
}

# write a net's wire again, shape for shape, with every path of one type
proc set_wire_type {net type} {
  set ops [wire_ops $net]
  write_wire $net $ops $type
  if {[wire_shapes [wire_ops $net]] ne [wire_shapes $ops]} {
    error "set_wire_type: the wire of [$net getName] changed shape"
  }
}

# the rectangles of a wire on the named layers, {layer xl yl xh yh} each:
# segments at the layer's width, and each via's shapes on those layers
proc wire_rects {net layers} {
  set rects {}
  set layer ""
  set last {}
  set at [dict create]
  foreach entry [wire_ops $net] {
    lassign $entry kind a b c
    switch $kind {
      path - short - vwire {
        set layer [expr {$kind eq "path" ? $a : $b}]
        set last {}
      }
      junction {
        lassign [dict get $at $a] layer last
      }
      point - point_ext {
        set name [$layer getName]
        if {$last ne {} && $name in $layers} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lappend rects [list $name [expr {min($x0, $b) - $half}] [expr {min($y0, $c) - $half}] \
                           [expr {max($x0, $b) + $half}] [expr {max($y0, $c) + $half}]]
        }
        set last [list $b $c]
        dict set at $a [list $layer $last]
      }
      via - tech_via {
        if {$last eq {}} {
          continue
        }
        lassign $last x y
        foreach box [$b getBoxes] {
          set via_layer [$box getTechLayer]
          if {[$via_layer getName] in $layers} {
            lappend rects [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        # the path goes on from the via on its other layer
        if {[$b getTopLayer] eq $layer} {
          set layer [$b getBottomLayer]
        } else {
          set layer [$b getTopLayer]
        }
        dict set at $a [list $layer $last]
      }
    }
  }
  return $rects
}

# give each net a FIXED wire; returns each net's shapes by name
proc fix_wires {nets} {
  set kept [dict create]
  foreach net $nets {
    dict set kept [$net getName] [wire_shapes [wire_ops $net]]
    set_wire_type $net FIXED
  }
  return $kept
}

# give the nets of fix_wires their ROUTED type back; returns the names of
# those whose wire is gone or differs from the shapes kept
proc unfix_wires {block kept} {
  set changed {}
  dict for {name shapes} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend changed $name
      continue
    }
    set_wire_type $net ROUTED
    if {[wire_shapes [wire_ops $net]] ne $shapes} {
      lappend changed $name
    }
  }
  return $changed
}
