s/^\( *- port_buffer_scan_in_0\) sg13g2_buf_1 /\1 sg13g2_inv_1 /
s/( port_buffer_scan_in_0 X )/( port_buffer_scan_in_0 Y )/
