set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

# clock gates test-enabled by scan_en
set tied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  if {$net ne "NULL" && $net ni $tied} {
    lappend tied $net
  }
}

# tie cells left with nothing to drive
foreach net $tied {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# mux-D scan twin of each flop, data pin left open for the stitch
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  $scan setOrient $orientation
  $scan setLocation {*}$location
  incr swapped
}
puts "scan swap: $swapped flops"
