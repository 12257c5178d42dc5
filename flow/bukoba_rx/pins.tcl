source $::env(FLOORPLAN_TCL)

# west and east edges, inside the band
foreach pin $floorplan_pins {
  lassign $pin name x y
  place_pin -pin_name $name -layer $floorplan_pin_layer -location [list $x $y] -force_to_die_boundary
}
