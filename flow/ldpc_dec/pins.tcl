source $::env(FLOORPLAN_TCL)

# every signal pin on the south edge
foreach pin $floorplan_pins {
  lassign $pin name x
  place_pin -pin_name $name -layer $floorplan_pin_layer -location [list $x 0] -force_to_die_boundary
}
