foreach key {LEAVES_LIBS LEAVES_NETLIST LEAVES_SPEF LEAVES_SDC} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "reset leaves: no $key given"
    exit 1
  }
}
foreach path [concat $::env(LEAVES_LIBS) $::env(LEAVES_NETLIST) $::env(LEAVES_SPEF) $::env(LEAVES_SDC)] {
  if {![file isfile $path]} {
    puts "reset leaves: cannot read $path"
    exit 1
  }
}

foreach lib $::env(LEAVES_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEAVES_NETLIST)
link_design ldpc_dec
read_spef $::env(LEAVES_SPEF)
read_sdc $::env(LEAVES_SDC)

# load and output slew of every cell of the reset trees
set rows {}
foreach cell [get_cells rst_*tree*] {
  set name [get_full_name $cell]
  set output [get_pins $name/Y]
  set net [get_nets -of_objects $output]
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> load]} {
    puts "reset leaves: no capacitance for [get_full_name $net]"
    exit 1
  }
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  lappend rows [list $name [get_property [get_lib_cells -of_objects $cell] name] $load [get_property $output slew_max] $fanout]
}
if {[llength $rows] == 0} {
  puts "reset leaves: no reset tree cell"
  exit 1
}
puts "reset tree cells: [llength $rows]"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  lassign $row name master load slew fanout
  puts [format "reset tree %-18s %-14s load %.3f pF  slew %.3f ns  fanout %d" $name $master $load $slew $fanout]
}
