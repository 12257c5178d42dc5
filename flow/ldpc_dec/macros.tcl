source $::env(FLOORPLAN_TCL)

# posterior SRAMs along the north edge, check-state SRAM on the south edge
lassign $floorplan_halo halo_width halo_height
set halo_width [ord::microns_to_dbu $halo_width]
set halo_height [ord::microns_to_dbu $halo_height]
foreach macro $floorplan_macros {
  lassign $macro name orientation x y side
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name $name -halo $floorplan_halo
  set inst [[ord::get_db_block] findInst $name]
  odb::dbBox_create $inst $halo_width $halo_height $halo_width $halo_height
  $inst setPlacementStatus LOCKED
}
