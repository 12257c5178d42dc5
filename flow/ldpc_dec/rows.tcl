source $::env(FLOORPLAN_TCL)

# rows stop at the SRAM halos
cut_rows -halo_width_x [lindex $floorplan_halo 0] -halo_width_y [lindex $floorplan_halo 1]
