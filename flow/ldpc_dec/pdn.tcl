# supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, Metal5 straps and TopMetal1 straps, which are the partition's
# supply pins. The rails reach TopMetal1 through via stacks at each crossing.
# Metal5 lies parallel to the rails, so its straps meet them only through
# TopMetal1: a stack along a whole strap would wall off Metal2 to Metal4. The
# straps run midway between two rails, clear of the rails' stacks, one pair
# every eight rows, and with their vias take about an eighth of the Metal5
# tracks. They are a grid of their own, because the rails' grid would try to
# join the rails to them directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -pitch 30.24 -offset 1.89 -spacing 9.54
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# The SRAMs bring their supplies up on Metal4 columns. Metal5 straps cross
# every column and reach the TopMetal1 straps above. The straps lie
# symmetric about the macro's middle, so none ends half over a column in
# either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 1.485
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
