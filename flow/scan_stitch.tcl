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
  return [lsort -integer -index 0 $bits]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells left driving nothing once a scan output leaves its constant: the tie
# cell and any buffers behind it.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# Scan ports are joined after the placer has buffered the other ports, so
# each gets its own buffer at the pin here.
proc buffer_port {block bterm} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  lassign [centre $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block "port_$name"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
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

# Free scan ports: inputs that reach no cell yet. Ports that a hardened
# partition's own chains already use are left alone.
set ports {}
set outputs [dict create {*}[concat {*}[port_bits $block scan_out]]]
foreach bit [port_bits $block scan_in] {
  lassign $bit index input
  set net [$input getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  if {![dict exists $outputs $index]} {
    error "scan stitch: scan_in\[$index\] has no scan output"
  }
  lappend ports [list {*}[centre $input] $index $input [dict get $outputs $index]]
}
set ports [lsort -integer -index 0 $ports]

# Scan ports by clock. SCAN_PORT_CLOCKS fixes the ports of each domain's
# chains (clk_fe:64-66 and so on), because the shift constraints time every
# scan port against the clock of its chain. Without it every port serves any
# domain.
set port_clocks {}
if {[info exists ::env(SCAN_PORT_CLOCKS)]} {
  foreach entry $::env(SCAN_PORT_CLOCKS) {
    if {![regexp {^(\w+):(\d+)-(\d+)$} $entry -> clock first last]} {
      error "scan stitch: cannot read SCAN_PORT_CLOCKS entry $entry"
    }
    for {set index $first} {$index <= $last} {incr index} {
      dict set port_clocks $index $clock
    }
  }
}

# chains for each domain: as many as its fixed ports, or else at least enough
# for the length limit and the rest to the domain whose chains are longest
set counts {}
if {[dict size $port_clocks] > 0} {
  foreach port $ports {
    set index [lindex $port 2]
    if {![dict exists $port_clocks $index]} {
      error "scan stitch: scan_in\[$index\] has no clock in SCAN_PORT_CLOCKS"
    }
    dict incr counts [dict get $port_clocks $index]
  }
  dict for {clock flops} $domains {
    if {![dict exists $counts $clock]} {
      error "scan stitch: no scan port is given to $clock"
    }
  }
} else {
  dict for {clock flops} $domains {
    dict set counts $clock [expr {int(ceil(double([llength $flops]) / $max_length))}]
  }
  set spare [expr {[llength $ports] - [tcl::mathop::+ {*}[dict values $counts]]}]
  if {$spare < 0} {
    error "scan stitch: [dict size $domains] domains need [expr {[llength $ports] - $spare}] chains, against [llength $ports] free scan ports"
  }
  for {} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {clock flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $counts $clock]}]
      if {$longest eq "" || $length > $best} {
        set longest $clock
        set best $length
      }
    }
    dict incr counts $longest
  }
}

# A synchronizer's first stage goes into the chain right before its second
# stage, so that its output feeds that stage alone and no chain ends on it.
proc scan_units {flops} {
  set second_stages {}
  foreach inst $flops {
    if {[regexp {^(.*\.)stage2(\[\d+\])?\$} [$inst getName] -> prefix bit]} {
      dict set second_stages "$prefix$bit" $inst
    }
  }
  set followers {}
  foreach inst $flops {
    if {[regexp {^(.*\.)stage1(\[\d+\])?\$} [$inst getName] -> prefix bit]
        && [dict exists $second_stages "$prefix$bit"]} {
      dict set followers [$inst getName] [dict get $second_stages "$prefix$bit"]
    }
  }
  set seconds [lmap inst [dict values $followers] { $inst getName }]
  set units {}
  foreach inst $flops {
    if {[$inst getName] in $seconds} continue
    set members [list $inst]
    if {[dict exists $followers [$inst getName]]} {
      lappend members [dict get $followers [$inst getName]]
    }
    lappend units [list {*}[centre $inst] $members]
  }
  return $units
}

# Each chain takes one vertical strip of its domain's flops, up its west half
# and back down its east half.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $counts $clock]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$length > $max_length} {
    error "scan stitch: [llength $flops] flops of $clock in $count chains give $length a chain, over $max_length"
  }
  set units [lsort -integer -index 0 [scan_units $flops]]
  set strip {}
  set size 0
  foreach unit $units {
    lappend strip $unit
    incr size [llength [lindex $unit 2]]
    if {$size >= $length || $unit eq [lindex $units end]} {
      set half [expr {[llength $strip] / 2}]
      set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
      set order [concat {*}[lmap unit [concat $up $down] { lindex $unit 2 }]]
      set middle [expr {[tcl::mathop::+ {*}[lmap unit $strip { lindex $unit 0 }]] / [llength $strip]}]
      lappend chains [list $middle $clock $order]
      set strip {}
      set size 0
    }
  }
}
if {[llength $chains] > [llength $ports]} {
  error "scan stitch: [llength $chains] chains against [llength $ports] free scan ports"
}

# chains and ports both from west to east, within each domain where the
# ports are fixed
if {[dict size $port_clocks] > 0} {
  set pairs {}
  dict for {clock count} $counts {
    set domain_chains [lsort -integer -index 0 [lsearch -all -inline -index 1 -exact $chains $clock]]
    set domain_ports {}
    foreach port $ports {
      if {[dict get $port_clocks [lindex $port 2]] eq $clock} {
        lappend domain_ports $port
      }
    }
    foreach chain $domain_chains port $domain_ports {
      lappend pairs $chain $port
    }
  }
} else {
  set pairs {}
  foreach chain [lsort -integer -index 0 $chains] port $ports {
    lappend pairs $chain $port
  }
}
foreach {chain port} $pairs {
  if {$chain eq ""} {
    error "scan stitch: scan_in\[[lindex $port 2]\] is left without a chain"
  }
  lassign $chain middle clock order
  lassign $port x y index input output

  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input getName]]
    $input connect $previous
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

  # the scan output leaves its constant for the chain's last flop
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_dead_drivers $tied
  }
  $output connect $previous
  buffer_port $block $input
  buffer_port $block $output
  puts "scan stitch: chain $index, $clock, [llength $order] flops"
}
global_connect
