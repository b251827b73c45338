# LIBRARIES AND LAYOUT
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# CONSTRAINTS OF ONE MODE
# The committed SDC takes its mode from SIGNOFF_MODE, as in the sign-off command's sessions, and counts
# its port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
