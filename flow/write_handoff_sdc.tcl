foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints count port budgets from the mean arrival of the
# built tree, so each budget is written against the register nearest that
# mean and no helper is needed to read the result.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
write_sdc $::env(HANDOFF_SDC)
