read_db $::env(VIEW_ODB)

# The top's signal wires reach TopMetal1, so every occupied layer stays
# blocked in the abstract, and its supply pins are the TopMetal2 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
