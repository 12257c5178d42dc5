# The routed top's clk_core trunk: every partition clock pin must be fed from
# the clk_core port through the planned trunk cells alone, each dont_touch.
# The arrival figures of both levels are the clock skew check's.
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a bad layout for the check's own case: a buffer between a leaf of the
# trunk and its partition pin
if {[info exists ::env(TRUNK_CASE)] && $::env(TRUNK_CASE) eq "buffer"} {
  set leaf_net [$block findNet clock_trunk_u_dec1_net]
  if {$leaf_net eq "NULL"} {
    fail "case: no trunk leaf net for u_dec1"
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] trunk_case]
    set case_net [odb::dbNet_create $block trunk_case_net]
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm X] connect $case_net
    set pin [[$block findInst u_dec1] findITerm clk_core]
    $pin disconnect
    $pin connect $case_net
    puts "case: trunk_case (sg13g2_buf_1) put in front of u_dec1/clk_core"
  }
}

set port_net [[$block findBTerm clk_core] getNet]
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_dec"} continue
  incr pins
  set name [$inst getName]
  set net [[$inst findITerm clk_core] getNet]
  set cells {}
  set foreign {}
  while {$net ne "NULL" && $net ne $port_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "trunk: $name/clk_core has an undriven net [$net getName] on its way"
      break
    }
    set cell [$driver getInst]
    lappend cells [$cell getName]
    if {![string match clock_trunk_* [$cell getName]] || ![$cell isDoNotTouch]} {
      lappend foreign "[$cell getName] ([[$cell getMaster] getName])"
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$net ne $port_net} {
    fail "trunk: $name/clk_core does not reach the clk_core port"
  } elseif {[llength $foreign] > 0} {
    fail "trunk: $name/clk_core behind [llength $foreign] cells outside the trunk, such as [lindex $foreign 0]"
  } else {
    puts "PASS trunk: $name/clk_core behind [llength $cells] trunk cells, last [lindex $cells 0]"
  }
}
if {$pins != 4} {
  fail "trunk: $pins partitions, expected 4"
}

puts "clock trunk: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
