# Clock each register behind a clock gate from clk_core, enabled by the
# gate's enable, so that the proof runs on one clock.
yosys memory_map
yosys opt_clean
yosys dffunmap

foreach copy {original mutant} {
  foreach gate {u_dec_gate u_load.u_gate u_unload.u_gate} {
    set cell "$copy.$gate.u_cell"
    yosys {*}"select -write gated.txt w:$cell.enable %co1 t:\$and %i %co1 w:* %i %co1:+\[CLK\] t:\$dff %i"
    set file [open gated.txt r]
    set registers [split [string trim [read $file]] "\n"]
    close $file
    if {[llength $registers] == 0} {
      error "no register behind $cell"
    }
    foreach register $registers {
      set name [lindex [split $register /] 1]
      yosys chtype -set \$dffe $register
      yosys setparam -set EN_POLARITY 1 $register
      yosys cd ldpc_dec_miter
      yosys connect -port $name EN $cell.enable
      yosys connect -port $name CLK clk_core
      yosys cd
    }
  }
}

# every register must now run on clk_core
yosys {*}"select -assert-none t:\$dff t:\$dffe %u w:clk_core %co1:+\[CLK\] %d"
