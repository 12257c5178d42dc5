# The ECO's check of its FIXED wires must find a wire that moved: one net of
# the base partition is fixed, its first point is moved by one Metal2 pitch,
# and unfix_wires must name that net and no other.
source $::env(ECO_WIRE_TYPE_TCL)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set pitch [[[$block getTech] findLayer Metal2] getPitch]

set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend nets $net
  }
  if {[llength $nets] == 2} {
    break
  }
}
lassign $nets moved other
set kept [fix_wires $nets]

set ops [wire_ops $moved]
set first [lsearch -index 0 $ops point]
lassign [lindex $ops $first] kind id x y
lset ops $first [list point $id [expr {$x + $pitch}] $y]
write_wire $moved $ops FIXED

set changed [unfix_wires $block $kept]
if {$changed ne [list [$moved getName]]} {
  puts "moved-wire case: expected [$moved getName] alone, found '$changed'"
  exit 1
}
puts "moved-wire case: found the moved wire of [$moved getName], kept [$other getName]"
