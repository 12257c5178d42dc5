# after global placement: the spare cells, then the scan chains, which take
# the spare flops too
set level_dir [file dirname [file normalize [info script]]]
source [file join $level_dir spares.tcl]
source [file join $level_dir .. scan_stitch.tcl]
