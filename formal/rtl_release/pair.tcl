# arguments: folder with gold.il, gate.il and their register lists, a file
# of registers to leave unpaired (may be empty), the name of the release that
# gold.il was read from, then the inputs to hold low
lassign $argv folder free release
set low [lrange $argv 3 end]

proc registers {copy} {
  set file [open [file join $::folder $copy.clocks] r]
  set clocks [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set clocks [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $clocks
}

proc report {line} {
  puts $line
  set file [open [file join $::folder pair.txt] a]
  puts $file $line
  close $file
}

file delete [file join $folder pair.txt]

# A pair of registers must sit on the same clock in both copies. A register
# of one copy alone is paired by its logic where it can be, and is otherwise
# a free value in every cycle.
set gold [registers gold]
set gate [registers gate]
set unpaired 0
dict for {name clock} $gold {
  if {![dict exists $gate $name]} {
    report "register $name is in release $release only"
    incr unpaired
  } elseif {[dict get $gate $name] ne $clock} {
    error "register $name moves from $clock to [dict get $gate $name]"
  }
}
dict for {name clock} $gate {
  if {![dict exists $gold $name]} {
    report "register $name is new"
    incr unpaired
  }
}

yosys read_rtlil [file join $folder gold.il]
yosys read_rtlil [file join $folder gate.il]
foreach copy {gold gate} {
  foreach port $low {
    yosys select -assert-count 1 $copy/i:$port
    yosys delete -port $copy/$port
    yosys cd $copy
    yosys connect -set $port 1'b0
    yosys cd
  }
}
if {[file size $free] > 0} {
  yosys equiv_make -blacklist $free gold gate equiv
} else {
  yosys equiv_make gold gate equiv
}
yosys hierarchy -top equiv
yosys cd equiv

# Logic that is the same in both copies is merged first, so an unchanged
# cone is proved at once. Each other pair is proved from the shared signals
# around it, a combinational pair within its cycle and a register over the
# edge that loads it. Such a proof holds in every cycle and for any order of
# clock edges.
yosys opt_merge
yosys equiv_simple
yosys cd
yosys write_rtlil [file join $folder equiv.il]

# the installed Yices can pass a false property on a sum of 64 bits or more
yosys select -write [file join $folder wide_sums.txt] t:\$add t:\$sub t:\$alu t:\$macc %u %u %u r:Y_WIDTH>=64 %i

yosys tee -q -o [file join $folder status.txt] equiv_status
set file [open [file join $folder status.txt] r]
set status [read $file]
close $file
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven left]} {
  error "no count of proved pairs in [file join $folder status.txt]"
}
set unproven [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold} $status]
if {[llength $unproven] != 2 * $left} {
  error "unparsed lines in [file join $folder status.txt]"
}
set names [lsort -unique [lmap {match name} $unproven {set name}]]
set file [open [file join $folder unproven.txt] w]
foreach name $names {
  puts $file $name
}
close $file

report "[dict size $gold] registers in release $release, [dict size $gate] now, $unpaired unpaired"
report "[expr {$proven + $left}] bit pairs, [llength $names] signals unproven"
foreach name $names {
  report "unproven: $name"
}
if {$left == 0 && [file size $free] == 0} {
  yosys equiv_status -assert equiv
  report "register correspondence: PASS"
}
