# Spare clusters of the partition: two by each lane's snapshot registers, one
# in its posterior update cone, and one each beside the loader, the unloader and
# the controller (plan, section Spare cells).
set level_dir [file dirname [file normalize [info script]]]
source [file join $level_dir .. spares.tcl]

# Each cluster holds twice by type what the offset change takes from one
# snapshot cluster, and two BUF_2 for new loads on nets that a second change
# would take past the fanout limit (plan, section Spare cells).
set ::spare_mix {
  sg13g2_inv_1 3 sg13g2_nor2_1 4 sg13g2_nor2b_1 4 sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2 sg13g2_a22oi_1 2 sg13g2_or3_1 2 sg13g2_xor2_1 2
  sg13g2_nand2_1 2 sg13g2_or2_1 2 sg13g2_buf_2 2 sg13g2_nand2b_1 1
  sg13g2_and2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1
}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

for {set lane 0} {$lane < 8} {incr lane} {
  set prefix [format {^g_lane\\?\[%d\\?\]\.u_lane\.} $lane]
  set snapshot [spare_registers [string cat $prefix {snapshot\\?\[}]]
  set posterior [spare_registers [string cat $prefix {(new_message|queue_out|posterior_new|decision_flip)}]]

  # one cluster by the snapshot bits of each minimum, where a change of
  # the check-node function ends
  set groups {{} {}}
  foreach register $snapshot {
    regexp {snapshot\\?\[(\d+)\\?\]} [$register getName] -> bit
    if {$bit % 20 < 10} {
      lset groups [expr {$bit % 20 / 5}] end+1 $register
    }
  }
  spare_cluster "spare_lane${lane}_0" {*}[spare_median [lindex $groups 0]] $clock_net
  spare_cluster "spare_lane${lane}_1" {*}[spare_median [lindex $groups 1]] $clock_net

  spare_cluster "spare_lane${lane}_2" {*}[spare_median [spare_cone $posterior]] $clock_net
}

spare_cluster spare_load_0 {*}[spare_median [spare_insts {^u_load\.}]] $clock_net
spare_cluster spare_unload_0 {*}[spare_median [spare_insts {^u_unload\.}]] $clock_net
spare_cluster spare_control_0 {*}[spare_median [spare_insts {^(u_ctrl|u_layer|u_check_ctrl|u_write)\.}]] $clock_net
spare_finish
