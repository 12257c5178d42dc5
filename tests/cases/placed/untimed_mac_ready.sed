# mac_ready loses its input delays, both bounds
/^set_input_delay .* \[get_ports mac_ready\]$/d
