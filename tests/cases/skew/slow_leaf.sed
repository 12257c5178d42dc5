# The antenna diode on the u_dec1 clock pin names the leaf net, which comes
# before the net's driver in the netlist. The net's name is kept and the
# driver named after it (clkbuf_X for clknet_X) becomes a slower cell with
# the same pins and function: a buffer a delay cell, an inverter the
# smallest inverter.
/^ *sg13g2_antennanp antenna_u_dec1_clk_core (\.A(clknet_\([^)]*\)));$/ {
  p
  s//\1/
  h
  d
}
/^ *sg13g2_\(buf\|inv\)_[0-9]* clkbuf_[^ ]* (/ {
  G
  s/^\( *\)sg13g2_buf_[0-9]*\( clkbuf_\([^ ]*\) (.*\)\n\3$/\1sg13g2_dlygate4sd3_1\2/
  s/^\( *\)sg13g2_inv_[0-9]*\( clkbuf_\([^ ]*\) (.*\)\n\3$/\1sg13g2_inv_1\2/
  s/\n.*$//
}
# With the planned trunk the pin is driven by the trunk's own leaf buffer,
# which becomes a delay cell.
/^ *sg13g2_buf_[0-9]* clock_trunk_u_dec1 (/ s/sg13g2_buf_[0-9]*/sg13g2_dlygate4sd3_1/
