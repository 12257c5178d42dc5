# The partitions' abstract gives the router too little of their antenna
# ratios, so a net across a partition edge can break the rule in the merged
# layout while the router's own check passes. A diode goes beside each
# partition input and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net name x y} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ldpc_dec"} continue
  set prefix antenna_[$partition getName]

  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9]} $pin _ pin

    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $net ${prefix}_$pin $x $y
      incr count
      continue
    }

    # outputs: one diode at every gate on the net
    set sink 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      add_diode $block $diode $net ${prefix}_${pin}_$sink $x $y
      incr sink
      incr count
    }
  }
}
puts "antenna diodes at the partitions: $count"

global_connect
detailed_placement
check_placement -verbose
