source $::env(WOU_TOP_DIR)/clocks.tcl

# TOP BRANCH AND BANK MACROS ON THE GLOBAL ROUTES
# The placement estimate prices the hand-built trunk and the tree builder's nets differently, so the
# delay chains are set again on the routes
clocks::balance_branches global_routing
