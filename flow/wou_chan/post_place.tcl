write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
