source $::env(FLOORPLAN_TCL)

# Cells go in the band alone. Rows under the partitions, in the channel
# between them and along the die edges are removed, and one row is left
# empty along each partition edge for its pins.
lassign $floorplan_band low high
set low [ord::microns_to_dbu $low]
set high [ord::microns_to_dbu $high]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high} {
    odb::dbRow_destroy $row
  }
}

# rows stop a row short of the SRAM halos
cut_rows -halo_width_x [lindex $floorplan_row_halo 0] -halo_width_y [lindex $floorplan_row_halo 1]
