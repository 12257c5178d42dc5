set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}
set inputs [port_bits $block scan_in]
set outputs [port_bits $block scan_out]
if {[llength $inputs] != [llength $outputs]} {
  error "scan stitch: [llength $inputs] scan inputs against [llength $outputs] scan outputs"
}
if {[dict size $domains] != 1} {
  error "scan stitch: [dict size $domains] clock domains, and this script shares the ports among one"
}
set flops [lindex $domains 1]
set chains [llength $inputs]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$length > $max_length} {
  error "scan stitch: [llength $flops] flops in $chains chains give $length a chain, over $max_length"
}

# Each chain takes one vertical strip of flops, up its west half and back
# down its east half, so that both ends lie near the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [lmap inst $flops { list {*}[centre $inst] $inst }]
set placed [lsort -integer -index 0 $placed]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $placed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap entry [concat $up $down] { lindex $entry 2 }]

  set previous [[lindex $inputs $chain] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [[lindex $inputs $chain] getName]]
    [lindex $inputs $chain] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # the scan output leaves its tie cell for the chain's last flop
  set port [lindex $outputs $chain]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "scan stitch: chain $chain, [llength $order] flops"
}
