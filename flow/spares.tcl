# Spare cell clusters for metal-only changes, shared by the levels. A level's
# hook sources this file and calls spare_cluster for each place.
set ::spare_mix {
  sg13g2_inv_1 6 sg13g2_nor2_1 5 sg13g2_a21oi_1 5 sg13g2_nand2_1 3
  sg13g2_o21ai_1 3 sg13g2_nand2b_1 3 sg13g2_a22oi_1 2 sg13g2_or2_1 2
  sg13g2_and3_1 2 sg13g2_buf_2 2 sg13g2_nor2b_1 1 sg13g2_and2_1 1
  sg13g2_xnor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1
}
set ::spare_tie_fanout 8
set ::spare_untouched {}
set ::spare_count 0
set ::spare_tie_count 0
set ::spare_clusters {}

proc spare_is_register {inst} {
  return [regexp {^sg13g2_(s?df|s?lgcp|dl|tie)|^RM_} [[$inst getMaster] getName]]
}

proc spare_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "spares: no cells match $pattern"
  }
  return $found
}

proc spare_registers {pattern} {
  set found {}
  foreach inst [spare_insts $pattern] {
    if {[spare_is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "spares: no registers match $pattern"
  }
  return $found
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_median {insts} {
  set xs [lsort -integer [lmap inst $insts { lindex [spare_center $inst] 0 }]]
  set ys [lsort -integer [lmap inst $insts { lindex [spare_center $inst] 1 }]]
  set middle [expr {[llength $insts] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# gates in the fan-in of the registers' data pins, back to other registers
proc spare_cone {registers} {
  set seen [dict create]
  set nets {}
  foreach register $registers {
    set iterm [$register findITerm D]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[spare_is_register $inst] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  if {[dict size $seen] == 0} {
    error "spares: empty cone"
  }
  return [dict values $seen]
}

# The cells of a cluster are spread on a grid around its point, about
# 40 um across, so that legalization does not push the loop's cells aside.
proc spare_cluster {prefix x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "spares: the design has no scan_en net"
  }
  set cells {}
  set inputs {}
  set index 0
  foreach {name count} $::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "${prefix}_$index"]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        switch -- [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SCE { $iterm connect $scan_enable }
          SCD {}
          RESET_B { set reset $iterm }
          default {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
              lappend inputs $iterm
            }
          }
        }
      }

      # flops stay free, because the clock tree builder stops on a fixed flop
      if {![string match sg13g2_sdf* $name]} {
        lappend ::spare_untouched [$inst getName]
      }
      incr index
      incr ::spare_count
    }
  }

  # tie cells, within the library's default fanout; the flop's reset is held
  # high so that it shifts in its chain
  set tie_master [$db findMaster sg13g2_tielo]
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie$tie_index"]
    lappend cells $tie
    set net [odb::dbNet_create $block "${prefix}_low$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ::spare_untouched [$tie getName] [$net getName]
    incr tie_index
    incr ::spare_tie_count
  }
  if {[info exists reset]} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${prefix}_tie$tie_index"]
    lappend cells $tie
    set net [odb::dbNet_create $block "${prefix}_high"]
    [$tie findITerm L_HI] connect $net
    $reset connect $net
    lappend ::spare_untouched [$tie getName] [$net getName]
    incr ::spare_tie_count
  }

  set side [expr {int(ceil(sqrt([llength $cells])))}]
  set step_x [ord::microns_to_dbu 6.0]
  set step_y [ord::microns_to_dbu 7.56]
  set position 0
  foreach inst $cells {
    set master [$inst getMaster]
    set column [expr {$position % $side - $side / 2}]
    set row [expr {$position / $side - $side / 2}]
    $inst setLocation [expr {$x + $column * $step_x - [$master getWidth] / 2}] [expr {$y + $row * $step_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr position
  }
  lappend ::spare_clusters [format "%s %.1f %.1f" $prefix [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc spare_finish {} {
  global_connect
  foreach name $::spare_untouched {
    set_dont_touch $name
  }
  foreach cluster $::spare_clusters {
    puts "spares: cluster $cluster"
  }
  puts "spares: $::spare_count cells and $::spare_tie_count tie cells in [llength $::spare_clusters] clusters"
}
