# a load on llr_first, a port that neither level has
$a\
set_load 0.01 [get_ports llr_first]
