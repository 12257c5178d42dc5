set sdc $::env(HANDOFF_SDC)
puts "handoff sdc: $sdc"

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# The integrator has neither the sign-off helper nor any other file of this
# build, so a source in the constraints fails here even where the file exists.
proc source {args} {
  error "source $args: the hand-off constraints must not read other files"
}
foreach helper {at_mean_arrival mean_clock_arrival} {
  if {[info commands $helper] ne ""} {
    puts "FAIL helper $helper is defined before the constraints are read"
    exit 1
  }
}

if {[catch { read_sdc $sdc } message]} {
  puts "FAIL read: $message"
  exit 1
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set expected [lsort $::env(HANDOFF_CLOCKS)]
if {$clocks ne $expected} {
  puts "FAIL clocks: found {$clocks}, expected {$expected}"
  exit 1
}
puts "handoff sdc [file tail $sdc]: PASS, clocks $clocks"
