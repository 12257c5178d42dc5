# arguments: top, copy name (gold or gate), RTL folder, output RTLIL file,
# then the modules to keep as black boxes
lassign $argv top copy rtl_dir output
set black_boxes [lrange $argv 4 end]
set models [file join [file dirname [file normalize [info script]]] models.sv]

proc selection {args} {
  set list [file rootname $::output].selection
  yosys select -write $list {*}$args
  set file [open $list r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lmap name $names {lindex [split $name /] 1}]
}

# read
set sources [lsort [glob -directory $rtl_dir *.sv]]
if {[llength $sources] == 0} {
  error "no RTL in $rtl_dir"
}
set boxes [concat {*}[lmap module $black_boxes {list --blackboxed-module $module}]]
yosys read_slang --top $top {*}$boxes {*}$sources $models

# the RTL's own assertions are checked by the testbenches
yosys chformal -remove
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean

# register arrays become registers, which keep their names
yosys memory_map
yosys opt_clean
yosys dffunmap
yosys cd $top

# black boxes become ports of the level, so their inputs are compared and
# their outputs are shared by both copies
foreach module $black_boxes {
  if {[llength [selection t:$module]] == 0} {
    error "no instance of $module in $top"
  }
  yosys expose -evert t:$module
  yosys cd
  yosys delete =$module
  yosys cd $top
}
yosys select -assert-none t:* t:\$* %d

# SRAM read data become ports of the level, shared by both copies
if {[llength [selection w:*.read_a w:*.read_b %u]] > 0} {
  yosys expose -input w:*.read_a w:*.read_b %u
}

# Gated clocks. Each round moves the registers right behind a gate onto the
# gate's own clock with the gate's enable, and unmapping the enable into the
# data path lets a nested gate's registers take the outer enable in the next
# round. Registers get names without brackets first, since a selection reads
# a name with brackets as a pattern.
set round 0
set unclocked "t:\$dff i:* %co1:+\[CLK\] %d"
while {[llength [selection {*}$unclocked]] > 0} {
  if {[incr round] > 4} {
    error "registers on a clock that is neither a port nor a gated clock"
  }
  set index 0
  foreach enable [selection w:*.gate_enable] {
    set clock [string map {.gate_enable .gate_clock} $enable]
    set gated "w:$enable %co1 t:\$and %i %co1 w:* %i %co1:+\[CLK\] t:\$dff %i"
    yosys rename -enumerate -pattern gated_${round}_${index}_% {*}$gated
    foreach register [selection {*}$gated] {
      yosys chtype -set \$dffe $register
      yosys setparam -set EN_POLARITY 1 $register
      yosys connect -port $register EN $enable
      yosys connect -port $register CLK $clock
    }
    incr index
  }
  yosys opt_clean
  yosys dffunmap
}

# every register must now be a rising-edge register on a clock port of the level
yosys select -assert-none t:\$dlatch t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$sr t:\$ff %u %u %u %u %u %u %u %u
yosys select -assert-none t:\$dff t:\$dffe %u r:CLK_POLARITY=0 %i
yosys select -assert-none t:\$dff t:\$dffe %u i:* %co1:+\[CLK\] %d
yosys dffunmap

# Unreachable branches of full cases give x, which is taken out. Any other
# undefined value becomes free in every cycle and differs between the copies.
yosys opt_expr -mux_undef
yosys setundef -undriven -anyseq
yosys opt_clean

# registers by clock, for the comparison of the two copies
set file [open [file rootname $output].clocks w]
foreach clock [selection i:* %co1:+\[CLK\] t:\$dff %i %ci1:+\[CLK\] w:* %i] {
  foreach register [selection w:$clock %co1:+\[CLK\] t:\$dff %i %co1:+\[Q\] w:* %i] {
    puts $file "$register $clock"
  }
}
close $file

# Only ports, register outputs and SRAM access words keep their names, so
# that the two copies are matched at these points alone.
yosys rename -hide w:* t:\$dff %co1:+\[Q\] w:* %i %d w:*.access_a w:*.access_b %u %d
yosys rename -hide t:*
yosys cd
yosys rename -top $copy
yosys write_rtlil $output
