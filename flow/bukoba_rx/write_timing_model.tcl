foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# A parent adds its own source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -format end -digits 3
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name bukoba_rx $::env(VIEW_LIB)
