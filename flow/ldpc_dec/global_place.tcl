# after global placement: scan chains, then the spare cells, which stay off
# the chains
set level_dir [file dirname [file normalize [info script]]]
source [file join $level_dir .. scan_stitch.tcl]
source [file join $level_dir spares.tcl]
