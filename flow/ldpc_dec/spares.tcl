# Spare cells for metal-only changes in the lanes. Each lane gets clusters of
# the gates that a change to its check-node update needs, two inverters and a
# flop, placed at the middle of each third of the lane's cells. Inputs other
# than clocks are tied low, at most eight pins to a tie cell because of the
# cells' fanout limit, and outputs stay open.
set block [ord::get_db_block]
set db [ord::get_db]

set spare_mix {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1 sg13g2_inv_1 2 sg13g2_dfrbp_1 1
}
set clusters_per_lane 3
set tie_fanout 8
set tie_master [$db findMaster sg13g2_tielo]

# Spare flops hang on the core clock, so that the tree reaches them and each
# register has a clock.
set clock_net [[$block findBTerm clk_core] getNet]

# lane cells by x, one cluster at the median of each third
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    dict lappend lanes $lane [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
}
if {[dict size $lanes] == 0} {
  error "spares: no lane cells found"
}

set spare_count 0
set untouched {}
dict for {lane points} $lanes {
  set points [lsort -integer -index 0 $points]
  set third [expr {[llength $points] / $clusters_per_lane}]
  for {set cluster 0} {$cluster < $clusters_per_lane} {incr cluster} {
    set group [lrange $points [expr {$cluster * $third}] [expr {($cluster + 1) * $third - 1}]]
    set x [lindex [lsort -integer [lmap point $group { lindex $point 0 }]] [expr {[llength $group] / 2}]]
    set y [lindex [lsort -integer [lmap point $group { lindex $point 1 }]] [expr {[llength $group] / 2}]]
    set prefix "spare_lane${lane}_${cluster}"

    # cells of the mix
    set inputs {}
    set index 0
    foreach {name count} $spare_mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no master $name"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master "${prefix}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
          }
        }
        if {![string match sg13g2_df* $name]} {
          lappend untouched [$inst getName]
        }
        incr index
        incr spare_count
      }
    }

    # tie cells, eight input pins each
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master "${prefix}_tie$tie_index"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${prefix}_low$tie_index"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend untouched [$tie getName] [$net getName]
      incr tie_index
    }
  }
}

# Gates, ties and tie nets are left alone by repair and buffering. The flops
# stay free, because the clock tree builder stops on a fixed flop.
global_connect
foreach name $untouched {
  set_dont_touch $name
}
puts "spares: $spare_count cells in [expr {[dict size $lanes] * $clusters_per_lane}] clusters"
