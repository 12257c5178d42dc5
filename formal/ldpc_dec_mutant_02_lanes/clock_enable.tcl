# Clock each register behind a lane's bank gate from clk, enabled by the
# gate's enable, so that the proof runs on one clock. This runs before opt,
# which would merge the gates of the two copies.
yosys memory_map
yosys opt_clean
yosys dffunmap

proc selection {args} {
  yosys select -write selection.txt {*}$args
  set file [open selection.txt r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lmap name $names {string range $name [expr {[string first / $name] + 1}] end}]
}

set enables [selection w:*.u_prefetch_gate.u_cell.enable]
if {[llength $enables] != 16} {
  error "[llength $enables] prefetch gates, not 16"
}

foreach enable [selection w:*.u_cell.enable] {
  set gate "w:$enable %co1 t:\$and %i"
  set count [llength [selection {*}$gate]]
  if {$count == 0} {
    continue
  }
  if {$count > 1} {
    error "more than one clock gate behind $enable"
  }
  set clock [selection {*}"$gate %ci1:+\[A,B\] w:* %i w:$enable %d"]
  if {$clock ne "clk"} {
    error "gate of $enable is not on clk"
  }
  yosys cd word_zero_miter
  foreach register [selection {*}"$gate %co1:+\[Y\] w:* %i %co1:+\[CLK\] t:\$dff %i"] {
    yosys chtype -set \$dffe $register
    yosys setparam -set EN_POLARITY 1 $register
    yosys connect -port $register EN $enable
    yosys connect -port $register CLK clk
  }
  yosys cd
}

yosys opt_clean
yosys dffunmap

# every register must now run on clk
yosys select -assert-none t:\$dff t:\$dffe %u w:clk %co1:+\[CLK\] %d
