read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The partition's only TopMetal1 shapes are its supply straps, which stay in
# the abstract as pins. The blanket TopMetal1 obstruction is taken out so that
# the top can route on TopMetal1 between the straps.
set handle [open $::env(VIEW_LEF)]
set text [read $handle]
close $handle
set text [regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;(?=\n *END\n)} $text ""]
set handle [open $::env(VIEW_LEF) w]
puts -nonewline $handle $text
close $handle
