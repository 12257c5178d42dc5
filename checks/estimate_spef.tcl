foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)
source $::env(SPEF_RC)

# placement estimates stand in for extraction until the level is routed
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
puts "placement estimates of [llength [get_nets *]] nets from $::env(SPEF_DEF) in $::env(SPEF_OUT)"
