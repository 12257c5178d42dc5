# a check-node function that maps a magnitude of 0 to 1
s/>> 2);$/>> 2) | 5'd1;/
