set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {![info exists ::env(FLAT_BUDGETS)] || ![file isfile $::env(FLAT_BUDGETS)]} {
  puts "FAIL budgets: no budget file given"
  exit 1
}
set budget_file [file normalize $::env(FLAT_BUDGETS)]
puts "flat timing: mode $mode, corner $corner, port budgets $budget_file"

# The partition's budgets of this mode, in the order of the file, as the
# sign-off command takes them: the first entry that names a port and gives a
# direction's delay binds that direction.
set budget_reader {
import sys, tomllib
mode = sys.argv[2]
with open(sys.argv[1], "rb") as file:
    entries = tomllib.load(file)["timing"]["port"]
for entry in entries:
    if mode not in entry.get("modes", [mode]):
        continue
    for key in ("input_ns", "output_ns"):
        if key in entry:
            print(entry["name"], key.split("_")[0], entry[key][1])
}
if {[catch { exec python3 -c $budget_reader $budget_file $mode } budget_lines]} {
  puts "FAIL budgets: cannot read $budget_file: $budget_lines"
  exit 1
}
set budgets {}
foreach line [split $budget_lines "\n"] {
  lappend budgets [split [string trim $line]]
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bukoba_rx

set partitions [lsort [lmap cell [get_cells u_dec*] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  puts "FAIL partitions: found [llength $partitions] ($partitions), expected 4"
  exit 1
}

# parasitics of each level, the partition's once for every copy
puts "parasitics: $::env(FLAT_PARASITICS)"
puts "top parasitics $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  puts "$instance parasitics $::env(FLAT_PARTITION_SPEF)"
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Before the clock tree is built the clocks stay ideal, so the budgets count
# from the clock edge; after it the SDC's helper counts them from the mean
# arrival.
set propagated $::env(FLAT_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
  set mean [mean_clock_arrival clk_core]
  puts "clocks: propagated, mean clk_core arrival $mean ns"
} else {
  set mean 0.0
  puts "clocks: ideal"
}
set failures 0

# Every driver that has a load must be annotated. Tie cells and pins that
# drive nothing are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  if {[get_property $driver is_port] == 0 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "FAIL parasitics: [llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
  incr failures
} else {
  puts "PASS parasitics: every loaded driver annotated"
}

# slack of the whole design
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ok [expr {$slack >= 0}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check: worst slack [format %.3f $slack] ns, total negative [format %.3f $total] ns"
  incr failures [expr {!$ok}]
}

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# worst paths across the partition boundary
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin lib_pin_name] ne "clk_core"} {
      lappend boundary $pin
    }
  }
}
report_checks -through $boundary -path_delay max -group_path_count 3 -fields {input_pin} -digits 3
report_checks -through $boundary -path_delay min -group_path_count 3 -fields {input_pin} -digits 3

# Each port's worst setup path is split where it crosses the boundary. The
# launching side runs from its clock edge to that point, the capturing side
# from there to its clock edge (or the end of its set_max_delay), setup and
# uncertainty included. The top's side may take the port's budget and the
# partition's side the rest of the core period.
set period [get_property [get_clocks clk_core] period]
set constant_ports {scan_en test_mode}
set over 0
set untimed 0
set unbudgeted 0
set worst_margin ""
puts [format "%-26s %-4s %8s %8s %8s %9s %9s %s" port dir budget top partition slack margin status]
foreach pin $boundary {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  set port [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  set budget ""
  foreach entry $budgets {
    lassign $entry pattern side delay
    if {$side eq $direction && [string match $pattern $port]} {
      set budget $delay
      break
    }
  }
  if {$budget eq ""} {
    puts [format "%-26s %-4s %8s %8s %8s %9s %9s %s" $name $direction - - - - - "FAIL no budget in $mode"]
    incr unbudgeted
    continue
  }
  set ends [find_timing_paths -through $pin -path_delay max]
  if {[llength $ends] == 0} {
    regsub {\[\d+\]$} $port {} base
    if {$base in $constant_ports} {
      puts [format "%-26s %-4s %8.3f %8s %8s %9s %9s %s" $name $direction $budget - - - - "constant in $mode"]
    } else {
      puts [format "%-26s %-4s %8.3f %8s %8s %9s %9s %s" $name $direction $budget - - - - FAIL]
      incr untimed
    }
    continue
  }
  set end [lindex $ends 0]
  set inside {}
  foreach point [get_property $end points] {
    if {[string match "$instance/*" [get_full_name [get_property $point pin]]]} {
      lappend inside $point
    }
  }
  set point [expr {$direction eq "input" ? [lindex $inside 0] : [lindex $inside end]}]
  set arrival [get_property $point arrival]
  set required [get_property $point required]
  set launching [expr {$arrival - $mean}]
  set edge [sta::time_sta_ui [$end target_clk_time]]
  set capturing [expr {$edge + $mean - $required}]
  if {$direction eq "input"} {
    set top $launching
    set partition $capturing
  } else {
    set top $capturing
    set partition $launching
  }
  set margin [expr {min($budget - $top, $period - $budget - $partition)}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_port $name
  }
  set status [expr {$margin >= 0 ? "ok" : "FAIL"}]
  incr over [expr {$margin < 0}]
  puts [format "%-26s %-4s %8.3f %8.3f %8.3f %9.3f %9.3f %s" $name $direction $budget $top $partition [get_property $end slack] $margin $status]
}
set ok [expr {$over == 0 && $untimed == 0 && $unbudgeted == 0 && $worst_margin ne ""}]
if {$worst_margin eq ""} {
  set least "no margin measured"
} else {
  set least "least margin [format %.3f $worst_margin] ns at $worst_port"
}
puts "[expr {$ok ? "PASS" : "FAIL"}] budgets: [llength $boundary] partition pins, $over over a side, $untimed untimed, $unbudgeted without a budget, $least"
incr failures [expr {!$ok}]

puts "flat timing $mode $corner: [expr {$failures ? "FAIL" : "PASS"}], parasitics $::env(FLAT_PARASITICS)"
if {$failures} {
  exit 1
}
