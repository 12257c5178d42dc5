source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]

set places {}
foreach macro $floorplan_macros {
  dict set places [lindex $macro 0] [lrange $macro 1 end]
}

# every block in the netlist, partitions and SRAMs alike, has its place
lassign $floorplan_halo halo_width halo_height
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
  lassign [dict get $places $name] orientation x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  dict unset places $name
}
if {[dict size $places] > 0} {
  error "the floorplan places [dict keys $places], which the netlist lacks"
}

# keep-out round the SRAMs; the partitions sit outside the rows
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set_macro_halo -macro_name [$inst getName] -halo $floorplan_halo
  odb::dbBox_create $inst [ord::microns_to_dbu $halo_width] [ord::microns_to_dbu $halo_height] \
    [ord::microns_to_dbu $halo_width] [ord::microns_to_dbu $halo_height]
}
