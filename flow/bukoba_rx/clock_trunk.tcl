source [file join [file dirname [info script]] port_buffers.tcl]

# The tree builder placed the partitions' clock pins anywhere from one buffer
# below the root to six levels down the top's own H-tree, and the top's
# registers, balanced to the pins' arrival plus the partitions' insertion
# delay, moved with that choice. The trunk to the pins is therefore planned
# here: repeaters from the clk_core port to a hub between the two columns of
# pins, a hub for each column and a leaf at each pin. The builder keeps its
# nets and balances the rest of the tree against them.
set trunk_master sg13g2_buf_8
set trunk_step [ord::microns_to_dbu 500]
set ::trunk_cells {}
set ::trunk_nets {}

proc trunk_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$driver findITerm X] connect $net
  lappend ::trunk_nets $name
  return $net
}

# partition clock pins
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "ldpc_dec"} {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}
if {[llength $pins] != 4} {
  error "clock trunk: [llength $pins] partition clock pins on clk_core"
}
set columns [lsort -integer -unique [lmap pin $pins { lindex $pin 0 }]]
if {[llength $columns] != 2} {
  error "clock trunk: partition clock pins in [llength $columns] columns"
}
set rows [lmap pin $pins { lindex $pin 1 }]
set hub_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set hub_y [expr {([tcl::mathfunc::min {*}$rows] + [tcl::mathfunc::max {*}$rows]) / 2}]

# feed from the port, on the east edge, to the hub
set x [expr {[[$port getBBox] xMin] - [ord::microns_to_dbu 20]}]
set feed $port_net
set index 0
while 1 {
  set cell [trunk_cell $trunk_master clock_trunk_feed$index $x $hub_y]
  [$cell findITerm A] connect $feed
  set feed [trunk_net clock_trunk_feed${index}_net $cell]
  incr index
  if {$x == $hub_x} {
    break
  }
  set x [expr {max($hub_x, $x - $trunk_step)}]
}

# column hubs and leaves
foreach column $columns side {west east} {
  set hub [trunk_cell $trunk_master clock_trunk_$side $column $hub_y]
  [$hub findITerm A] connect $feed
  set hub_net [trunk_net clock_trunk_${side}_net $hub]
  foreach pin $pins {
    lassign $pin x y iterm
    if {$x != $column} continue
    set name [[$iterm getInst] getName]
    set offset [ord::microns_to_dbu [expr {$y > $hub_y ? -12 : 12}]]
    set leaf [trunk_cell $trunk_master clock_trunk_$name $x [expr {$y + $offset}]]
    [$leaf findITerm A] connect $hub_net
    $iterm disconnect
    $iterm connect [trunk_net clock_trunk_${name}_net $leaf]
  }
}

# Only the cells are dont_touch: the antenna cells of the routing step are
# connected to these nets later.
detailed_placement
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
set_cts_config -skip_nets $::trunk_nets
puts "clock trunk: [llength $::trunk_cells] cells, hub at ([ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y])"
