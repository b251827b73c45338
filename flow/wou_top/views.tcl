# LIBRARIES OF ONE CORNER
# A session loads a single corner: with several loaded, the fast view takes the slow clock-to-output
foreach lib $::env(TOP_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The functional SDC without its input driving cell, which the model would add to every arc
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEW
write_timing_model -library_name wou_top_$::env(TOP_VIEW_CORNER) -cell_name wou_top $::env(TOP_VIEW_LIB)
report_clock_min_period
