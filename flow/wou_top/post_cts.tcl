source $::env(WOU_TOP_DIR)/clocks.tcl

# TOP BRANCH AND BANK MACROS
clocks::balance_taps placement
set macro_pins [clocks::balance_branches placement]

# The macros' clock pins lie at the far ends of their pin channels, away from the rows, so their last
# wires take the trunk's double width too
foreach pin $macro_pins {
  assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects $pin]]
}

# Balanced once more with the wider last wires to the macros
clocks::balance_branches placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival at the registers, which is known only now
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(WOU_TOP_DIR)/hold.tcl
hold::hold_fabric_inputs
repair_timing_helper
hold::repair_fabric_inputs
detailed_placement
