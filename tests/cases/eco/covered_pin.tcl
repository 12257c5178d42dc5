# The ECO's check of the released spare outputs must find a wire over one: in
# the base partition a new net gets a Metal2 wire across the obstruction of
# the first open spare output, and nets_in_windows must name that net alone.
source $::env(ECO_WIRE_TYPE_TCL)
source $::env(ECO_SPARE_PINS_TCL)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set spare {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        set spare $inst
        break
      }
    }
  }
  if {$spare ne {}} {
    break
  }
}
if {$spare eq {}} {
  puts "covered-pin case: no spare with an open output"
  exit 1
}
set windows [lmap reservation [spare_reservations $block [list $spare]] {lrange $reservation 3 end}]

set before [nets_in_windows $block $windows {}]
if {[llength $before] > 0} {
  puts "covered-pin case: the base already has '$before' over [$spare getName]"
  exit 1
}

lassign [lindex $windows 0] xl yl xh yh
set net [odb::dbNet_create $block covered_pin_case]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$block getTech] findLayer Metal2] ROUTED
$encoder addPoint [expr {($xl + $xh) / 2}] [expr {$yl - [ord::microns_to_dbu 1.0]}]
$encoder addPoint [expr {($xl + $xh) / 2}] [expr {$yh + [ord::microns_to_dbu 1.0]}]
$encoder end

set found [nets_in_windows $block $windows {}]
if {$found ne [list covered_pin_case]} {
  puts "covered-pin case: expected covered_pin_case alone over [$spare getName], found '$found'"
  exit 1
}
puts "covered-pin case: found the wire of covered_pin_case over the output of [$spare getName]"
