# Spare clusters of the top's band: two beside fe_rx, one each beside the
# deinterleaver, the dealer and the collector, and one beside the APB
# registers, each flop on the clock of its unit (plan, section Spare cells).
set level_dir [file dirname [file normalize [info script]]]
source [file join $level_dir .. spares.tcl]
set block [ord::get_db_block]
foreach clock {clk_fe clk_core clk_apb} {
  set clock_nets($clock) [[$block findBTerm $clock] getNet]
}

# fe_rx in a west and an east half
set ordered [lmap inst [spare_insts {^u_fe_rx\.}] { list [lindex [spare_center $inst] 0] $inst }]
set ordered [lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 1 }]
set half [expr {[llength $ordered] / 2}]
spare_cluster spare_fe_0 {*}[spare_median [lrange $ordered 0 [expr {$half - 1}]]] $clock_nets(clk_fe)
spare_cluster spare_fe_1 {*}[spare_median [lrange $ordered $half end]] $clock_nets(clk_fe)

spare_cluster spare_deint_0 {*}[spare_median [spare_insts {^u_deint\.}]] $clock_nets(clk_core)
spare_cluster spare_deal_0 {*}[spare_median [spare_insts {^u_deal\.}]] $clock_nets(clk_core)
spare_cluster spare_collect_0 {*}[spare_median [spare_insts {^u_collect\.}]] $clock_nets(clk_core)
spare_cluster spare_apb_0 {*}[spare_median [spare_insts {^u_apb\.}]] $clock_nets(clk_apb)
spare_finish
