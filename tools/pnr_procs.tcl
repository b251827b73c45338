# OWN OPTIONS OF THE PLACE-AND-ROUTE TOOL
# Extraction that the timer reads at once, without a SPEF written and read again
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# A link that fails on a cell with no library instead of leaving it a black box
proc link_strict {top} {
  return [link_design -no_black_boxes $top]
}
