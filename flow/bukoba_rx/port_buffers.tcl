# Setup repair in placement can take the buffer off an input port (fe_start
# lost its own), and every switching port needs one. Each input that still
# meets logic gets a buffer back, and the repairs from here on keep them.
set_opt_config -keep_port_buffers 1

set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue

  set bare 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue

  regsub -all {[^A-Za-z0-9]} $name _ label
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name port_buffer_$label -net_name port_net_$label
  puts "port buffer at $name"
}
detailed_placement
