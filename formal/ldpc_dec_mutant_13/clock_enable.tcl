# Clock each register behind a clock gate from clk_core, enabled by the
# gate's enable, so that the proof runs on one clock. This runs before opt,
# which would merge the lanes' gates. The lanes' bank gates sit behind the
# decoder gate: the first round moves their registers onto the decoder clock
# with the bank enable, dffunmap turns that enable into a hold multiplexer,
# and the second round adds the decoder gate's enable.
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

set enables [selection w:*.u_cell.enable]
if {[llength $enables] == 0} {
  error "no clock gate in the design"
}

set round 0
while {[llength [selection t:\$dff w:clk_core %co1:+\[CLK\] %d]] > 0} {
  if {[incr round] > 2} {
    error "registers on a clock that is neither clk_core nor a gated clock"
  }
  foreach enable $enables {
    set gate "w:$enable %co1 t:\$and %i"
    if {[llength [selection {*}$gate]] == 0} {
      continue
    }
    set clock [selection {*}"$gate %ci1:+\[A,B\] w:* %i w:$enable %d"]
    if {[llength $clock] != 1} {
      error "no single clock into the gate of $enable"
    }
    yosys cd ldpc_dec_miter
    foreach register [selection {*}"$gate %co1:+\[Y\] w:* %i %co1:+\[CLK\] t:\$dff %i"] {
      yosys chtype -set \$dffe $register
      yosys setparam -set EN_POLARITY 1 $register
      yosys connect -port $register EN $enable
      yosys connect -port $register CLK [lindex $clock 0]
    }
    yosys cd
  }
  yosys opt_clean
  yosys dffunmap
}

# every register must now run on clk_core
yosys select -assert-none t:\$dff t:\$dffe %u w:clk_core %co1:+\[CLK\] %d
