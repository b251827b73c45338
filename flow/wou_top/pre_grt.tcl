# LAYERS
# The floorplan stored the routing layers and adjustments of its day; the clock layers have moved since
source $::env(FASTROUTE_TCL)
