write_def $::env(RESULTS_DIR)/2_3_floorplan_tapcell.def
