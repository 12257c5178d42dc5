s/(scan_in\[0\])/(scan_in[swap])/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in\[swap\])/(scan_in[1])/
