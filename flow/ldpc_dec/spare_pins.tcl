# Each open spare output gets a Metal2 obstruction before global routing, so
# that a metal-only change can reach it with every other wire held. Only the
# pin's longest Metal1 shape along Metal2 is covered: covering the whole pin
# left tie nets unrouted in the NOR cells, whose output wraps round an input.
# The spares are made FIRM, or the repair steps of global routing could
# legalize one away from its obstruction.
set block [ord::get_db_block]
set metal1 [[$block getTech] findLayer Metal1]
set metal2 [[$block getTech] findLayer Metal2]
set vertical [expr {[$metal2 getDirection] eq "VERTICAL"}]

set pins 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set longest {}
    set length 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $metal1} {
          continue
        }
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        set extent [expr {$vertical ? [$rect dy] : [$rect dx]}]
        if {$extent > $length} {
          set longest $rect
          set length $extent
        }
      }
    }
    if {$longest eq {}} {
      error "spare pins: [$inst getName]/[[$iterm getMTerm] getName] has no Metal1 shape"
    }
    $inst setPlacementStatus FIRM
    odb::dbObstruction_create $block $metal2 [$longest xMin] [$longest yMin] [$longest xMax] [$longest yMax]
    incr pins
  }
}
if {$pins == 0} {
  error "spare pins: no spare cell with an open output"
}
puts "spare pins: $pins open outputs under Metal2 obstructions"
