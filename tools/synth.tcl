# gatesyn script for one level; make passes the design through the environment
# (tools/tools.mk)

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)

# libraries, slow corner, macros last
read_liberty $::env(SLOW_LIB_FILES)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# Scan flops come in after the floorplan, and the platform bars the scan clock
# gate, which is the only gate with a test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

# design, hardened partitions as black boxes timed by their models
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across

# Operand isolation stays as written: its enable is implied by the enable of
# the registers behind it, so optimisation would otherwise drop it.
if {[info exists ::env(ISOLATION_MODULES)]} {
  set_keep_hierarchy -ports {*}$::env(ISOLATION_MODULES)
}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register banks, test enable on scan_en
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8 -min_bits 3

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
write_hints $out/hints
write_netlist -flat -paths $out/$top.v
