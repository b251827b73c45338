source $::env(WOU_TOP_DIR)/clocks.tcl

# TOP BRANCH AND BANK MACROS ON THE GLOBAL ROUTES
# The placement estimate prices the hand-built trunk and the tree builder's nets differently, so the
# delay chains are set again on the routes
clocks::balance_taps global_routing
clocks::balance_branches global_routing

# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair here did not finish the first pass of repair_design in 50 minutes, so only
# timing is repaired. The routes run longer than placement estimated, and repair buffers sized for the
# estimate became the slowest stages of the bank paths (a BUFx3 driving 63 fF took 220 ps).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 0
source $::env(WOU_TOP_DIR)/hold.tcl
hold::hold_fabric_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold::repair_fabric_inputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
